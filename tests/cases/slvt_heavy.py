#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with every second standard cell moved to SLVT."""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    count = 0

    def to_slvt(match):
        nonlocal count
        count += 1
        return match.group(1) + ("_ASAP7_75t_SL" if count % 2 else match.group(2))

    text = re.sub(r"^(\s*\w+?)(_ASAP7_75t_(?:R|L))(?=\s)", to_slvt, text, flags=re.M)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"slvt_heavy: {(count + 1) // 2} of {count} cells moved to SLVT in {target}")


if __name__ == "__main__":
    main()
