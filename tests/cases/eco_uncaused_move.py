#!/usr/bin/env python3
"""Write a copy of the ECO DEF with one unchanged logic cell moved by one site."""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()

    # Move the first placed logic cell that is no fill, decap or tap cell
    pattern = re.compile(r"(^\s*- (\S+) (\S+) \+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
    for match in pattern.finditer(text):
        if re.match(r"(TAPCELL|FILLER|DECAP)", match.group(3)) or match.group(2).startswith("eco_"):
            continue
        moved = match.group(1) + f"{int(match.group(4)) + 54} {match.group(5)}" + match.group(6)
        Path(target).parent.mkdir(parents=True, exist_ok=True)
        Path(target).write_text(text[:match.start()] + moved + text[match.end():])
        print(f"eco_uncaused_move: moved {match.group(2)} by one site in {target}")
        return 0
    sys.exit("eco_uncaused_move: no placed logic cell found")


if __name__ == "__main__":
    main()
