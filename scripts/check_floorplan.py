#!/usr/bin/env python3
"""Floorplan check of a placed bronzewing layout."""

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


def read_def(path):
    """Die, components and pins of a DEF file."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))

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
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--util-band", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="fail when the utilization in percent lies outside this band")
    args = parser.parse_args()

    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = read_make_settings(args.config, platform_dir)
    failures = []

    # Read the layout and the cell sizes
    lef_dir = Path(platform_dir, "lef")
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + settings.get("ADDITIONAL_LEFS", "").split()
    sizes = read_lef_sizes(lefs)
    die, components, pins = read_def(args.def_file)
    print(f"check_floorplan: {args.def_file}: {len(components)} placed instances, {len(pins)} signal pins")

    core = [float(v) for v in settings["CORE_AREA"].split()]
    keepout = [float(v) for v in settings["KEEPOUT_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = overlap(core, keepout)

    # Sum the areas and find cells in the keep-out
    cell_area = macro_area = 0.0
    units = {}
    intruders = []
    for name, master, x, y, orient in components:
        width, height, kind = sizes.get(master, (0.0, 0.0, ""))
        if master not in sizes:
            failures.append(f"no LEF size for {master} ({name})")
        box = (x, y, x + width, y + height)
        if kind.startswith("BLOCK"):
            macro_area += width * height
            if orient not in MACRO_ORIENTATIONS:
                failures.append(f"macro {name} has orientation {orient}; only R0, MY, MX and R180 keep its pin edge upright")
        else:
            cell_area += width * height
        if overlap(box, keepout) > 0:
            intruders.append(f"{name} ({master}) at ({x:.3f}, {y:.3f})")
        unit = name.split("/")[0] if "/" in name and not kind.startswith("CORE WELLTAP") else "top"
        if kind.startswith("CORE WELLTAP"):
            unit = "taps"
        record = units.setdefault(unit, [0, 0.0, [x, y, x + width, y + height]])
        record[0] += 1
        record[1] += width * height
        record[2] = [min(record[2][0], x), min(record[2][1], y), max(record[2][2], x + width), max(record[2][3], y + height)]
    if intruders:
        failures.append(f"{len(intruders)} instances lie in the keep-out: " + "; ".join(intruders[:5]))

    # Utilization by the plan's definition and by the sign-off figure
    utilization = 100.0 * (cell_area + macro_area) / (core_area - keepout_area)
    whole_core = 100.0 * (cell_area + macro_area) / core_area
    print(f"  core area            {core_area:10.1f} um2")
    print(f"  keep-out in the core {keepout_area:10.1f} um2")
    print(f"  standard cells       {cell_area:10.1f} um2 (taps included)")
    print(f"  macros               {macro_area:10.1f} um2")
    print(f"  utilization          {utilization:10.2f} % of the core less the keep-out")
    print(f"  over the whole core  {whole_core:10.2f} % (the sign-off figure)")
    if args.util_band and not args.util_band[0] <= utilization <= args.util_band[1]:
        failures.append(f"utilization {utilization:.2f}% lies outside {args.util_band[0]}% to {args.util_band[1]}%")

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
