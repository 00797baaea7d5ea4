#!/usr/bin/env python3
"""Write a copy of a workload log without the lines of the rate probe."""

import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("rate:")]
    if len(kept) == len(lines):
        sys.exit(f"rate_lines_removed: {source} has no rate: line to remove")

    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("".join(kept))
    print(f"rate_lines_removed: {len(lines) - len(kept)} rate: lines removed from {source} into {target}")


if __name__ == "__main__":
    main()
