#!/usr/bin/env python3
"""Map of the functional ECO: spare groups, new cells and macros on the core."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import platform_sizes, read_def, read_make_settings  # noqa: E402

SCALE = 4
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_")
NEW = re.compile(r"^(clip_eco_|u_out_stage/clip_count|u_correct/out_clip|u_out_stage/u_clip_gate)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--reach", type=float, default=25.0, help="radius drawn round each spare group, in um")
    parser.add_argument("--out", required=True, help="PPM picture")
    args = parser.parse_args()

    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = read_make_settings(args.config, platform_dir)
    sizes = platform_sizes(settings, platform_dir)
    die, components, _ = read_def(args.def_file)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[y][x] = colour

    # Draw logic cells light, macros grey, then the reach of each group, the new cells and the spares
    groups = {}
    new_cells = []
    for name, master, x, y, _ in components:
        if x is None or master not in sizes or PHYSICAL.match(master):
            continue
        cell_width, cell_height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            paint(x, y, x + cell_width, y + cell_height, (150, 150, 150))
            continue
        spare = SPARE.match(name)
        if spare:
            groups.setdefault(int(spare.group(1)), []).append((x + cell_width / 2, y + cell_height / 2))
        elif NEW.match(name):
            new_cells.append((x, y, x + cell_width, y + cell_height))
        else:
            paint(x, y, x + cell_width, y + cell_height, (215, 225, 235))
    x0, y0, x1, y1 = (float(v) for v in settings["KEEPOUT_AREA"].split())
    for y in range(int(y0 * SCALE), min(height, int(y1 * SCALE) + 1)):
        for x in range(int(x0 * SCALE), min(width, int(x1 * SCALE) + 1)):
            if (x + y) % 24 < 3:
                pixels[y][x] = (150, 150, 150)
    radius = args.reach * SCALE
    for members in groups.values():
        cx = sum(point[0] for point in members) / len(members) * SCALE
        cy = sum(point[1] for point in members) / len(members) * SCALE
        for step in range(720):
            angle = step * math.pi / 360
            px, py = int(cx + radius * math.cos(angle)), int(cy + radius * math.sin(angle))
            if 0 <= px < width and 0 <= py < height:
                pixels[py][px] = (240, 160, 40)
    for box in new_cells:
        paint(*box, (20, 60, 220))
    for members in groups.values():
        for x, y in members:
            paint(x - 0.6, y - 0.6, x + 0.6, y + 0.6, (210, 0, 0))

    with open(args.out, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        for row in reversed(pixels):
            handle.write(bytes(value for pixel in row for value in pixel))
    print(f"spare_map: {len(groups)} spare groups, {len(new_cells)} new cells, wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
