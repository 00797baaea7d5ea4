#!/usr/bin/env python3
"""Macro count of a netlist by master."""
import argparse
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("expected", nargs="+", help="MASTER=COUNT")
    args = parser.parse_args()

    # Count instances of the named masters
    wanted = {}
    for item in args.expected:
        master, _, count = item.partition("=")
        if not master or not count.isdigit():
            sys.exit(f"count-macros: FAIL cannot read expected count {item!r}")
        wanted[master] = int(count)
    found = Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(args.netlist) as netlist:
        text = netlist.read()
    if not re.search(r"^\s*module\s+\w+", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
        sys.exit(f"count-macros: FAIL {args.netlist} holds no module")
    for line in text.splitlines():
        match = pattern.match(line)
        if match and match.group(1) in wanted:
            found[match.group(1)] += 1

    # Compare with the expected counts
    failures = 0
    for master, count in wanted.items():
        if found[master] == count:
            print(f"count-macros: {master}: {found[master]} instances")
        else:
            print(f"count-macros: FAIL {master}: {found[master]} instances, expected {count}")
            failures += 1
    if failures:
        print(f"count-macros: FAILED, {failures} masters off their counts")
        sys.exit(1)
    print("count-macros: PASS")


if __name__ == "__main__":
    main()
