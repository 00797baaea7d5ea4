#!/usr/bin/env python3
"""Write a copy of a DEF with its first placed logic cell moved by one site."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("target")
    args = parser.parse_args()
    text = Path(args.def_path).read_text()

    # Move the first placed cell that is no fill, decap, tap or spare cell
    pattern = re.compile(r"(^\s*- (\S+) (\S+) \+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
    for match in pattern.finditer(text):
        name, master = match.group(2), match.group(3)
        if re.match(r"(TAPCELL|FILLER|DECAP)", master) or name.startswith("spare_"):
            continue
        moved = match.group(1) + f"{int(match.group(4)) + 54} {match.group(5)}" + match.group(6)
        Path(args.target).parent.mkdir(parents=True, exist_ok=True)
        Path(args.target).write_text(text[:match.start()] + moved + text[match.end():])
        print(f"def_moved_cell: moved {name} by one site in {args.target}")
        return 0
    sys.exit("def_moved_cell: no placed logic cell found")


if __name__ == "__main__":
    sys.exit(main())
