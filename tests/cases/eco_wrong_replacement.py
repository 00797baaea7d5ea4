#!/usr/bin/env python3
"""Write a copy of a replaced DEF with the NAND gate of one decomposition made an AND gate."""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    match = re.search(r"^(\s*- (eco_banned_\d+_output) )NAND2x1_ASAP7_75t_(\w+)( )", text, re.M)
    if not match:
        sys.exit(f"eco_wrong_replacement: no NAND2x1 of a decomposition in {source}")
    master = f"AND2x2_ASAP7_75t_{match.group(3)}"
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text[:match.start()] + match.group(1) + master + match.group(4) + text[match.end():])
    print(f"eco_wrong_replacement: {match.group(2)} made a {master} in {target}")


if __name__ == "__main__":
    main()
