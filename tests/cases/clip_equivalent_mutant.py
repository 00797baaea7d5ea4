#!/usr/bin/env python3
"""Equivalent mutant of the functional ECO's clip flag"""

import argparse
import sys
from pathlib import Path

NAME = "flag_rewritten_equivalent"
UNIT = "bwx_correct.sv"
FLAG = "return total[31] || (|total[30:26]);"

# One reduction OR over bits 31:26 is the same flag, so no bench run can tell it from the original
REWRITE = "return |total[31:26];"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the patched RTL")
    parser.add_argument("out", help="folder for the mutant")
    args = parser.parse_args()

    # Rewrite the flag once
    text = (Path(args.rtl) / UNIT).read_text()
    if text.count(FLAG) != 1:
        sys.exit(f"clip_equivalent_mutant: FAILED, the flag is found {text.count(FLAG)} times in {UNIT}, not once")
    target = Path(args.out) / NAME / UNIT
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(FLAG, REWRITE))

    # List it as the mutant generator does
    print(f"{NAME} {UNIT} {target}")
    print(f"clip_equivalent_mutant: wrote {NAME}", file=sys.stderr)


if __name__ == "__main__":
    main()
