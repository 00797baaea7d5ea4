#!/usr/bin/env python3
"""Write a copy of the functional ECO's DEF with one cell that the change log never names moved by one site."""

import argparse
import csv
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("target")
    parser.add_argument("--log", required=True, help="change log of the stage")
    args = parser.parse_args()
    with open(args.log, newline="") as handle:
        logged = {row["instance"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    text = Path(args.def_path).read_text()

    # Move the first placed logic cell that no log row names and that is no fill, decap, tap or spare cell
    pattern = re.compile(r"(^\s*- (\S+) (\S+) \+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
    for match in pattern.finditer(text):
        name, master = match.group(2), match.group(3)
        if re.match(r"(TAPCELL|FILLER|DECAP)", master) or name in logged or name.startswith(("spare_", "clip_eco")):
            continue
        moved = match.group(1) + f"{int(match.group(4)) + 54} {match.group(5)}" + match.group(6)
        Path(args.target).parent.mkdir(parents=True, exist_ok=True)
        Path(args.target).write_text(text[:match.start()] + moved + text[match.end():])
        print(f"clip_uncaused_move: moved {name} by one site in {args.target}")
        return 0
    sys.exit("clip_uncaused_move: no unlogged placed logic cell found")


if __name__ == "__main__":
    sys.exit(main())
