#!/usr/bin/env python3
"""Congestion map of a globally routed layout, drawn with the macro outlines."""

import argparse
import csv
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import platform_sizes, read_def, read_make_settings  # noqa: E402

SCALE = 4


def colour(value):
    """Blue through green and yellow to red at 100% and over, white above 110%."""
    if value > 110:
        return (255, 255, 255)
    ramp = [(0, (0, 0, 60)), (40, (0, 90, 200)), (70, (0, 200, 80)), (90, (240, 220, 0)), (100, (230, 0, 0))]
    for (low, c0), (high, c1) in zip(ramp, ramp[1:]):
        if value <= high:
            t = max(0.0, (value - low) / (high - low))
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return ramp[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap", help="CSV of x0, y0, x1, y1 and usage in percent")
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--out", required=True, help="PPM picture")
    args = parser.parse_args()

    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = read_make_settings(args.config, platform_dir)
    sizes = platform_sizes(settings, platform_dir)
    die, components, _ = read_def(args.def_file)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    # Fill each gcell with its usage
    cells = 0
    over = 0
    peak = 0.0
    with open(args.heatmap) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            x0, y0, x1, y1, value = (float(v) for v in row)
            cells += 1
            over += value > 100
            peak = max(peak, value)
            for y in range(int(y0 * SCALE), min(height, int(y1 * SCALE) + 1)):
                for x in range(int(x0 * SCALE), min(width, int(x1 * SCALE) + 1)):
                    pixels[y][x] = colour(value)
    if cells == 0:
        sys.exit("congestion_map: no gcells in the heat map")

    # Outline the macros and the keep-out in grey
    boxes = []
    for _, master, x, y, _ in components:
        if x is not None and master in sizes and sizes[master][2].startswith("BLOCK"):
            boxes.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    boxes.append(tuple(float(v) for v in settings["KEEPOUT_AREA"].split()))
    for x0, y0, x1, y1 in boxes:
        for x in range(int(x0 * SCALE), min(width, int(x1 * SCALE) + 1)):
            for y in (int(y0 * SCALE), min(height - 1, int(y1 * SCALE))):
                pixels[y][x] = (160, 160, 160)
        for y in range(int(y0 * SCALE), min(height, int(y1 * SCALE) + 1)):
            for x in (int(x0 * SCALE), min(width - 1, int(x1 * SCALE))):
                pixels[y][x] = (160, 160, 160)

    with open(args.out, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        for row in reversed(pixels):
            handle.write(bytes(value for pixel in row for value in pixel))
    print(f"congestion_map: {cells} gcells, {over} above 100%, peak {peak:.0f}%, {len(boxes) - 1} macros, wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
