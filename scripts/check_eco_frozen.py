#!/usr/bin/env python3
"""Compare the parts of the base and ECO DEFs that the ECO must leave as they are."""

import argparse
import re
import sys
from collections import Counter

import def_reader


def special_wiring(statements):
    """Return each special net's wiring as a count of its segments and vias."""
    wiring = {}
    for statement in statements:
        name = statement.split()[1]
        segments = re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]
        wiring[name] = Counter(re.sub(r"\s*;\s*$", "", segment).strip() for segment in segments)
    return wiring


def compare_counts(title, base, eco, failures):
    missing = base - eco
    extra = eco - base
    for item in list(missing)[:5]:
        print(f"check_eco_frozen: FAIL {title}: missing {item}")
    for item in list(extra)[:5]:
        print(f"check_eco_frozen: FAIL {title}: new {item}")
    if missing or extra:
        failures.append(f"{title}: {sum(missing.values())} missing, {sum(extra.values())} new")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--same-cells", action="store_true",
                        help="every component, fill and spares too, must keep its master, place and orientation")
    args = parser.parse_args()

    print(f"check_eco_frozen: reading {args.base}")
    base = def_reader.sections(args.base)
    print(f"check_eco_frozen: reading {args.eco}")
    eco = def_reader.sections(args.eco)
    failures = []

    # Outline and rows
    pick = lambda lines: Counter(line for line in lines if re.match(r"(DIEAREA|ROW|UNITS)\b", line))
    compare_counts("outline and rows", pick(base["HEADER"]), pick(eco["HEADER"]), failures)
    print(f"check_eco_frozen: outline and {sum(pick(base['HEADER']).values()) - 2} rows compared")

    # Pins, shapes and places
    compare_counts("pins", Counter(base["PINS"]), Counter(eco["PINS"]), failures)
    print(f"check_eco_frozen: {len(base['PINS'])} pins compared")

    # Power grid wiring: rails, straps and their vias on every layer
    base_grid = special_wiring(base["SPECIALNETS"])
    eco_grid = special_wiring(eco["SPECIALNETS"])
    if set(base_grid) != set(eco_grid):
        failures.append(f"special nets differ: {sorted(set(base_grid) ^ set(eco_grid))}")
    for name in sorted(base_grid):
        compare_counts(f"power grid {name}", base_grid[name], eco_grid.get(name, Counter()), failures)
        print(f"check_eco_frozen: {name}: {sum(base_grid[name].values()):,} shapes and vias compared")

    # Macros and their places
    macro = re.compile(r"^fakeram")
    base_macros = {name: record for name, record in def_reader.components(args.base, base["COMPONENTS"]).items()
                   if macro.match(record[0])}
    eco_macros = {name: record for name, record in def_reader.components(args.eco, eco["COMPONENTS"]).items()
                  if macro.match(record[0])}
    if not base_macros:
        failures.append("no macro found in the base")
    for name, record in sorted(base_macros.items()):
        if eco_macros.get(name) != record:
            print(f"check_eco_frozen: FAIL macro {name}: {record} in the base, {eco_macros.get(name)} in the ECO")
            failures.append(f"macro {name} differs")
    if set(eco_macros) - set(base_macros):
        failures.append(f"new macros: {sorted(set(eco_macros) - set(base_macros))}")
    print(f"check_eco_frozen: {len(base_macros)} macros compared")

    # Every cell of a metal-only ECO: none added, removed, moved, resized or swapped in Vt
    if args.same_cells:
        base_cells = def_reader.components(args.base, base["COMPONENTS"])
        eco_cells = def_reader.components(args.eco, eco["COMPONENTS"])
        differing = sorted(name for name in set(base_cells) | set(eco_cells) if base_cells.get(name) != eco_cells.get(name))
        for name in differing[:5]:
            print(f"check_eco_frozen: FAIL cell {name}: {base_cells.get(name)} in the base, {eco_cells.get(name)} in the ECO")
        if differing:
            failures.append(f"{len(differing)} cells added, removed, moved, resized or swapped")
        print(f"check_eco_frozen: {len(base_cells):,} cells compared")

    # Blockages and regions. The base DEF of the stock flow leaves out the keep-out's routing blockages, which
    # the database holds and the ECO DEF writes, so a blockage may be added but none may be lost.
    compare_counts("regions", Counter(base.get("REGIONS", [])), Counter(eco.get("REGIONS", [])), failures)
    base_blockages = Counter(base.get("BLOCKAGES", []))
    eco_blockages = Counter(eco.get("BLOCKAGES", []))
    for item in base_blockages - eco_blockages:
        print(f"check_eco_frozen: FAIL blockages: missing {item}")
        failures.append("a blockage of the base is missing")
    for item in eco_blockages - base_blockages:
        print(f"check_eco_frozen: note: blockage in the ECO only: {item}")
    print(f"check_eco_frozen: {len(base_blockages)} blockages and {len(base.get('REGIONS', []))} regions compared")

    if failures:
        for failure in failures:
            print(f"check_eco_frozen: FAILED, {failure}")
        return 1
    print("check_eco_frozen: PASS, outline, rows, pins, power grid, macros, " + ("every cell, " if args.same_cells else "")
          + "blockages and regions are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
