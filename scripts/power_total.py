#!/usr/bin/env python3
"""Total power of a level from the sign-off's instance power table and the locked fixed macro power."""
import argparse
import csv
import sys
import tomllib
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    # Read the locked fixed macro power and the power ceiling
    limits = tomllib.load(open(args.limits, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    ceilings = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if not macro_mw or len(ceilings) != 1:
        sys.exit(f"power_total: FAIL {args.limits} lacks power.macro_mw or one power_mw ceiling")
    ceiling = ceilings[0]

    # Add up every instance's power
    total_w = 0.0
    masters = Counter()
    try:
        with open(args.table) as table:
            rows = csv.reader(table, delimiter="\t")
            if next(rows) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                sys.exit(f"power_total: FAIL {args.table} has an unknown header")
            for number, row in enumerate(rows, start=2):
                if len(row) != 6:
                    sys.exit(f"power_total: FAIL {args.table}:{number} has {len(row)} fields")
                total_w += float(row[5])
                masters[row[1]] += 1
    except (OSError, StopIteration, ValueError) as error:
        sys.exit(f"power_total: FAIL cannot read {args.table}: {error}")
    if not masters:
        sys.exit(f"power_total: FAIL {args.table} holds no instance")
    print(f"power_total: {sum(masters.values())} instances, {total_w * 1e3:.3f} mW of Liberty power")

    # Add the fixed power of each macro instance
    fixed_mw = 0.0
    for master, mw in sorted(macro_mw.items()):
        print(f"power_total: {master}: {masters[master]} instances at {mw} mW")
        fixed_mw += masters[master] * mw
    total_mw = total_w * 1e3 + fixed_mw
    print(f"power_total: {fixed_mw:.3f} mW of fixed macro power, {total_mw:.3f} mW in all")
    if total_mw > ceiling:
        print(f"power_total: FAIL {total_mw:.3f} mW is above the ceiling of {ceiling} mW")
        sys.exit(1)
    print(f"power_total: PASS, {total_mw:.3f} mW within {ceiling} mW")


if __name__ == "__main__":
    main()
