#!/usr/bin/env python3
"""Write a copy of the ECO DEF with one M5 power strap moved by one site."""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    pattern = re.compile(r"(M5 \d+ \+ SHAPE STRIPE \( )(\d+) (\d+) \) \( (\d+) (\d+) \)")
    for match in pattern.finditer(text):
        if match.group(2) != match.group(4):
            continue
        x = int(match.group(2)) + 54
        moved = f"{match.group(1)}{x} {match.group(3)} ) ( {x} {match.group(5)} )"
        Path(target).parent.mkdir(parents=True, exist_ok=True)
        Path(target).write_text(text[:match.start()] + moved + text[match.end():])
        print(f"eco_moved_strap: M5 strap at x = {match.group(2)} moved to {x} in {target}")
        return
    sys.exit("eco_moved_strap: no vertical M5 strap found")


if __name__ == "__main__":
    main()
