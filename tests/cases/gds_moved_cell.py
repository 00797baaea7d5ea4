#!/usr/bin/env python3
"""Copy of a routed GDS with one standard-cell instance of the top cell moved by a few microns."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

STANDARD_CELL = re.compile(r"_ASAP7_75t_[RLS]+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--shift", type=float, default=3.0, help="move in x, um")
    args = parser.parse_args()

    # Read the source
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    print(f"gds_moved_cell: read {args.source}, top cell {top.name}", flush=True)

    # Move the first placed logic cell
    for instance in top.each_inst():
        master = instance.cell.name
        if not STANDARD_CELL.search(master) or PHYSICAL_ONLY.match(master):
            continue
        before = instance.trans.disp
        instance.transform(db.Trans(db.Vector(round(args.shift / layout.dbu), 0)))
        name = instance.property(1) or "(unnamed)"
        print(f"gds_moved_cell: moved {name} ({master}) from {before * layout.dbu} by {args.shift} um in x",
              flush=True)
        break
    else:
        sys.exit("gds_moved_cell: no standard-cell instance in the top cell")

    # Write the copy
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.target)
    print(f"gds_moved_cell: wrote {args.target}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
