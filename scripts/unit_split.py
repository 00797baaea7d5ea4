#!/usr/bin/env python3
"""Cells and standard-cell power of sign-off runs split by unit (top-level instance).

Each run gives its synthesized netlist (hierarchical), its routed netlist (flat) and the instance power table
that the sign-off's power item writes. A cell that layout added at the top (repair, hold, port and load
buffers) counts with the unit whose cell drives the net it buffers, traced back through other added cells; the
clock tree's buffers and gates stand as a group of their own, and so do the spare cells. Physical cells
(fillers, taps, end caps) draw no power and are left out. The macros' Liberty power is given per unit on rows of
its own. Any instance of the power table that the routed netlist lacks, or the reverse, stops the script.
"""

import argparse
import collections
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

# The routed length of the signal nets against the sign-off's wire_length_um of the same run
WIRE_TOLERANCE = 0.001
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# Output pins of the kit's standard cells and of its SRAM macros
OUTPUT_PINS = re.compile(r"^(Y|Q|QN|CON|SN|GCLK|H|L|rd_out.*)$")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|DECAP)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)")
SPARE = re.compile(r"^spare_")
UNIT = re.compile(r"^(u_\w+|g_\w+(\[\d+\])?)[./]")
CLOCK_GROUP = "(clock tree)"
SPARE_GROUP = "(spare cells)"
PORT_GROUP = "(ports and top)"


class InputError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(instance):
    match = UNIT.match(instance)
    return match.group(1) if match else None


