#!/usr/bin/env python3
"""Outline of bronzewing for a target utilization, from a floorplan DEF after the scan swap."""

import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import component_areas, overlap, platform_sizes, read_def, read_make_settings  # noqa: E402

SITE = 0.054
ROW = 0.27
MARGIN = 2.16
ASPECT = 1.6


def snapped_outline(rows, keepout_size=None):
    """Die, core and keep-out boxes of a core of the given rows, 1.6:1 on the site grid."""
    sites = round(ASPECT * rows * ROW / SITE)
    width, height = sites * SITE, rows * ROW
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)

    # Round the keep-out up to whole sites and rows, and lift its lower edge 54 nm off the row
    # boundary so that the top rail of the last full row stays outside it
    if keepout_size:
        keepout_sites = math.ceil(keepout_size[0] / SITE - 1e-9)
        keepout_rows = math.ceil((keepout_size[1] + SITE) / ROW - 1e-9)
    else:
        keepout_sites = math.ceil(sites / 5 - 1e-9)
        keepout_rows = math.ceil(rows / 3 - 1e-9)
    keepout = (core[2] - keepout_sites * SITE, core[1] + (rows - keepout_rows) * ROW + SITE, die[2], die[3])
    return sites, die, core, keepout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan_def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--target", type=float, default=54.0, help="utilization in percent")
    parser.add_argument("--keepout", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed keep-out in the core in um (default: a fifth of the width by a third of the height)")
    args = parser.parse_args()

    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = read_make_settings(args.config, platform_dir)
    sizes = platform_sizes(settings, platform_dir)

    # Sum the areas at the floorplan
    _, components, _ = read_def(args.floorplan_def)
    areas, missing = component_areas(components, sizes)
    if missing:
        sys.exit(f"outline: no LEF size for {', '.join(missing)}")
    core_now = [float(v) for v in settings["CORE_AREA"].split()]
    core_now_area = (core_now[2] - core_now[0]) * (core_now[3] - core_now[1])
    total = areas["cells"] + areas["macros"]
    print(f"outline: {args.floorplan_def}: {len(components)} instances")
    print(f"  standard cells  {areas['cells']:10.1f} um2 (taps {areas['taps']:.1f} um2)")
    print(f"  macros          {areas['macros']:10.1f} um2")

    # Estimate the core from the keep-out's fifteenth, or add the fixed keep-out
    if args.keepout:
        keepout_area = args.keepout[0] * args.keepout[1]
        estimate = total / (args.target / 100) + keepout_area
        print(f"  core estimate   {total:.1f} / {args.target / 100:.2f} + {keepout_area:.1f} = {estimate:.1f} um2, ", end="")
    else:
        estimate = 15 / 14 * total / (args.target / 100)
        print(f"  core estimate   15/14 x {total:.1f} / {args.target / 100:.2f} = {estimate:.1f} um2, ", end="")
    height = math.sqrt(estimate / ASPECT)
    print(f"{ASPECT * height:.1f} x {height:.1f} um")

    # Snap to whole rows, scale the taps with the core, and keep the rows nearest the target
    choices = []
    for rows in range(int(height / ROW) - 6, int(height / ROW) + 7):
        sites, die, core, keepout = snapped_outline(rows, args.keepout)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        taps = areas["taps"] * core_area / core_now_area
        utilization = 100 * (total - areas["taps"] + taps) / (core_area - overlap(core, keepout))
        choices.append((abs(utilization - args.target), rows, sites, die, core, keepout, utilization, taps))
    _, rows, sites, die, core, keepout, utilization, taps = min(choices)

    print(f"  core            {sites} sites x {rows} rows, {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    print(f"  keep-out        {core[2] - keepout[0]:.3f} x {core[3] - keepout[1]:.3f} um in the core")
    print(f"  taps            about {taps:.1f} um2 at this core")
    print(f"  utilization     about {utilization:.2f} %")
    print(f"  die             {die[2]:.3f} x {die[3]:.3f} um, {die[2] * die[3]:.1f} um2")
    print(f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}")
    print(f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}")
    print(f"export KEEPOUT_AREA = {' '.join(f'{v:g}' for v in keepout)}")


if __name__ == "__main__":
    main()
