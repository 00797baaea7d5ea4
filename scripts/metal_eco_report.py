#!/usr/bin/env python3
"""Change report of the metal-only ECO from its start and result databases, patch and changed nets."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import check_spares as spares
import def_reader
import netlist as nl
from check_metal_connections import read_patch
from eco_report import classify
from metal_apply import CONNECTION, POINT

NAME = "metal_eco_report"
COLUMNS = ["kind", "name", "class", "before", "after", "distance_um", "cause"]
PIN_CLASSES = {"register": "flag register input", "input": "spare input", "output": "spare output"}


def say(text):
    print(f"{NAME}: {text}", flush=True)


def net_statements(statements):
    """{net: (connections, routing text)} of the NETS section."""
    found = {}
    for statement in statements:
        name = statement.split()[1]
        plus = statement.find(" + ")
        connections = tuple(sorted(CONNECTION.findall(statement[:plus] if plus >= 0 else statement)))
        routed = statement.find("+ ROUTED")
        found[name] = (connections, statement[routed:].rstrip(";").strip() if routed >= 0 else "")
    return found


def wire_length(routing, units):
    """Length of the wiring of a net in um, from the path points of every segment."""
    total = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", routing):
        if "RECT" in segment:
            continue
        previous = None
        for x, y, _ in POINT.findall(segment):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total / units


def mask_title(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2 or not re.fullmatch(r"=+", lines[1]):
        raise ValueError(f"{path} has no title")
    return lines[0].strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, help="routed DEF of the functional ECO")
    parser.add_argument("--start-netlist", required=True, help="netlist of the functional ECO's database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the metal-only ECO")
    parser.add_argument("--netlist", required=True, help="netlist of the metal-only ECO's database")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--changed", required=True, help="nets that the stage changed and routed again")
    parser.add_argument("--masks", required=True, help="mask list table (CSV) beside its summary")
    parser.add_argument("--lef", action="append", help="LEF with the cell sizes")
    parser.add_argument("--csv", required=True, help="change table to write")
    parser.add_argument("--rst", required=True, help="summary to write")
    parser.add_argument("--run", help="name of the run, for the summary")
    parser.add_argument("--commit", help="last commit that changed the stage's inputs, named beside the run")
    args = parser.parse_args()

    if (args.run is not None or args.commit is not None) and not (args.run and args.commit):
        say(f"FAILED, the summary's run line needs both a run ({args.run!r}) and a commit ({args.commit!r})")
        return 1
    masks_rst = str(Path(args.masks).with_suffix(".rst"))
    try:
        say(f"reading {args.start_def}")
        start_sections = def_reader.sections(args.start_def)
        say(f"reading {args.def_path}")
        eco_sections = def_reader.sections(args.def_path)
        units = def_reader.units(args.def_path)
        start_cells = def_reader.components(args.start_def, start_sections["COMPONENTS"])
        eco_cells = def_reader.components(args.def_path, eco_sections["COMPONENTS"])
        start_nets = net_statements(start_sections["NETS"])
        eco_nets = net_statements(eco_sections["NETS"])
        say(f"reading {args.start_netlist} and {args.netlist}")
        start = nl.Netlist(args.start_netlist)
        eco = nl.Netlist(args.netlist)
        eco_drivers, eco_loads = nl.connectivity(eco)
        start_drivers, start_loads = nl.connectivity(start)
        patch = read_patch(args.patch)
        changed_nets = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
        with open(args.masks, newline="") as handle:
            masks = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        title = mask_title(masks_rst)
        views = spares.read_lef(args.lef or [str(spares.KIT_LEF / name) for name in spares.DEFAULT_LEFS])
    except (OSError, ValueError, KeyError, StopIteration) as error:
        say(f"FAILED, an input cannot be read: {error}")
        return 1
    if not masks or "class" not in masks[0]:
        say(f"FAILED, {args.masks} holds no mask table")
        return 1
    rows = []
    uncaused = []

    def where(name):
        record = eco_cells.get(name)
        return spares.centre(record, views, units) if record else None

    def distance(first, second):
        one, two = where(first), where(second)
        return abs(one[0] - two[0]) + abs(one[1] - two[1]) if one and two else None

    # Compare every component, fill, tap and decap included
    say(f"comparing {len(start_cells):,} and {len(eco_cells):,} components")
    cell_changes = [(name, "removed") for name in sorted(start_cells.keys() - eco_cells.keys())]
    cell_changes += [(name, "added") for name in sorted(eco_cells.keys() - start_cells.keys())]
    for name in sorted(start_cells.keys() & eco_cells.keys()):
        cell_changes += [(name, kind) for kind in classify(start_cells[name], eco_cells[name])]
    show = lambda record: f"{record[0]} {record[1]} ({record[2]} {record[3]}) {record[4]}" if record else ""
    for name, kind in cell_changes:
        rows.append({"kind": "cell", "name": name, "class": kind, "before": show(start_cells.get(name)),
                     "after": show(eco_cells.get(name)), "distance_um": "", "cause": "NO RECORDED CAUSE"})
        uncaused.append(f"cell {name} {kind}")
    physical = lambda cells: Counter(record[0].split("_")[0].rstrip("x0123456789p") for record in cells.values()
                                     if def_reader.PHYSICAL_ONLY.match(record[0]))
    fill_before, fill_after = physical(start_cells), physical(eco_cells)

    # Compare the special nets, which a signal change must leave alone
    special_changed = start_sections.get("SPECIALNETS", []) != eco_sections.get("SPECIALNETS", [])
    if special_changed:
        uncaused.append("special nets changed")

    # Find every reconnected pin and its patch line
    patch_by_pin = {(instance, pin): (kind, net, lane) for kind, instance, pin, net, lane in patch}
    pin_changes = []
    for name in sorted(start.instances.keys() | eco.instances.keys()):
        if name not in start.instances or name not in eco.instances:
            continue
        before, after = start.instances[name][1], eco.instances[name][1]
        for pin in sorted(before.keys() | after.keys()):
            if before.get(pin) != after.get(pin):
                pin_changes.append((name, pin, before.get(pin), after.get(pin)))
    netlist_only = sorted(start.instances.keys() ^ eco.instances.keys())
    for name in netlist_only:
        uncaused.append(f"instance {name} in one netlist only")
    lane_of_net = defaultdict(set)
    for name, pin, old, new in pin_changes:
        line = patch_by_pin.get((name, pin))
        if line and line[1] == new:
            kind, _, lane = line
            role = "output" if kind == "output" else ("input" if name.startswith("spare_") else "register")
            cause = {"register": f"{lane} flag register takes its upper-clamp flag from the spare",
                     "input": f"{lane} flag gate input from a database net of the flag's cone",
                     "output": f"{lane} flag gate output, the new flag net"}[role]
            change_class = PIN_CLASSES[role]
            for net in (old, new):
                lane_of_net[net].add(lane)
        else:
            change_class, cause = "", "NO RECORDED CAUSE"
            uncaused.append(f"pin {name}/{pin} from {old} to {new}")
        rows.append({"kind": "pin", "name": f"{name}/{pin}", "class": change_class, "before": old or "",
                     "after": new or "", "distance_um": "", "cause": cause})
    unchanged_patch = [(instance, pin, net) for kind, instance, pin, net, lane in patch
                       if start.instances.get(instance, (None, {}))[1].get(pin) == net]

    # List the spares used, with their distances to loads and input drivers
    used = sorted({instance for _, instance, _, _, _ in patch if spares.SPARE.match(instance)})
    spare_rows = []
    for name in used:
        master, pins = eco.instances[name]
        group = spares.SPARE.match(name).group(1)
        parts = []
        for pin, net in sorted(pins.items()):
            if pin in nl.OUTPUT_PINS:
                for load, load_pin in eco_loads.get(net, []):
                    parts.append(f"load {load}/{load_pin} {distance(name, load):.1f}")
            else:
                driver = eco_drivers.get(net, ("", "?"))
                text = f"{driver[0]}/{driver[1]}" if driver[0] else f"port {driver[1]}"
                span = distance(name, driver[0]) if driver[0] else None
                parts.append(f"{pin} from {text} {span:.1f}" if span is not None else f"{pin} from {text}")
        lane = patch_by_pin.get((name, "Y"), (None, None, ""))[2]
        spare_rows.append((name, group, master, lane, parts))
        rows.append({"kind": "spare", "name": name, "class": f"group {group}", "before": "free", "after": master,
                     "distance_um": "; ".join(parts), "cause": f"{lane} flag gate"})

    # Compare the wiring of every net and join it with the changed nets
    changed_set = set(changed_nets)
    net_rows = []
    for name in sorted(start_nets.keys() | eco_nets.keys()):
        before, after = start_nets.get(name), eco_nets.get(name)
        if before == after:
            continue
        length_before = wire_length(before[1], units) if before else 0.0
        length_after = wire_length(after[1], units) if after else 0.0
        gained = sorted(set(after[0] if after else ()) - set(before[0] if before else ()))
        lost = sorted(set(before[0] if before else ()) - set(after[0] if after else ()))
        if name in changed_set:
            driver = eco_drivers.get(name, ("", ""))[0]
            change_class = ("new flag net" if before is None else
                            "tie net" if driver and nl.TIE.match(eco.instances[driver][0]) else "tapped net")
            lanes = ", ".join(sorted(lane_of_net.get(name, {"no lane"})))
            text = "; ".join(part for part in (
                "gains " + ", ".join(f"{instance}/{pin}" for instance, pin in gained) if gained else "",
                "loses " + ", ".join(f"{instance}/{pin}" for instance, pin in lost) if lost else "") if part)
            cause = f"{lanes}: {text or 'routed again'}"
        else:
            change_class, cause = "", "NO RECORDED CAUSE"
            uncaused.append(f"net {name} rerouted")
        net_rows.append((name, change_class, length_before, length_after, cause))
        rows.append({"kind": "net", "name": name, "class": change_class, "before": f"{length_before:.2f}",
                     "after": f"{length_after:.2f}", "distance_um": "", "cause": cause})
    listed_unchanged = sorted(changed_set - {name for name, *_ in net_rows})

    # Find the gates whose outputs lost every load
    dead = []
    for name, (master, pins) in sorted(eco.instances.items()):
        if nl.SEQUENTIAL.match(master) or nl.TIE.match(master) or nl.PHYSICAL.match(master):
            continue
        outputs = nl.output_pins(master, pins)
        if outputs and all(not eco_loads.get(pins[pin]) for pin in outputs) and \
                any(start_loads.get(start.instances.get(name, (None, {}))[1].get(pin)) for pin in outputs):
            dead.append(name)
            rows.append({"kind": "dead gate", "name": name, "class": master, "before": "", "after": "",
                         "distance_um": "", "cause": "output lost every load to the patch"})

    # Read the mask list
    base_changed = [row for row in masks if row["class"] == "base" and row["changed"] == "yes"]
    for row in base_changed:
        uncaused.append(f"base layer {row['layer']}/{row['datatype']} {row['name']} changed")
    metal_changed = [row for row in masks if row["class"] != "base" and row["changed"] == "yes"]

    # Write the table
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    sources = f"{args.start_def}, {args.def_path}, {args.patch} and {args.changed}"
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/metal_eco_report.py from {sources}\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    # Write the summary
    classes = Counter(f"{row['kind']}: {row['class'] or 'no cause'}" for row in rows)
    lines = [f".. Generated by scripts/metal_eco_report.py from {sources}", "",
             "Metal-only ECO changes", "======================", ""]
    if args.run:
        lines += [f"Run {args.run}, commit {args.commit}.", ""]
    lines += [
        f"The metal-only ECO changes {len(pin_changes)} pin connections and reroutes {len(net_rows)} nets of the",
        f"functional ECO's database. Its {len(eco_cells):,} components are compared by name, master, place,",
        "orientation and status with the start database's, fill, tap and decap cells included. "
        + (f"{len(cell_changes)} components differ." if cell_changes else
           "None is added, removed, moved, resized or given another threshold voltage."),
        f"Every change is listed with its cause in the change table (``{args.csv}``).", "",
        "Changes by class", "----------------", "",
        "============================== =======",
        "Class                          Count",
        "============================== =======",
    ]
    for name, count in sorted(classes.items()):
        lines.append(f"{name:<30} {count:>7}")
    lines += ["============================== =======", "",
              "Reconnected pins", "----------------", "",
              "======================================= ==================== ==================== =======",
              "Pin                                     Net before           Net after            Lane",
              "======================================= ==================== ==================== ======="]
    for name, pin, old, new in pin_changes:
        lane = patch_by_pin.get((name, pin), (None, None, "none"))[2]
        lines.append(f"{(name + '/' + pin).replace(chr(92), ''):<39} {old or '':<20} {new or '':<20} {lane}")
    lines += ["======================================= ==================== ==================== =======", ""]
    if unchanged_patch:
        lines += ["The patch also names these pins, which were on its net before and stay there: "
                  + ", ".join(f"``{instance}/{pin}`` on ``{net}``" for instance, pin, net in unchanged_patch) + ".",
                  ""]
    lines += ["Spare cells used", "----------------", "",
              "Distances are Manhattan, from cell centre to cell centre, in um.", ""]
    for name, group, master, lane, parts in spare_rows:
        lines.append(f"- ``{name}`` ({master}, group {group}, {lane}): " + "; ".join(parts).replace("\\", ""))
    lines += ["", "Rerouted nets", "-------------", "",
              f"Wire lengths are taken from the path points of the two DEFs ({len(changed_nets)} nets in the",
              "stage's list of changed nets).", "",
              ".. list-table::", "   :header-rows: 1", ""]
    table = [("Net", "Before (um)", "After (um)", "Class", "Cause")]
    table += [(name, f"{before:.2f}", f"{after:.2f}", change_class or "none", cause)
              for name, change_class, before, after, cause in net_rows]
    for cells in table:
        lines += [("   * - " if column == 0 else "     - ") + text.replace("\\", "")
                  for column, text in enumerate(cells)]
    lines.append("")
    if listed_unchanged:
        lines += ["These listed nets kept their wiring: " + ", ".join(listed_unchanged) + ".", ""]
    lines += ["Dead gates", "----------", ""]
    old_flags = sorted({old for name, pin, old, _ in pin_changes if old and not name.startswith("spare_")})
    fed = all(eco_loads.get(net) and all(load.startswith("spare_") for load, _ in eco_loads[net]) for net in old_flags)
    if dead:
        lines += [f"{len(dead)} gates lost every load: " + ", ".join(dead) + ".", ""]
    else:
        lines += ["No gate lost every load." + (f" The old flag nets ({', '.join(old_flags)}) now feed only the "
                                               "spare gates." if fed and old_flags else ""), ""]
    lines += ["Fill and masks", "--------------", "",
              "The fill, tap and decap cells are kept as they were ("
              + ", ".join(f"{count:,} {kind}" for kind, count in sorted(fill_after.items())) + ")"
              + (", and the special nets are unchanged." if not special_changed else ", but the special nets differ."),
              "", f"The mask list of the two GDS files, titled \"{title}\", names {len(metal_changed)} changed layers: "
              + ", ".join(f"{row['layer']}/{row['datatype']} {row['name']}" for row in metal_changed)
              + (", and no base layer." if not base_changed else
                 f", and {len(base_changed)} base layers, which a metal-only change must leave alone."), ""]
    if uncaused:
        lines += ["Changes without a recorded cause:", ""] + [f"- {text}" for text in uncaused] + [""]
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(lines))

    # Print the summary
    for name, count in sorted(classes.items()):
        say(f"{count:6d} {name}")
    say(f"{len(pin_changes)} pins reconnected, {len(used)} spares used, {len(net_rows)} nets rerouted, "
        f"{len(dead)} dead gates, {len(cell_changes)} components changed")
    say(f"fill kept: {fill_before == fill_after}, special nets unchanged: {not special_changed}, "
        f"mask list: {len(metal_changed)} layers changed, {len(base_changed)} of them base layers")
    say(f"table in {args.csv}, summary in {args.rst}")
    if uncaused:
        for text in uncaused:
            say(f"FAIL {text} with no recorded cause")
        say(f"FAILED, {len(uncaused)} changes have no recorded cause")
        return 1
    say(f"PASS, all {len(pin_changes) + len(net_rows)} pin and net changes have a recorded cause, "
        "no component changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
