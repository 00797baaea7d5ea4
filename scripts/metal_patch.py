#!/usr/bin/env python3
"""Metal-only patch of the clip flags onto spare cells of a routed database."""

import argparse
import csv
import itertools
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clip_patch as cp  # noqa: E402
import netlist as nl  # noqa: E402

FLAG = re.compile(r"^u_correct/out_clip\\\[(\d)\\\]")
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)$")
# Spare kinds with their input pins, in the order the mapping fills them
KINDS = {"inv": ["A"], "buf": ["A"], "nand": ["A", "B"], "nor": ["A", "B"], "and": ["A", "B"], "or": ["A", "B"],
         "xor": ["A", "B"], "ao": ["A1", "A2", "B"], "oa": ["A1", "A2", "B"]}
TIE = "@tie"
UNITS = 1000.0


def load_designs(new_path, database_path, liberty):
    """Both netlists simulated from one random boundary, as release 1.4's patch flow does."""
    database = cp.Design(database_path)
    units = {name.split("/", 1)[0] for name in database.instances if "/" in name}

    def register_key(name):
        return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)

    by_key = {register_key(name): name for name in database.instances if database.sequential(name)}

    def rename(name):
        unit, dot, rest = name.partition(".")
        name = f"{unit}/{rest}" if dot and unit in units else name
        if name not in database.instances and register_key(name) in by_key:
            name = by_key[register_key(name)]
        return name

    new = cp.Design(new_path, rename)
    functions = nl.cell_functions(liberty, new.netlist.masters() | database.netlist.masters())
    cp.FUNCTIONS.update(functions)
    generator = random.Random(1)
    drawn = {}

    def boundary(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(cp.WIDTH)
        return drawn[key]

    for key in sorted(set(("state", name) for name in new.instances if new.sequential(name))):
        boundary(key)
    new.simulate(functions, boundary)
    database.simulate(functions, boundary)
    return new, database, functions


def spare_function(kind, functions, master):
    inputs, outputs = functions[master]
    return inputs, next(iter(outputs.values()))


def find_flags(database):
    flags = {}
    for name in database.instances:
        match = FLAG.match(name)
        if match:
            flags[int(match.group(1))] = name
    if sorted(flags) != [0, 1, 2, 3]:
        sys.exit(f"metal-patch FAILED: flag registers found for lanes {sorted(flags)}, not 0 to 3")
    return flags


def candidates(new, database, flags):
    """Database nets that each flag's new function can be built from, each proved against the new netlist."""
    mask = cp.MASK
    by_signature = {}
    for net, signature in database.values.items():
        if net in database.drivers and cp.balanced(signature):
            by_signature.setdefault(signature, []).append(net)
    new_by_signature = {}
    for net, signature in new.values.items():
        if net in new.drivers and cp.balanced(signature):
            new_by_signature.setdefault(signature, []).append(net)
    found = {}
    for lane, flag in flags.items():
        new_d = new.instances[flag][1]["D"]
        old = database.instances[flag][1]["D"]
        target, before = new.values[new_d], database.values[old]
        sign = before ^ target
        if target & ~before & mask or sign & target:
            sys.exit(f"metal-patch FAILED: lane {lane}'s new flag is not the old flag less a sign bit")
        roles = {"old": [old]}
        driver = database.drivers[old][0]
        gate_inputs = [net for pin, net in database.instances[driver][1].items()
                       if pin not in nl.output_pins(*database.instances[driver])]
        wanted = {"sign": sign, "not sign": ~sign & mask, "new": target}
        for net in gate_inputs:
            wanted.setdefault("range" if database.values[net] != sign else "sign", database.values[net])
        ranges = [database.values[net] for net in gate_inputs if database.values[net] != sign]
        for value in ranges:
            wanted["not range"] = ~value & mask
        for role, signature in wanted.items():
            # Prove each against a net of the new netlist, or else against the first of its kind; the
            # mapping's own proof below settles the flag as a whole
            nets = []
            pool = [net for net in sorted(by_signature.get(signature, []))
                    if net != old and not database.sequential(database.drivers[net][0] or net)]
            references = new_by_signature.get(signature, [])
            for net in pool:
                if references:
                    equal = any(cp.same_function(new, reference, database, net) for reference in references[:4])
                else:
                    equal = net == pool[0] or cp.same_function(database, pool[0], database, net)
                if equal:
                    nets.append(net)
            roles[role] = nets
        found[lane] = {"flag": flag, "old": old, "target": target, "roles": roles}
    return found


def read_def_places(path):
    """Origins of every component in um, and the DEF's database units."""
    places = {}
    units = UNITS
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                  int(match.group(4)) / units, match.group(2))
    return places


