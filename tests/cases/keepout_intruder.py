#!/usr/bin/env python3
"""Write a copy of a placed DEF with one standard cell moved into the keep-out."""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    config = Path(sys.argv[3] if len(sys.argv) > 3 else "flow/config.mk").read_text()
    keepout = [float(v) for v in re.search(r"KEEPOUT_AREA\s*=\s*(.*)", config).group(1).split()]
    text = Path(source).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Move the first placed cell to the middle of the keep-out
    x = int((keepout[0] + keepout[2]) / 2 * units)
    y = int((keepout[1] + keepout[3]) / 2 * units)
    pattern = re.compile(r"(^\s*- (\S+) \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("keepout_intruder: no placed cell found")
    moved = match.group(1) + f"{x} {y}" + match.group(5)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text[:match.start()] + moved + text[match.end():])
    print(f"keepout_intruder: moved {match.group(2)} to ({x / units:.3f}, {y / units:.3f}) in {target}")


if __name__ == "__main__":
    main()