def read_synth(path):
    """Cells of each top-level instance of a hierarchical netlist: {unit: cells}."""
    modules, top_cells, current = {}, collections.defaultdict(list), None
    cell_line = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\(")
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^module\s+(\S+?)\s*\(", line)
        if header:
            current = header.group(1)
            modules[current] = collections.Counter()
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        match = cell_line.match(line)
        if current and match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            modules[current][match.group(1)] += 1
            top_cells[current].append((match.group(1), unescape(match.group(2))))
    tops = [name for name in modules if not any(name in counts for counts in modules.values())]
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top modules ({', '.join(tops)}), one expected")

    def flat_count(module):
        return sum(count * (flat_count(cell) if cell in modules else 1) for cell, count in modules[module].items())

    units = collections.Counter()
    for cell, instance in top_cells[tops[0]]:
        units[instance if cell in modules else unit_of(instance) or PORT_GROUP] += flat_count(cell) if cell in modules else 1
    if not units:
        raise InputError(f"{path}: no cell found")
    return units


def read_routed(path):
    """Cells of a flat netlist: {instance: (cell, {pin: net})}."""
    text = Path(path).read_text()
    body = re.search(r"^module\s+\S+?\s*\((.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise InputError(f"{path}: no module")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body.group(1)):
        cell, instance, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        instances[unescape(instance)] = (cell, {name: unescape(net.strip()) for name, net in pin.findall(connections) if net})
    if not instances:
        raise InputError(f"{path}: no cell found")
    return instances


def read_power(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != INSTANCE_COLUMNS:
            raise InputError(f"{path}: unknown header")
        for number, row in enumerate(reader, 2):
            if len(row) != len(INSTANCE_COLUMNS):
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                rows[row[0]] = (row[1], *(float(value) * 1e3 for value in row[2:]))
            except ValueError:
                raise InputError(f"{path}:{number}: a power that is not a number") from None
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def attribute(instances):
    """Group of every non-physical instance of a routed netlist."""
    drivers = {}
    for instance, (cell, pins) in instances.items():
        for name, net in pins.items():
            if OUTPUT_PINS.match(name):
                if net in drivers:
                    raise InputError(f"net {net} has two drivers, {drivers[net]} and {instance}")
                drivers[net] = instance
    groups = {}

    def group(instance, seen):
        if instance in groups:
            return groups[instance]
        unit = unit_of(instance)
        if unit:
            return unit
        if CLOCK_TREE.match(instance):
            return CLOCK_GROUP
        if SPARE.match(instance):
            return SPARE_GROUP
        if instance in seen:
            raise InputError(f"added cell {instance} is on a loop of added cells")
        seen.add(instance)
        cell, pins = instances[instance]
        inputs = [net for name, net in pins.items() if not OUTPUT_PINS.match(name)]
        # An added cell counts with the driver of its first driven input: a buffer's or inverter's only input
        for net in inputs:
            if net in drivers:
                return group(drivers[net], seen)
        return PORT_GROUP

    for instance in instances:
        if not PHYSICAL.match(instance):
            groups[instance] = group(instance, set())
    return groups


def read_wires(path, groups):
    """Routed wire length in um of the signal nets, by the group of each net's driver."""
    lengths, net, driver, scale, in_nets, header = collections.Counter(), None, None, None, False, False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def close():
        if net is not None and length:
            lengths[driver or PORT_GROUP] += length / scale

    length = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif in_nets and line.startswith("END NETS"):
                close()
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    close()
                    net, driver, length, header = text.split()[1], None, 0, True
                    text = text[2 + len(net):]
                # The net's connections come first, on one line or more, up to its first '+'
                if header:
                    for instance, pin in connection.findall(text.split("+")[0]):
                        if instance != "PIN" and OUTPUT_PINS.match(pin):
                            instance = instance.replace("\\", "")
                            if instance not in groups:
                                raise InputError(f"{path}: net {net} is driven by {instance}, not in the netlist")
                            driver = groups[instance]
                    header = "+" not in text
                if net is None or "ROUTED" not in text and not text.startswith("NEW"):
                    continue
                # Segments: ( x y ) ( x2 y2 ), where * repeats the coordinate before
                points = point.findall(text.split("RECT")[0])
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    if scale is None or not in_nets or not lengths:
        raise InputError(f"{path}: no routed signal net or no distance units")
    return lengths


def split_run(name, power_path, routed_path, synth_path, def_path=None):
    power = read_power(power_path)
    instances = read_routed(routed_path)
    # The routed netlist leaves out the physical cells without a logical pin (fillers, decaps)
    missing = sorted(name for name in set(power) - set(instances) if not PHYSICAL.match(name))[:3]
    extra = sorted(set(instances) - set(power))[:3]
    if missing or extra:
        raise InputError(f"run {name}: the power table and the routed netlist differ ({missing} not in the netlist, "
                         f"{extra} not in the table)")
    groups = attribute(instances)
    cells, mw, macro_mw = collections.Counter(), collections.Counter(), collections.Counter()
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leakage, total) in power.items():
        if instance not in groups:
            if total:
                raise InputError(f"run {name}: physical cell {instance} draws {total} mW")
            continue
        if cell.startswith("fakeram"):
            macro_mw[groups[instance]] += total
            continue
        cells[groups[instance]] += 1
        mw[groups[instance]] += total
        for index, value in enumerate((internal, switching, leakage)):
            parts[groups[instance]][index] += value
    wires = read_wires(def_path, groups) if def_path else None
    if wires is not None:
        # The routed length must be the sign-off's own figure of the run, whose report sits beside the power table
        report = Path(power_path).parent.parent / "report.json"
        try:
            figure = json.loads(report.read_text())["figures"]["wire_length_um"]
        except (OSError, ValueError, KeyError) as error:
            raise InputError(f"run {name}: no wire_length_um in {report} ({error})") from None
        if abs(sum(wires.values()) - figure) > WIRE_TOLERANCE * figure:
            raise InputError(f"run {name}: the nets add up to {sum(wires.values()):.0f} um of wire, "
                             f"the sign-off's wire_length_um is {figure:.0f} um")
    return {"synth": read_synth(synth_path), "cells": cells, "mw": mw, "macro_mw": macro_mw, "parts": parts,
            "total": sum(row[4] for row in power.values()), "wires": wires}


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                                for i, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True,
                        help="NAME=POWER_TABLE,ROUTED_NETLIST,SYNTH_NETLIST[,ROUTED_DEF], twice: the reference run, then the other")
    parser.add_argument("--rst", required=True, help="page to write")
    parser.add_argument("--title", required=True)
    parser.add_argument("--target", required=True, help="make target that writes the page")
    args = parser.parse_args()
    if len(args.run) != 2:
        sys.exit("unit_split: FAIL two runs expected")
    try:
        runs = []
        for spec in args.run:
            name, _, paths = spec.partition("=")
            paths = paths.split(",")
            if len(paths) not in (3, 4):
                raise InputError(f"--run {spec}: three or four paths expected")
            runs.append((name, paths, split_run(name, *paths)))
    except (InputError, OSError) as error:
        sys.exit(f"unit_split: FAIL {error}")

    (name_a, paths_a, a), (name_b, paths_b, b) = runs
    keys = set(a["cells"]) | set(b["cells"]) | set(a["synth"]) | set(b["synth"])
    order = sorted(keys, key=lambda key: (key.startswith("("), -max(a["mw"][key], b["mw"][key])))
    wires = a["wires"] is not None and b["wires"] is not None
    if (a["wires"] is None) != (b["wires"] is None):
        sys.exit("unit_split: FAIL give a routed DEF for both runs or for neither")

    def row(key, field):
        if field == "wires":
            return [f"{a['wires'][key] / 1000:.1f}", f"{b['wires'][key] / 1000:.1f}"] if wires else []
        return [f"{a[field][key]:,}", f"{b[field][key]:,}", f"{b[field][key] - a[field][key]:+,}"]

    rows = []
    for key in order:
        rows.append([key, *row(key, "synth"), *row(key, "cells"), *row(key, "wires"), f"{a['mw'][key]:.3f}",
                     f"{b['mw'][key]:.3f}", f"{b['mw'][key] - a['mw'][key]:+.3f}"])
    total = lambda run, field: sum(run[field].values())
    rows.append(["Standard cells in all", f"{total(a, 'synth'):,}", f"{total(b, 'synth'):,}",
                 f"{total(b, 'synth') - total(a, 'synth'):+,}", f"{total(a, 'cells'):,}", f"{total(b, 'cells'):,}",
                 f"{total(b, 'cells') - total(a, 'cells'):+,}",
                 *([f"{total(a, 'wires') / 1000:.1f}", f"{total(b, 'wires') / 1000:.1f}"] if wires else []),
                 f"{total(a, 'mw'):.3f}", f"{total(b, 'mw'):.3f}", f"{total(b, 'mw') - total(a, 'mw'):+.3f}"])
    header = ["Unit", "Synth A", "Synth B", "Change", "Routed A", "Routed B", "Change",
              *(["Wire A mm", "Wire B mm"] if wires else []), "mW A", "mW B", "Change"]

    part_rows = []
    for key in order:
        pa, pb = a["parts"][key], b["parts"][key]
        if max(abs(x - y) for x, y in zip(pa, pb)) >= 0.01:
            part_rows.append([key, *(f"{y - x:+.3f}" for x, y in zip(pa, pb))])
    macro_rows = [[key, f"{a['macro_mw'][key]:.3f}", f"{b['macro_mw'][key]:.3f}",
                   f"{b['macro_mw'][key] - a['macro_mw'][key]:+.3f}"]
                  for key in sorted(set(a["macro_mw"]) | set(b["macro_mw"]))]

    sources = "; ".join(f"{name}: {', '.join(paths)}" for name, paths, _ in runs)
    lines = [f".. Generated by scripts/unit_split.py from {sources}.",
             f".. Regenerate it with {args.target}, not by hand.", "", args.title, "=" * len(args.title), "",
             *textwrap.wrap(f"A is {name_a}, B is {name_b}. Synth counts the cells of each top-level instance in the synthesized "
             "netlist; Routed counts the standard cells of the routed netlist that draw power, with each cell that "
             "layout added at the top counted with the unit that drives the net it buffers (traced back through "
             "other added cells), the clock tree's buffers and the spare cells apart. Wire is the routed length of the signal nets that the "
             "unit's cells drive, from the routed DEF. mW is the standard cells' "
             "Liberty power at SS over the workload from the sign-off's instance power table; the macros are below.", 96),
             "", table(rows, header), "",
             "Change of each power component in mW (B less A), for the units that moved by 0.01 mW or more:", "",
             table(part_rows, ["Unit", "Internal", "Switching", "Leakage"]) if part_rows else "None.", "",
             "Liberty power of the macros in mW, by the unit that holds them (without the limits' fixed power):", "",
             table(macro_rows, ["Unit", "A", "B", "Change"]), ""]
    Path(args.rst).write_text("\n".join(lines))
    print(f"unit_split: wrote {args.rst}: standard cells {total(a, 'mw'):.3f} mW in {name_a}, "
          f"{total(b, 'mw'):.3f} mW in {name_b}")


if __name__ == "__main__":
    main()