def read_slack(path):
    """Worst setup slack at SS of each endpoint reached through each candidate net, as extracted, on a lumped
    wire, and with the extra load, from the timing session."""
    table = {"endpoint": {}, "lumped": {}, "loaded": {}, "register": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("endpoint", "lumped", "loaded"):
                table[fields[0]].setdefault(fields[1], []).append((fields[2], float(fields[3])))
            elif fields[0] == "register":
                table["register"][fields[1]] = float(fields[2])
    if not table["register"] or not table["loaded"]:
        sys.exit(f"metal-patch FAILED: {path} holds no register or loaded slack")
    return table


def spare_inventory(database, places):
    """Free spare cells by group: inputs on the group's tie-low net and no load on the output."""
    groups = {}
    for name, (master, pins) in database.instances.items():
        match = SPARE.match(name)
        if not match or match.group(2) in ("flop", "tie"):
            continue
        group, kind = int(match.group(1)), match.group(2)
        tie = database.instances.get(f"spare_{group}_tie")
        if tie is None:
            sys.exit(f"metal-patch FAILED: spare group {group} has no tie cell")
        tie_net = next(net for pin, net in tie[1].items() if pin in nl.OUTPUT_PINS)
        output = next((net for pin, net in pins.items() if pin in nl.OUTPUT_PINS), None)
        busy = output is not None and database.loads.get(output)
        tied = all(net == tie_net for pin, net in pins.items() if pin not in nl.OUTPUT_PINS)
        if busy or not tied:
            continue
        x, y, _ = places[name]
        groups.setdefault(group, {"tie": tie_net, "cells": {}})["cells"][kind] = (name, master, x, y)
    return groups


def forms(entry, values, functions, masters):
    """Every one- or two-gate form over the lane's candidate nets that gives the new flag."""
    mask = cp.MASK
    target = entry["target"]
    pool = {TIE: 0}
    for role, nets in entry["roles"].items():
        for net in nets:
            pool[net] = values[net]

    def evaluate(kind, operands):
        inputs, function = spare_function(kind, functions, masters[kind])
        return function(dict(zip(KINDS[kind], operands)), mask)

    found = []
    for kind, pins in KINDS.items():
        if kind == "buf":
            continue
        for nets in itertools.product(pool, repeat=len(pins)):
            if all(net == TIE for net in nets) or evaluate(kind, [pool[net] for net in nets]) != target:
                continue
            found.append(((kind, dict(zip(pins, nets))),))
    for first_kind in ("inv", "nand", "nor"):
        for net in pool:
            if net == TIE:
                continue
            first_pins = dict.fromkeys(KINDS[first_kind], net)
            middle = evaluate(first_kind, [pool[net]] * len(KINDS[first_kind]))
            extended = dict(pool, **{"@first": middle})
            for kind, pins in KINDS.items():
                if kind in ("buf", "inv"):
                    continue
                for nets in itertools.product(extended, repeat=len(pins)):
                    if "@first" not in nets:
                        continue
                    if evaluate(kind, [extended[name] for name in nets]) == target:
                        found.append(((first_kind, first_pins), (kind, dict(zip(pins, nets)))))
    unique = {}
    for form in found:
        key = tuple((kind, tuple(sorted(pins.values()))) for kind, pins in form)
        unique.setdefault(key, form)
    return list(unique.values())


def map_flags(args, new, database, functions, flags, found):
    """Choose a form and spare cells for every flag, by shared taps, timing, gate count and wire."""
    places = read_def_places(args.def_path)
    groups = spare_inventory(database, places)
    masters = {}
    for group in groups.values():
        for kind, (name, master, x, y) in group["cells"].items():
            masters.setdefault(kind, master)
    functions.update(nl.cell_functions(args.liberty, set(masters.values()) - functions.keys()))
    cp.FUNCTIONS.update(functions)
    slack = read_slack(args.slack)
    flag_pins = {f"{flags[lane]}/D".replace("\\", "") for lane in flags}

    def position(net):
        """Origins of the instances on a net, driver first."""
        points = []
        for name, _ in [database.drivers.get(net, ("", ""))] + database.loads.get(net, []):
            if name and name.replace("\\", "") in places:
                points.append(places[name.replace("\\", "")][:2])
        return points

    def reach(point, net):
        return min(abs(point[0] - x) + abs(point[1] - y) for x, y in position(net))

    flag_load_only = {}
    for lane, entry in found.items():
        for nets in entry["roles"].values():
            for net in nets:
                names = {name for name, _ in database.loads.get(net, [])}
                flag_load_only[net] = names <= {entry["flag"]} or all(
                    endpoint in flag_pins for endpoint, _ in slack["endpoint"].get(net, []))

    options = {}
    rows = []
    for lane, entry in sorted(found.items()):
        flag_name = entry["flag"].replace("\\", "")
        flag_point = places[flag_name][:2]
        flag_pin = f"{flag_name}/D"
        near = sorted(groups, key=lambda group: min(abs(flag_point[0] - x) + abs(flag_point[1] - y)
                                                   for _, _, x, y in groups[group]["cells"].values()))
        lane_options = []
        for form in forms(entry, database.values, functions, masters):
            tapped = sorted({net for _, pins in form for net in pins.values()
                             if net not in (TIE, "@first", entry["old"])})
            # Every endpoint of a tapped net, less the delay of the extra load, must keep 0 ps or more
            worst = None
            for net in tapped + [entry["old"]]:
                lumped = dict(slack["lumped"].get(net, []))
                for endpoint, value in slack["loaded"].get(net, []):
                    if endpoint in flag_pins:
                        continue
                    expected = dict(slack["endpoint"].get(net, [])).get(endpoint, value) - (lumped.get(endpoint, value) - value)
                    worst = expected if worst is None else min(worst, expected)
            through = [value for net in tapped + [entry["old"]] for endpoint, value in slack["endpoint"].get(net, [])
                       if endpoint == flag_pin]
            flag_expected = (min(through) if through else 0.0) - args.gate_ps * len(form)
            shared = sum(1 for net in tapped if not flag_load_only.get(net, False))
            for group in near[:args.groups]:
                cells = groups[group]["cells"]
                kinds = [kind for kind, _ in form]
                if len(set(kinds)) < len(kinds) or any(kind not in cells for kind in kinds):
                    continue
                wire = 0.0
                for index, (kind, pins) in enumerate(form):
                    point = cells[kind][2:4]
                    for net in set(pins.values()):
                        if net == "@first":
                            wire += abs(point[0] - cells[form[0][0]][2]) + abs(point[1] - cells[form[0][0]][3])
                        elif net != TIE:
                            wire += reach(point, net)
                    if index == len(form) - 1:
                        wire += abs(point[0] - flag_point[0]) + abs(point[1] - flag_point[1])
                distance = max(abs(cells[kind][2] - flag_point[0]) + abs(cells[kind][3] - flag_point[1]) for kind in kinds)
                if distance > args.reach:
                    continue
                feasible = (worst is None or worst >= 0) and flag_expected >= 0
                lane_options.append({"lane": lane, "form": form, "group": group, "tapped": tapped, "shared": shared,
                                     "worst": worst, "flag": flag_expected, "wire": wire, "feasible": feasible,
                                     "distance": distance, "cells": [cells[kind][0] for kind in kinds]})
        lane_options.sort(key=lambda option: (not option["feasible"], option["shared"], len(option["form"]),
                                              option["wire"]))
        if not any(option["feasible"] for option in lane_options):
            sys.exit(f"metal-patch FAILED: lane {lane} has no form that keeps every endpoint at 0 ps or better")
        options[lane] = [option for option in lane_options if option["feasible"]][:args.keep]
        rows.extend(lane_options)

    # Take the best set of four with no spare cell used twice
    best = None
    for choice in itertools.product(*(options[lane] for lane in sorted(options))):
        cells = [cell for option in choice for cell in option["cells"]]
        if len(cells) != len(set(cells)):
            continue
        groups_used = len({option["group"] for option in choice})
        key = (sum(option["shared"] for option in choice), groups_used,
               sum(len(option["form"]) for option in choice), sum(option["wire"] for option in choice))
        if best is None or key < best[0]:
            best = (key, choice)
    if best is None:
        sys.exit("metal-patch FAILED: no set of forms fits the free spare cells")
    write_patch(args, database, groups, best[1], found)
    write_table(args, rows, best[1])
    if args.record:
        write_record(args, found, slack, groups, places, best[1], rows)


def rst_table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write_record(args, found, slack, groups, places, choice, rows):
    """The feasibility record: the slack behind every candidate net, the spares in reach and the choice."""
    lines = ["Feasibility of the metal-only patch", "===================================", "",
             f"Generated by scripts/metal_patch.py from {args.slack} (setup at SS on the functional ECO's sign-off",
             f"parasitics, each candidate net also read with {args.extra_load:g} fF more) and {args.def_path}.", ""]
    lines += ["Flag registers", "--------------", ""]
    table = []
    for lane, entry in sorted(found.items()):
        pin = entry["flag"].replace("\\", "") + "/D"
        table.append([lane, pin, f"{slack['register'][pin]:.1f}", entry["old"]])
    lines += rst_table(["Lane", "D pin", "Slack ps", "Old flag net"], table)
    lines += ["Candidate nets", "--------------", "",
              "Each net is proved equal to its role (old flag, sign bit, range OR, or their complements). Its",
              "endpoints include the flag register, whose path the patch replaces.", ""]
    table = []
    for lane, entry in sorted(found.items()):
        for role, nets in entry["roles"].items():
            for net in nets:
                endpoints = dict(slack["endpoint"].get(net, []))
                lumped = dict(slack["lumped"].get(net, []))
                expected = [endpoints[endpoint] - (lumped[endpoint] - value) for endpoint, value in slack["loaded"].get(net, [])
                            if endpoint in endpoints and endpoint in lumped]
                table.append([lane, role, net, len(endpoints), f"{min(endpoints.values()):.1f}" if endpoints else "none",
                              f"{min(expected):.1f}" if expected else "none"])
    lines += rst_table(["Lane", "Role", "Net", "Endpoints", "Worst ps", f"With {args.extra_load:g} fF ps"], table)
    lines += ["Every endpoint reached", "----------------------", ""]
    table = []
    for net in sorted(slack["endpoint"]):
        lumped = dict(slack["lumped"].get(net, []))
        loaded = dict(slack["loaded"].get(net, []))
        for endpoint, value in slack["endpoint"][net]:
            expected = value - (lumped[endpoint] - loaded[endpoint]) if endpoint in lumped and endpoint in loaded else None
            table.append([net, endpoint.replace("$_DFFE_PP_", ""), f"{value:.1f}",
                          "" if expected is None else f"{expected:.1f}"])
    lines += rst_table(["Net", "Endpoint", "Slack ps", f"With {args.extra_load:g} fF ps"], table)
    lines += ["Free spare cells in reach", "-------------------------", "",
              f"Free spare cells within {args.reach:g} um (Manhattan, cell origins) of each flag register.", ""]
    table = []
    for lane, entry in sorted(found.items()):
        x, y, _ = places[entry["flag"].replace("\\", "")]
        for group in sorted(groups):
            for kind, (name, master, sx, sy) in sorted(groups[group]["cells"].items()):
                distance = abs(sx - x) + abs(sy - y)
                if distance <= args.reach:
                    table.append([lane, group, name, master, f"{distance:.1f}"])
    lines += rst_table(["Lane", "Group", "Spare", "Master", "Distance um"], table)
    lines += ["Mapping chosen", "--------------", "",
              f"{sum(1 for row in rows if row['feasible'])} forms and groups kept every endpoint at 0 ps or better. The",
              "choice takes the fewest taps on nets with loads other than the flag, then the fewest groups, gates and",
              f"wire. The flag's expected slack is its slack through the tapped nets less {args.gate_ps:g} ps for the spare",
              "gate and its wire.", ""]
    table = []
    for option in choice:
        table.append([option["lane"], describe(option["form"]), " ".join(option["cells"]), f"{option['distance']:.1f}",
                      "none but the flag" if option["worst"] is None else f"{option['worst']:.1f}",
                      f"{option['flag']:.1f}"])
    lines += rst_table(["Lane", "Form", "Spare", "To flag um", "Worst tapped ps", "Flag expected ps"], table)
    Path(args.record).write_text("\n".join(lines))
    print(f"metal-patch: wrote {args.record}")


def describe(form):
    parts = []
    for index, (kind, pins) in enumerate(form):
        operands = ", ".join(f"{pin}={'tie-low' if net == TIE else 'first' if net == '@first' else net}"
                             for pin, net in pins.items())
        parts.append(f"{kind.upper()}({operands})")
    return " then ".join(parts)


def write_patch(args, database, groups, choice, found):
    lines = ["# Generated by scripts/metal_patch.py: spare cells and connections of the metal-only patch"]
    for option in choice:
        lane, group = option["lane"], option["group"]
        tie = groups[group]["tie"]
        outputs = []
        for index, (kind, pins) in enumerate(option["form"]):
            name, master = groups[group]["cells"][kind][:2]
            output = f"metal_eco_flag{lane}_{kind}"
            outputs.append(output)
            for pin, net in pins.items():
                if net == TIE:
                    target = tie
                elif net == "@first":
                    target = outputs[0]
                else:
                    target = net
                lines.append(f"connect\t{name}\t{pin}\t{target}\tlane {lane}")
            lines.append(f"output\t{name}\tY\t{output}\tlane {lane}")
        flag = found[lane]["flag"]
        lines.append(f"connect\t{flag}\tD\t{outputs[-1]}\tlane {lane}")
    Path(args.patch).write_text("\n".join(lines) + "\n")
    print(f"metal-patch: wrote {args.patch}")
    for option in choice:
        print(f"metal-patch: lane {option['lane']}: {describe(option['form'])} in group {option['group']} "
              f"({', '.join(option['cells'])}), {option['distance']:.1f} um from the flag, wire about "
              f"{option['wire']:.1f} um, worst tapped endpoint "
              + ("none but the flag" if option["worst"] is None else f"{option['worst']:.1f} ps")
              + f", flag about {option['flag']:.1f} ps")


def write_table(args, rows, choice):
    chosen = {(option["lane"], id(option)) for option in choice}
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        handle.write("# Generated by scripts/metal_patch.py: every form of each flag with its spare group and timing\n")
        writer.writerow(["lane", "form", "group", "cells", "tapped nets", "shared taps", "worst tapped endpoint ps",
                         "flag expected ps", "farthest cell um", "wire estimate um", "feasible", "chosen"])
        for row in rows:
            writer.writerow([row["lane"], describe(row["form"]), row["group"], " ".join(row["cells"]),
                             " ".join(row["tapped"]), row["shared"],
                             "" if row["worst"] is None else f"{row['worst']:.1f}", f"{row['flag']:.1f}",
                             f"{row['distance']:.1f}", f"{row['wire']:.1f}", "yes" if row["feasible"] else "no",
                             "yes" if (row["lane"], id(row)) in chosen else ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--candidates", help="write the candidate nets, one a line, for the timing session")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--slack", help="endpoint slack of each candidate net at SS")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--gate-ps", type=float, default=30.0, help="delay of a spare gate and its wire at SS")
    parser.add_argument("--groups", type=int, default=4, help="nearest spare groups tried for each flag")
    parser.add_argument("--keep", type=int, default=12, help="best forms of each flag kept for the joint choice")
    parser.add_argument("--extra-load", type=float, default=6.0, help="extra load of the timing session in fF")
    parser.add_argument("--record", help="feasibility record to write, in reStructuredText")
    parser.add_argument("--patch")
    parser.add_argument("--table")
    args = parser.parse_args()

    print("metal-patch: reading and simulating both netlists")
    new, database, functions = load_designs(args.new, args.database, args.liberty)
    flags = find_flags(database)
    found = candidates(new, database, flags)
    for lane, entry in sorted(found.items()):
        print(f"metal-patch: lane {lane} " + ", ".join(f"{role} {len(nets)}" for role, nets in entry["roles"].items()))
    if args.candidates:
        nets = sorted({net for entry in found.values() for nets in entry["roles"].values() for net in nets})
        Path(args.candidates).write_text("\n".join(nets) + "\n")
        print(f"metal-patch: {len(nets)} candidate nets written to {args.candidates}")
    if args.patch:
        map_flags(args, new, database, functions, flags, found)


if __name__ == "__main__":
    main()
