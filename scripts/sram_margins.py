#!/usr/bin/env python3
"""SRAM enable and hold margins against their limits."""

import argparse
import math
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(u_\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
ENABLE, HOLD = 0, 3


class ReportError(Exception):
    pass


def read_report(path, corner, count):
    """Figures of each macro row of one corner's sram_gate_report."""
    lines = Path(path).read_text().splitlines()
    if not any(line.startswith(f"sram_gate_report: {corner},") for line in lines):
        raise ReportError(f"{path}: no sram_gate_report line for corner {corner}")

    rows = {}
    for line in lines:
        if not line.startswith("u_"):
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{path}: macro line not understood: {line.strip()}")
        try:
            figures = [float(field) for field in match.groups()[1:]]
        except ValueError:
            raise ReportError(f"{path}: figure not a number: {line.strip()}") from None

        # An unconstrained pin reads as an infinite or huge slack, which is no figure
        if not all(math.isfinite(figure) and abs(figure) < 1e6 for figure in figures):
            raise ReportError(f"{path}: figure missing or unconstrained: {line.strip()}")
        rows[match.group(1)] = figures
    if len(rows) != count:
        raise ReportError(f"{path}: {len(rows)} macros, {count} expected")
    return rows


def judge(rows, column, corner, what, limit):
    """Print the least figure of one column against its limit and return whether it holds."""
    failing = {macro: figures[column] for macro, figures in rows.items() if figures[column] < limit}
    for macro, figure in sorted(failing.items(), key=lambda item: item[1]):
        print(f"FAIL: {macro}: {what} {figure:+.1f} ps at {corner}, below the limit of {limit:g} ps")
    macro = min(rows, key=lambda name: rows[name][column])
    print(f"sram_margins: {what} at {corner}, least {rows[macro][column]:+.1f} ps ({macro}), limit {limit:g} ps: "
          f"{'FAILED' if failing else 'passed'}")
    return not failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("setup_report", help="sram_gate_report at SS")
    parser.add_argument("hold_report", help="sram_gate_report at FF")
    parser.add_argument("--count", type=int, required=True, help="macros expected")
    parser.add_argument("--enable-limit", type=float, required=True, help="least enable slack at SS, in ps")
    parser.add_argument("--hold-limit", type=float, required=True, help="least hold slack into a macro at FF, in ps")
    args = parser.parse_args()

    # Read both corners
    try:
        slow = read_report(args.setup_report, "SS", args.count)
        fast = read_report(args.hold_report, "FF", args.count)
    except (ReportError, OSError) as error:
        print(f"FAIL: {error}")
        print("sram_margins: FAILED")
        return 1
    if set(slow) != set(fast):
        print("FAIL: the SS and FF reports name different macros")
        print("sram_margins: FAILED")
        return 1

    # Judge the gate enables at SS and the macro inputs' hold at FF
    enables = judge(slow, ENABLE, "SS", "enable slack", args.enable_limit)
    holds = judge(fast, HOLD, "FF", "hold slack", args.hold_limit)
    print(f"sram_margins: {'passed' if enables and holds else 'FAILED'}")
    return 0 if enables and holds else 1


if __name__ == "__main__":
    sys.exit(main())
