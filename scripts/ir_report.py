#!/usr/bin/env python3
"""Worst static IR drop of each supply net from the solver's log."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    # Pair each report's net with its drop
    drops = {}
    net = None
    for line in open(args.log):
        named = re.match(r"^Net\s*:\s*(\S+)", line)
        if named:
            net = named.group(1)
        dropped = re.match(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", line)
        if dropped and net:
            drops[net] = float(dropped.group(1))
            net = None

    failures = 0
    for net in args.nets:
        if net not in drops:
            print(f"ir_report: FAIL no drop reported for {net}")
            failures += 1
        elif drops[net] > args.limit_pct:
            print(f"ir_report: FAIL {net} drops {drops[net]:.2f}%, above {args.limit_pct}%")
            failures += 1
        else:
            print(f"ir_report: {net} drops {drops[net]:.2f}% (limit {args.limit_pct}%)")
    if failures:
        sys.exit(1)
    print("ir_report: PASS")


if __name__ == "__main__":
    main()
