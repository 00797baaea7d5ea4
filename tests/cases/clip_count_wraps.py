#!/usr/bin/env python3
"""Write a copy of the output stage whose clipped-subpixel count wraps instead of saturating."""

import re
import sys
from pathlib import Path

# The saturating load of the counter: the carry out of the 21-bit sum selects the all-ones value
SATURATION = re.compile(r"clip_count\s*<=\s*clip_sum\[21\]\s*\?\s*CLIP_MAX\s*:\s*clip_sum\[20:0\]\s*;")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    text, count = SATURATION.subn("clip_count <= clip_sum[20:0];", text)
    if count != 1:
        sys.exit(f"clip_count_wraps: {count} saturating loads of clip_count in {source}, expected 1")

    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"clip_count_wraps: clip_count wraps at 2,097,152 in {target}")


if __name__ == "__main__":
    main()
