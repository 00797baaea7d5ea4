#!/usr/bin/env python3
"""Floorplan check of a bronzewing layout: utilization at the floorplan, the rest on the placed design."""

import argparse
import os
import re
import sys
from pathlib import Path

# Edge of each port group, from the interface plan
PIN_SIDES = [
    (r"rx_clk|rx_rst_n|isp_clk|isp_rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
    (r"rx_.*", "west"),
    (r"out_.*", "east"),
]
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
TOP_SIGNAL_LAYER = 7


def read_make_settings(path, platform_dir):
    """Read the exported assignments of a make include, with continued lines joined."""
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if included:
            settings.update(read_make_settings(Path(path).parent / included.group(1), platform_dir))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)", line)
        if match:
            value = match.group(2).split("#")[0].strip()
            settings[match.group(1)] = value.replace("$(PLATFORM_DIR)", platform_dir)
    return settings


def read_lef_sizes(paths):
    """Size and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = [0.0, 0.0, ""]
            elif name and words[0] == "SIZE":
                sizes[name][0:2] = float(words[1]), float(words[3])
            elif name and words[0] == "CLASS":
                sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
    return sizes


def read_blockages(path):
    """Boxes of each layer's blockages, and of the placement blockages, in a DEF file."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blocked = {}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            layer = match.group(2) or "PLACEMENT"
            blocked.setdefault(layer, []).append([int(v) / units for v in match.groups()[2:]])
    return blocked


def read_def(path):
    """Die, components and pins of a DEF file."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Keep unplaced components too, with no position, because the utilization counts them
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            components.append((name, master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
        else:
            components.append((name, master, None, None, None))

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or re.search(r"USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        x, y = (int(v) / units for v in place.groups()) if place else (None, None)
        pins.append((match.group(1).replace("\\", ""), x, y))
    return die, components, pins


def overlap(a, b):
    """Area shared by two boxes (x0, y0, x1, y1)."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    # Boxes that only abut share no area, within half a DEF unit of rounding
    return width * height if width > 5e-4 and height > 5e-4 else 0.0


