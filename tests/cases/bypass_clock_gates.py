#!/usr/bin/env python3
"""Write a copy of a netlist in which every clock gate of one unit is bypassed by a buffer."""

import argparse
import re
import sys
from pathlib import Path

BUFFER = "BUFx2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--unit", default="u_correct", help="top-level instance whose clock gates are bypassed")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Find the unit's clock gates
    pattern = rf"^(\s*)ICGx\w+(\s+\\?{re.escape(args.unit)}[./]\S*\s+)\((.*?)\);"
    bypassed = 0

    # Replace each gate by a buffer from its clock input to its gated clock net
    def bypass(match):
        nonlocal bypassed
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)))
        if "CLK" not in pins or "GCLK" not in pins:
            sys.exit(f"bypass_clock_gates: no CLK or GCLK on {match.group(2).strip()}")
        bypassed += 1
        return f"{match.group(1)}{BUFFER}{match.group(2)}(.A({pins['CLK']}), .Y({pins['GCLK']}));"

    text = re.sub(pattern, bypass, text, flags=re.M | re.S)
    if bypassed == 0:
        sys.exit(f"bypass_clock_gates: no clock gate of {args.unit} in {args.netlist}")

    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    print(f"bypass_clock_gates: {bypassed} clock gates of {args.unit} replaced by {BUFFER} in {args.target}")


if __name__ == "__main__":
    main()
