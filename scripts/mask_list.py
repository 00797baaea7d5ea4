#!/usr/bin/env python3
"""Mask list of two GDS files"""

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

NAME = "mask-list"
METAL = re.compile(r"^[MV][1-9][0-9]*$", re.IGNORECASE)
LYP_SOURCE = re.compile(r"^\s*(\d+)/(\d+)")
LYP_PREFIX = re.compile(r"^\s*\d+\s*/\s*\d+\s+")
LYT_ENTRY = re.compile(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'")
EXTRA_LAYER = re.compile(r"^(\d+)/(\d+)=(\S+)$")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAILED, {text}")
    sys.exit(1)


def shapes(count):
    return f"{count} shape" if count == 1 else f"{count} shapes"


def label(key, names):
    return f"{key[0]}/{key[1]} {names[key]['name']}"


def read_kit_names(kit_dir):
    """{(layer, datatype): [names]} from every .lyp and every LEF/DEF layer map of the .lyt files."""
    found = defaultdict(list)
    lyp_files = sorted(Path(kit_dir).glob("*.lyp"))
    lyt_files = sorted(Path(kit_dir).glob("*.lyt"))
    if not lyp_files or not lyt_files:
        fail(f"cannot name layers: no .lyp or no .lyt in {kit_dir}")

    # Read the layer properties
    for path in lyp_files:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            fail(f"cannot read {path}: {error}")
        for entry in root.iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            match = LYP_SOURCE.match(source or "")
            if name and match:
                found[(int(match.group(1)), int(match.group(2)))].append(LYP_PREFIX.sub("", name).strip())

    # Read the layer maps of the technology
    for path in lyt_files:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            fail(f"cannot read {path}: {error}")
        for layer_map in root.iter("layer-map"):
            for match in LYT_ENTRY.finditer(layer_map.text or ""):
                found[(int(match.group(2)), int(match.group(3)))].append(match.group(1))

    if not found:
        fail(f"cannot name layers: no layer found in {kit_dir}")
    return found


def classify(found, extra):
    """{(layer, datatype): {"name", "metal"}}. A layer is metal only if every name given to it is M<n> or V<n>."""
    names = {}
    for key, given in found.items():
        shown = []
        for name in given:
            if not any(name.split()[0].lower() == other.split()[0].lower() for other in shown):
                shown.append(name)
        metal = all(METAL.match(re.split(r"[\s.]", name)[0]) for name in given)
        names[key] = {"name": " / ".join(shown), "metal": metal}

    # Name the layers that the GDS merge numbered itself, always as base layers
    for text in extra:
        match = EXTRA_LAYER.match(text)
        if not match:
            fail(f"cannot parse --layer {text}, expected LAYER/DATATYPE=NAME")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            fail(f"--layer {text} names a layer that the kit already names ({names[key]['name']})")
        names[key] = {"name": match.group(3), "metal": False}
    return names


def read_layout(path):
    start = time.monotonic()
    if not Path(path).is_file():
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        fail(f"cannot read {path}: no cell")
    say(f"read {path} in {time.monotonic() - start:.1f} s: {layout.cells()} cells, "
        f"{len(layout.layer_indexes())} layers, top {' '.join(tops)}")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


class Flattened:
    """Shape count per layer of a cell with every level below it, cached per cell."""

    def __init__(self, layout):
        self.layout = layout
        self.keys = {index: layer_key(layout, index) for index in layout.layer_indexes()}
        self.cache = {}

    def counts(self, cell_index):
        if cell_index in self.cache:
            return self.cache[cell_index]
        cell = self.layout.cell(cell_index)
        total = Counter()
        for index, key in self.keys.items():
            size = cell.shapes(index).size()
            if size:
                total[key] += size
        for instance in cell.each_inst():
            for key, size in self.counts(instance.cell_index).items():
                total[key] += size * instance.size()
        self.cache[cell_index] = total
        return total


class MaskDiff:
    def __init__(self, before, after):
        self.flat = {"a": Flattened(before), "b": Flattened(after)}
        self.added = Counter()
        self.removed = Counter()
        self.cells = defaultdict(set)
        self.instances = Counter()
        self.lone_cells = {"a": [], "b": []}
        self.problems = []
        self.cell = None
        self.layer = None

    def count(self, side, key, size, cell):
        (self.removed if side == "a" else self.added)[key] += size
        self.cells[key].add(cell)

    def on_shape(self, side):
        def handler(shape, property_id):
            self.count(side, self.layer, 1, self.cell)
        return handler

    def on_instance(self, side):
        def handler(instance, property_id):
            self.instances[side] += 1
            for key, size in self.flat[side].counts(instance.cell_index).items():
                self.count(side, key, size * instance.size(), self.cell)
        return handler

    def on_lone_cell(self, side):
        # Count a cell of one side only if nothing places it, because a placement is already counted
        def handler(cell):
            self.lone_cells[side].append(cell.name)
            if cell.parent_cells() == 0:
                for key, size in self.flat[side].counts(cell.cell_index()).items():
                    self.count(side, key, size, cell.name)
        return handler

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def run(self, before, after):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", self.on_shape("a"))
            setattr(diff, f"on_{kind}_in_b_only", self.on_shape("b"))
        diff.on_instance_in_a_only = self.on_instance("a")
        diff.on_instance_in_b_only = self.on_instance("b")
        diff.on_cell_in_a_only = self.on_lone_cell("a")
        diff.on_cell_in_b_only = self.on_lone_cell("b")
        diff.on_dbu_differs = lambda dbu_a, dbu_b: self.problems.append(f"database units differ ({dbu_a}, {dbu_b})")
        diff.on_cell_name_differs = lambda cell_a, cell_b: self.problems.append(
            f"cell names differ ({cell_a.name}, {cell_b.name})")

        # Compare geometry and placements only. Net and instance names are properties and make no mask.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        return diff.compare(before, after, flags)


def write_csv(path, rows, source, names):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/mask_list.py from {source[0]} and {source[1]}\n")
        writer = csv.writer(handle)
        writer.writerow(["layer", "datatype", "name", "class", "changed", "shapes_added", "shapes_removed", "cells"])
        for row in rows:
            writer.writerow([row["key"][0], row["key"][1], names[row["key"]]["name"], row["class"],
                             "yes" if row["changed"] else "no", row["added"], row["removed"], " ".join(row["cells"])])


def write_rst(path, rows, source, names, verdict, base_keys):
    lines = ["Mask list", "=========", "",
             f"Generated by scripts/mask_list.py from {source[0]} and {source[1]}.", "",
             verdict, "",
             "A shape counts once in every cell that holds it. A placement that is added or removed counts every shape",
             "of its cell, flattened, on every layer that the cell holds.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    header = ["GDS layer", "Name", "Class", "Changed", "Shapes added", "Shapes removed"]
    lines += [("   * - " if column == 0 else "     - ") + text for column, text in enumerate(header)]
    for row in rows:
        cells = [f"{row['key'][0]}/{row['key'][1]}", names[row["key"]]["name"], row["class"],
                 "yes" if row["changed"] else "no", str(row["added"]), str(row["removed"])]
        lines += [("   * - " if column == 0 else "     - ") + text for column, text in enumerate(cells)]
    lines += ["", "Base layers", "-----------", "",
              "Every layer that the kit's layer map names other than M1 to M9 and V1 to V9 is a base layer, "
              "as is every layer named on the command line:", ""]
    lines += [f"* {key[0]}/{key[1]} {names[key]['name']}" for key in base_keys]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--kit", default=None, help="KLayout folder of the kit (default $FLOW_HOME/platforms/asap7/KLayout)")
    parser.add_argument("--layer", action="append", default=[], help="LAYER/DATATYPE=NAME of a base layer the kit does not name")
    args = parser.parse_args()
    start = time.monotonic()

    # Remove old outputs so that a failed run leaves none behind
    for path in (args.csv, args.rst):
        Path(path).unlink(missing_ok=True)

    # Name and classify the layers
    kit = args.kit or (os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout"))
    if not kit or not Path(kit).is_dir():
        fail(f"cannot name layers: no kit folder ({kit or 'FLOW_HOME is not set'})")
    names = classify(read_kit_names(kit), args.layer)
    base_keys = sorted(key for key, entry in names.items() if not entry["metal"])
    say(f"base layers: {', '.join(label(key, names) for key in base_keys)}")

    # Read both files
    before = read_layout(args.before)
    after = read_layout(args.after)
    present = sorted({layer_key(before, index) for index in before.layer_indexes()}
                     | {layer_key(after, index) for index in after.layer_indexes()})
    unnamed = [f"{key[0]}/{key[1]}" for key in present if key not in names]
    if unnamed:
        fail(f"cannot name layer {', '.join(unnamed)} from the kit's layer map or --layer")

    # Compare
    compare_start = time.monotonic()
    diff = MaskDiff(before, after)
    same = diff.run(before, after)
    say(f"compared in {time.monotonic() - compare_start:.1f} s: {diff.instances['b']} placements added, "
        f"{diff.instances['a']} removed")
    for side, text in (("a", "before only"), ("b", "after only")):
        if diff.lone_cells[side]:
            say(f"cells {text}: {' '.join(sorted(diff.lone_cells[side]))}")
    if diff.problems:
        fail(f"cannot compare: {'; '.join(diff.problems)}")
    changed_keys = [key for key in present if diff.added[key] or diff.removed[key]]
    if same != (not changed_keys):
        fail("the files differ in a way that no layer count shows")

    # List every layer
    rows = []
    for key in present:
        row = {"key": key, "class": "metal" if names[key]["metal"] else "base", "added": diff.added[key],
               "removed": diff.removed[key], "changed": key in changed_keys, "cells": sorted(diff.cells[key])}
        rows.append(row)
        if row["changed"]:
            where = " ".join(row["cells"][:4]) + (f" and {len(row['cells']) - 4} more cells" if len(row["cells"]) > 4 else "")
            say(f"changed {label(key, names)} ({row['class']}): {shapes(row['added'])} added, {row['removed']} removed "
                f"in {where}")

    # Give the verdict
    base_changed = [row for row in rows if row["changed"] and row["class"] == "base"]
    changed_text = ", ".join(label(key, names) for key in changed_keys) or "none"
    if base_changed:
        first = base_changed[0]
        verdict = (f"FAILED, base layer {label(first['key'], names)} changed ({shapes(first['added'])} added, "
                   f"{first['removed']} removed)")
        if len(base_changed) > 1:
            verdict += (f", and {len(base_changed) - 1} more base layers: "
                        f"{', '.join(label(row['key'], names) for row in base_changed[1:])}")
    else:
        verdict = f"PASS, {len(changed_keys)} layers changed: {changed_text}, no base layer changed"

    source = (args.before, args.after)
    write_csv(args.csv, rows, source, names)
    write_rst(args.rst, rows, source, names, f"Verdict: {verdict}.", base_keys)
    say(f"wrote {args.csv} and {args.rst} ({len(rows)} layers) in {time.monotonic() - start:.1f} s")
    say(verdict)
    return 1 if base_changed else 0


if __name__ == "__main__":
    sys.exit(main())