def platform_sizes(settings, platform_dir):
    """Sizes of the kit's standard cells and of the design's macros."""
    lefs = sorted(Path(platform_dir, "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + settings.get("ADDITIONAL_LEFS", "").split()
    return read_lef_sizes(lefs)


def component_areas(components, sizes):
    """Standard-cell, tap and macro areas of every component, placed or not, and the masters without a size."""
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    missing = set()
    for _, master, *_ in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            areas["macros"] += width * height
        else:
            areas["cells"] += width * height
            if kind.startswith("CORE WELLTAP"):
                areas["taps"] += width * height
    return areas, sorted(missing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF after the scan swap, for the utilization (default: the placed DEF)")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--util-band", nargs=2, type=float, default=[53.5, 54.5], metavar=("LOW", "HIGH"),
                        help="fail when the utilization in percent lies outside this band (default 53.5 54.5)")
    parser.add_argument("--report-only", action="store_true", help="report the utilization without the band")
    parser.add_argument("--keepout-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="keep-out in the core in um, which must sit at the core's northeast corner")
    args = parser.parse_args()

    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = read_make_settings(args.config, platform_dir)
    sizes = platform_sizes(settings, platform_dir)
    failures = []

    die_wanted = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    keepout = [float(v) for v in settings["KEEPOUT_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = overlap(core, keepout)

    # Measure the utilization on the floorplan, every component counted
    floorplan_file = args.floorplan or args.def_file
    floorplan_die, floorplan_components, _ = read_def(floorplan_file)
    unplaced = sum(1 for component in floorplan_components if component[2] is None)
    print(f"check_floorplan: {floorplan_file}: {len(floorplan_components)} instances, {unplaced} of them unplaced")
    if any(abs(a - b) > 1e-3 for a, b in zip(floorplan_die, die_wanted)):
        failures.append(f"floorplan die {floorplan_die} differs from DIE_AREA {die_wanted}")
    areas, missing = component_areas(floorplan_components, sizes)
    failures += [f"no LEF size for {master}" for master in missing]
    utilization = 100.0 * (areas["cells"] + areas["macros"]) / (core_area - keepout_area)
    whole_core = 100.0 * (areas["cells"] + areas["macros"]) / core_area
    print(f"  core                 {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    print(f"  keep-out in the core {keepout_area:10.1f} um2")
    print(f"  standard cells       {areas['cells']:10.1f} um2 (taps included, {areas['taps']:.1f} um2)")
    print(f"  macros               {areas['macros']:10.1f} um2")
    print(f"  utilization          {utilization:10.2f} % of the core less the keep-out")
    print(f"  over the whole core  {whole_core:10.2f} % (the sign-off figure)")
    if args.report_only:
        print("  utilization band     off")
    else:
        low, high = args.util_band
        print(f"  utilization band     {low:.2f} to {high:.2f} %")
        if not low <= utilization <= high:
            failures.append(f"utilization {utilization:.2f}% lies outside {low}% to {high}%")

    # Read the placed layout
    die, components, pins = read_def(args.def_file)
    print(f"check_floorplan: {args.def_file}: {len(components)} instances, {len(pins)} signal pins")
    if any(abs(a - b) > 1e-3 for a, b in zip(die, die_wanted)):
        failures.append(f"placed die {die} differs from DIE_AREA {die_wanted}")
    not_placed = [name for name, _, x, *_ in components if x is None]
    if not_placed:
        failures.append(f"{len(not_placed)} instances are not placed: " + "; ".join(not_placed[:5]))

    # Find cells in the keep-out, check macro orientations and collect the units
    units = {}
    intruders = []
    for name, master, x, y, orient in components:
        if x is None or master not in sizes:
            continue
        width, height, kind = sizes[master]
        box = (x, y, x + width, y + height)
        if kind.startswith("BLOCK") and orient not in MACRO_ORIENTATIONS:
            failures.append(f"macro {name} has orientation {orient}; only R0, MY, MX and R180 keep its pin edge upright")
        if overlap(box, keepout) > 0:
            intruders.append(f"{name} ({master}) at ({x:.3f}, {y:.3f})")
        if kind.startswith("CORE WELLTAP"):
            unit = "taps"
        else:
            unit = name.split("/")[0] if "/" in name else "top"
        record = units.setdefault(unit, [0, 0.0, list(box)])
        record[0] += 1
        record[1] += width * height
        record[2] = [min(record[2][0], x), min(record[2][1], y), max(record[2][2], box[2]), max(record[2][3], box[3])]
    if intruders:
        failures.append(f"{len(intruders)} instances lie in the keep-out: " + "; ".join(intruders[:5]))

    # Check the pin sides
    for name, x, y in pins:
        if x is None:
            failures.append(f"pin {name} is not placed")
            continue
        distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if wanted and side != wanted:
            failures.append(f"pin {name} is on the {side} edge, not the {wanted} edge")
        if keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
            failures.append(f"pin {name} lies at the keep-out")

    # Check the keep-out's size, corner and blockages
    if args.keepout_size:
        width, height = core[2] - keepout[0], core[3] - keepout[1]
        print(f"  keep-out             {width:.3f} x {height:.3f} um in the core, "
              f"{keepout[2] - keepout[0]:.3f} x {keepout[3] - keepout[1]:.3f} um to the die edges")
        if abs(width - args.keepout_size[0]) > 1e-3 or abs(height - args.keepout_size[1]) > 1e-3:
            failures.append(f"keep-out is {width:.3f} x {height:.3f} um in the core, not "
                            f"{args.keepout_size[0]:.3f} x {args.keepout_size[1]:.3f} um")
        if abs(keepout[2] - die[2]) > 1e-3 or abs(keepout[3] - die[3]) > 1e-3:
            failures.append("keep-out does not reach the die's northeast corner")
        blocked = read_blockages(args.def_file)
        wanted_layers = settings.get("KEEPOUT_LAYERS", "").split()
        for layer in wanted_layers + ["PLACEMENT"]:
            box = keepout if layer != "PLACEMENT" else [keepout[0], keepout[1], core[2], core[3]]
            if not any(all(abs(a - b) < 1e-3 for a, b in zip(found, box)) for found in blocked.get(layer, [])):
                failures.append(f"no {layer} blockage over the keep-out")
        print(f"  keep-out blockages   {', '.join(sorted(blocked))}")

    # Check the routing layers of the settings
    top_layer = settings.get("MAX_ROUTING_LAYER", "M7")
    print(f"  top signal layer     {top_layer:>10}")
    if int(re.sub(r"\D", "", top_layer)) > TOP_SIGNAL_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {top_layer}; signals must stay on M1 to M{TOP_SIGNAL_LAYER}")

    # Report each unit's area and bounding box
    print(f"  {'unit':<16} {'cells':>7} {'area um2':>10}   bounding box (um)")
    for unit, (count, area, box) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:<16} {count:7d} {area:10.1f}   ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_floorplan: " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
