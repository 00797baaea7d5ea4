#!/usr/bin/env python3
"""Copy of a flat gate-level netlist with some output ports made internal wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to drop, repeatable")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module header in {args.netlist}")

    # Take the ports out of the module header
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    missing = set(args.port) - set(names)
    if missing:
        sys.exit(f"drop_ports: {args.netlist} has no port {', '.join(sorted(missing))}")
    new_header = header.group(0).replace(header.group(1), ",\n    ".join(kept))
    text = text[:header.start()] + new_header + text[header.end():]

    # Declare the dropped outputs as wires, so that their drivers stay and are read by nothing
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as an output exactly once")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"drop_ports: {args.output}: {len(args.port)} output ports dropped ({', '.join(args.port)})")


if __name__ == "__main__":
    main()
