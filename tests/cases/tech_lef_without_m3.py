#!/usr/bin/env python3
# Technology LEF without M3

import re
import sys
from pathlib import Path


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # Drop the whole M3 layer section
    text, count = re.subn(r"^LAYER M3\s*\n.*?^END M3\s*\n", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"tech_lef_without_m3: no LAYER M3 section in {source}")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"tech_lef_without_m3: wrote {target} without LAYER M3")


if __name__ == "__main__":
    main()
