#!/usr/bin/env python3
"""Fail on any instance of a banned master in a DEF."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import def_reader


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout to check")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    args = parser.parse_args()

    banned = {line.strip() for line in Path(args.banned).read_text().splitlines()
              if line.strip() and not line.startswith("#")}
    if not banned:
        print(f"check_banned: FAILED, {args.banned} lists no master")
        return 1
    print(f"check_banned: {len(banned)} banned masters from {args.banned}")
    table = def_reader.components(args.def_file)
    print(f"check_banned: {len(table):,} instances in {args.def_file}")
    found = Counter()
    for name, record in table.items():
        if record[0] in banned:
            found[record[0]] += 1
            if sum(found.values()) <= 20:
                print(f"check_banned: FAIL {name} is a {record[0]}")
    if found:
        for master, count in sorted(found.items()):
            print(f"check_banned: {count:6d} {master}")
        print(f"check_banned: FAILED, {sum(found.values())} banned instances")
        return 1
    print("check_banned: PASS, no banned instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
