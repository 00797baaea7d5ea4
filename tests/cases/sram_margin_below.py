#!/usr/bin/env python3
"""Write a copy of an SRAM gate report in which one macro's enable or hold slack is set to a given value."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = {"enable": 0, "hold": 3}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("target")
    parser.add_argument("--figure", choices=sorted(COLUMNS), required=True)
    parser.add_argument("--value", type=float, required=True, help="slack to plant, in ps")
    args = parser.parse_args()
    lines = Path(args.report).read_text().splitlines(keepends=True)

    # Take the first macro row and rewrite one figure in the report's own format
    for index, line in enumerate(lines):
        match = re.match(r"^(u_\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            break
    else:
        sys.exit(f"sram_margin_below: no macro row in {args.report}")
    macro = match.group(1)
    figures = [float(field) for field in match.groups()[1:]]
    figures[COLUMNS[args.figure]] = args.value
    lines[index] = "%-52s %10.1f %9.1f %9.1f %9.1f\n" % (macro, *figures)

    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text("".join(lines))
    print(f"sram_margin_below: {args.figure} slack of {macro} set to {args.value:+.1f} ps in {args.target}")


if __name__ == "__main__":
    main()
