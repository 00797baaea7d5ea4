#!/usr/bin/env python3
"""Write a copy of a routed netlist in which one flop's clock pin hangs on a net with no driver."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--flop", default="u_correct/valid[1]", help="register name at the start of the flop's name")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Find the flop by the start of its escaped name
    pattern = rf"^(\s*SDFH\w+\s+\\{re.escape(args.flop)}\S*\s+\()(.*?);"
    match = re.search(pattern, text, flags=re.M | re.S)
    if not match:
        sys.exit(f"dangling_clock: no scan flop {args.flop} in {args.netlist}")
    body = match.group(2)

    # Move its clock pin to a new net that nothing drives
    rewired, count = re.subn(r"\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".CLK(dangling_clock)", body)
    if count != 1:
        sys.exit(f"dangling_clock: {count} CLK pins on {args.flop}")
    text = text[:match.start(2)] + rewired + text[match.end(2):]
    text = re.sub(r"^(module [^;]*;)", r"\1\n wire dangling_clock;", text, count=1, flags=re.M | re.S)

    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    print(f"dangling_clock: clock of {args.flop} moved to the undriven net dangling_clock in {args.target}")


if __name__ == "__main__":
    main()
