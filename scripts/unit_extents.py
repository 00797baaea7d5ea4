"""Placed extent of each unit against the floorplan's regions, for the run record.

Reads a placed DEF and prints, for each top-level unit (the instance name's first part, u_name), its cell count,
the middle 80% of its cells' x and y in um from the core origin, and, for the units given with --region, how
many of their cells lie outside that region's boxes. Exits 1 on a DEF without placed cells or a unit that is
named but has no cell.
"""

import argparse
import re
import sys

from def_reader import components, units

CORE_ORIGIN = 2.16


def box_list(text):
    boxes = []
    for part in text.split(";"):
        values = [float(value) for value in part.split()]
        if len(values) != 4:
            raise ValueError(f"a box needs x0 y0 x1 y1, not '{part}'")
        boxes.append(values)
    return boxes


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--region", nargs=2, action="append", default=[], metavar=("UNIT", "BOXES"),
                        help="unit and its boxes in um from the core origin, 'x0 y0 x1 y1; ...'")
    args = parser.parse_args()

    per_um = units(args.def_file)
    cells = {}
    for name, (master, status, x, y, _) in components(args.def_file).items():
        if status == "UNPLACED" or x is None or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", name)
        unit = match.group(1) if match else ("spares" if name.startswith("spare_") else "top")
        cells.setdefault(unit, []).append((x / per_um - CORE_ORIGIN, y / per_um - CORE_ORIGIN))
    if not cells:
        print(f"unit_extents: FAILED, no placed cell in {args.def_file}")
        return 1

    regions = {unit: box_list(text) for unit, text in args.region}
    print(f"unit_extents: {args.def_file}, middle 80% of each unit's cells, um from the core origin")
    print(f"{'Unit':<16} {'Cells':>7} {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} {'Outside region':>15}")
    status = 0
    for unit in sorted(cells, key=lambda name: -len(cells[name])):
        points = cells[unit]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        outside = ""
        if unit in regions:
            count = sum(1 for x, y in points
                        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in regions[unit]))
            outside = f"{count}"
        print(f"{unit:<16} {len(points):>7} {percentile(xs, 0.1):>8.1f} {percentile(xs, 0.9):>8.1f} "
              f"{percentile(ys, 0.1):>8.1f} {percentile(ys, 0.9):>8.1f} {outside:>15}")
    for unit in regions:
        if unit not in cells:
            print(f"unit_extents: FAILED, unit {unit} has no placed cell")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
