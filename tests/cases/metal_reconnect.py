#!/usr/bin/env python3
"""Copy of a database netlist with one instance pin moved onto another net."""

import argparse
import re
import sys
from pathlib import Path


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--instance", required=True, help="instance as the database names it")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="net to put the pin on")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Find the instance statement
    match = re.search(rf"^\s*\w+\s+{re.escape(verilog_name(args.instance))}\s*\((.*?)\);", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"metal_reconnect: no instance {args.instance} in {args.netlist}")

    # Move the pin
    body, count = re.subn(rf"(\.{args.pin}\()(\\\S+\s|[^()\s]+)(\))", rf"\g<1>{verilog_name(args.net).strip()} \g<3>",
                          match.group(1), count=1)
    if count != 1:
        sys.exit(f"metal_reconnect: {args.instance} has no pin {args.pin}")
    old = re.search(rf"\.{args.pin}\((\\\S+\s|[^()\s]+)\)", match.group(1)).group(1).strip()
    if old.lstrip("\\") == args.net.replace("\\", ""):
        sys.exit(f"metal_reconnect: {args.instance}/{args.pin} is on {args.net} already")
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text[:match.start(1)] + body + text[match.end(1):])
    print(f"metal_reconnect: {args.instance}/{args.pin} moved from {old} to {args.net} in {args.target}")


if __name__ == "__main__":
    main()
