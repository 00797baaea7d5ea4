#!/usr/bin/env python3
"""Write a copy of the decomposition table whose A2O1A1I ends in an AND gate, not a NAND gate."""

import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    start = text.find("  A2O1A1I {")
    line = "{output NAND2 {A gate B C}}"
    at = text.find(line, start)
    if start < 0 or at < 0 or at > text.find("\n  }", start):
        sys.exit(f"eco_wrong_decomposition: no A2O1A1I ending in NAND2 in {source}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text[:at] + line.replace("NAND2", "AND2") + text[at + len(line):])
    print(f"eco_wrong_decomposition: A2O1A1I ends in AND2 in {target}")


if __name__ == "__main__":
    main()
