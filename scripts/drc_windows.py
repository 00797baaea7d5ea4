"""Distinct DRC windows over several draws"""

import glob
import sys

import klayout.db as db


# Locate each window by the centre of its small shapes, since rails and straps cross the whole die
def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for layer in layout.layer_indexes():
        shapes = db.Region(top.shapes(layer)).bbox().to_dtype(layout.dbu)
        if shapes.empty() or shapes.width() > 14 or shapes.height() > 14:
            continue
        box = shapes if box is None else box + shapes
    if box is None:
        raise SystemExit(f"drc_windows: FAILED, no local shapes in {path}")
    return round(box.center().x / 5), round(box.center().y / 5)


# Count the windows of each run folder and of all together
seen = set()
for folder in sys.argv[1:]:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        raise SystemExit(f"drc_windows: FAILED, no window files in {folder}/drc")
    keys = {window_key(path) for path in files}
    seen |= keys
    print(f"drc_windows: {folder}: {len(files)} windows, {len(keys)} distinct")
print(f"drc_windows: {len(seen)} distinct windows over {len(sys.argv) - 1} draws")
