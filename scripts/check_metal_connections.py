#!/usr/bin/env python3
"""Connections of the metal-only ECO's database against its synthesized netlist."""

import argparse
import re
import sys
from collections import defaultdict

import check_clip_connections as cones
import clip_patch as proof
import netlist as nl

NAME = "check-metal-connections"
cones.NAME = NAME
SPARE = re.compile(r"^spare_(\d+)_\w+$")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_patch(path):
    """Patch lines as (kind, instance, pin, net, lane); any other line is an error."""
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("connect", "output") or not fields[4].startswith("lane "):
                raise ValueError(f"{path} line {number}: unparsed: {line.strip()[:100]}")
            lines.append(tuple(fields))
    if not lines:
        raise ValueError(f"{path} holds no patch line")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="flat synthesized netlist of the level")
    parser.add_argument("--database", required=True, help="netlist written from the metal-only ECO's database")
    parser.add_argument("--patch", required=True, help="the metal-only patch")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--shown", type=int, default=20, help="differences printed of each kind, 0 for all")
    args = parser.parse_args()

    # Read the patch and both netlists
    try:
        patch = read_patch(args.patch)
        say(f"{len(patch)} patch lines in {args.patch}")
        database = cones.Side("database", args.database)
    except (OSError, ValueError) as error:
        say(f"FAILED, an input cannot be read: {error}")
        return 1
    units = {name.split("/", 1)[0] for name in database.instances if "/" in name}
    register_names = {cones.register_key(name): name for name in database.of_kind("register")}

    def rename(name):
        unit, dot, rest = name.partition(".")
        return f"{unit}/{rest}" if dot and unit in units else name

    try:
        new = cones.Side("new", args.new, rename)
    except (OSError, ValueError) as error:
        say(f"FAILED, the new netlist cannot be read: {error}")
        return 1
    problems = defaultdict(list)

    # Take the spares that the patch names as logic, and their group's tie as a constant
    used = {instance for _, instance, _, _, _ in patch if SPARE.match(instance)}
    tie_nets = {}
    for name in database.of_kind("spare"):
        master, pins = database.instances[name]
        if nl.TIE.match(master):
            tie_nets[next(iter(pins.values()), None)] = name
    for name in used:
        if name not in database.instances:
            problems["patch"].append(f"spare {name} of the patch is not in the database")
            continue
        database.kinds[name] = "logic"
    for _, instance, _, net, _ in patch:
        if net in tie_nets:
            database.kinds[tie_nets[net]] = "tie"
    say(f"{len(used)} spares of the patch taken as logic: {', '.join(sorted(used))}")

    # Check that the database holds every connection of the patch
    for kind, instance, pin, net, lane in patch:
        found = database.instances.get(instance, (None, {}))[1].get(pin)
        if found != net:
            problems["patch"].append(f"{instance} pin {pin} is on {found or 'no net'} in the database, "
                                     f"the patch puts it on {net} ({lane})")
    touched = {(cones.register_key(instance), pin) for kind, instance, pin, _, _ in patch
               if kind == "connect" and database.kinds.get(instance) == "register"}

    # Find nets that something loads and nothing drives
    for side in (new, database):
        for net in sorted(net for net, loads in side.loads.items() if net not in side.drivers and
                          net not in cones.CONSTANT_NETS and any(name for name, _ in loads)):
            loads = ", ".join(f"{name}/{pin}" for name, pin in side.loads[net][:3])
            problems["undriven"].append(f"net {net} of the {side.label} netlist has no driver (loads {loads})")

    # Pair registers, macros and ports by name
    registers = {}
    for side in (new, database):
        keyed = defaultdict(list)
        for name in side.of_kind("register"):
            keyed[cones.register_key(name)].append(name)
        for key, names in keyed.items():
            if len(names) > 1:
                problems["naming"].append(f"{side.label} netlist has {len(names)} registers named {key}")
        registers[side.label] = {key: names[0] for key, names in keyed.items()}
    for side, other in (("new", "database"), ("database", "new")):
        for key in sorted(registers[side].keys() - registers[other].keys()):
            problems["missing"].append(f"register {key} of the {side} netlist is not in the {other} netlist")
    paired = sorted(registers["new"].keys() & registers["database"].keys())
    macros = sorted(set(new.of_kind("macro")) & set(database.of_kind("macro")))
    for side, other in ((new, database), (database, new)):
        for name in sorted(set(side.of_kind("macro")) - set(other.of_kind("macro"))):
            problems["missing"].append(f"macro {name} of the {side.label} netlist is not in the {other.label} netlist")
    ports = {}
    for side in (new, database):
        ports[side.label] = {port: direction for direction, names in (("input", side.netlist.inputs),
                                                                       ("output", side.netlist.outputs))
                             for port in names if not cones.SCAN_PORT.match(port)}
    for side, other in (("new", "database"), ("database", "new")):
        for port in sorted(ports[side].keys() - ports[other].keys()):
            problems["missing"].append(f"port {port} of the {side} netlist is not in the {other} netlist")
    compared_ports = sorted(port for port in ports["new"].keys() & ports["database"].keys()
                            if ports["new"][port] == ports["database"][port])
    say(f"{len(paired)} registers, {len(compared_ports)} ports and {len(macros)} macros paired by name")

    # Merge the new netlist's gate copies on one enable, scan enable and clock
    clones = defaultdict(list)
    for name in new.of_kind("gate"):
        pins = new.instances[name][1]
        clones[(pins.get("ENA"), pins.get("SE"), new.clock_root(pins.get("CLK", ""))[:2])].append(name)
    for names in clones.values():
        for name in names:
            new.gate_names[name] = min(names)

    # Trace every clock back to its gate or port
    say("tracing the clock of every register and macro")
    roots, members = {}, {}
    for side in (new, database):
        roots[side.label] = {}
        members[side.label] = defaultdict(set)
        clocked = dict(registers[side.label])
        clocked.update({f"macro {name}": name for name in side.of_kind("macro")})
        for key, name in clocked.items():
            pins = side.instances[name][1]
            clock = pins.get("CLK", pins.get("clk"))
            root = side.clock_root(clock) if clock else ("open", "", 0)
            if side is new and root[0] == "gate":
                root = ("gate", new.gate_names[root[1]], root[2])
            roots[side.label][key] = root
            members[side.label][root[:2]].add(key)
    new_gate_of = {key: root[1] for key, root in roots["new"].items() if root[0] == "gate"}
    for name in database.of_kind("gate"):
        found = {new_gate_of.get(key) for key in members["database"].get(("gate", name), ())}
        if len(found) == 1 and None not in found:
            database.gate_names[name] = found.pop()
    for key in paired + [f"macro {name}" for name in macros]:
        new_root, database_root = roots["new"][key], roots["database"][key]
        same_source = new_root[0] == database_root[0] and (new_root[0] not in ("port", "cell")
                                                            or new_root[1] == database_root[1])
        if not same_source or new_root[2] != database_root[2]:
            problems["clock"].append(f"{cones.clocked_text(key)} is clocked from {new_root[0]} {new_root[1]} "
                                     f"(inverted {new_root[2]}) in the new netlist but from {database_root[0]} "
                                     f"{database_root[1]} (inverted {database_root[2]}) in the database")
    for root, keys in sorted(members["database"].items()):
        if root[0] != "gate":
            continue
        families = {roots["new"][key][:2] for key in keys if key in roots["new"]}
        if len(families) > 1:
            problems["clock"].append(f"database clock gate {root[1]} drives registers of {len(families)} gates "
                                     "of the new netlist")

    # Compare the cones of every compare point; a point whose cone differs waits for a proof
    say("comparing the fan-in and fan-out of every register")
    points = {}
    fanouts = []

    def compare_cones(what, new_set, database_set):
        for side, found in ((database, database_set), (new, new_set)):
            spares = sorted(element[1] for element in found if element[0] == "spare")
            if spares:
                problems["spare"].append(f"{what} reaches spare cells {', '.join(spares[:4])} in the {side.label} "
                                         "netlist, which the patch does not name")
        return new_set != database_set

    for key in paired:
        new_name, database_name = registers["new"][key], registers["database"][key]
        new_pins, database_pins = new.instances[new_name][1], database.instances[database_name][1]
        new_inputs = sorted(pin for pin in new_pins if pin not in new.outputs[new_name] and pin not in cones.SKIPPED_PINS)
        database_inputs = sorted(pin for pin in database_pins if pin not in database.outputs[database_name]
                                 and pin not in cones.SKIPPED_PINS)
        if new_inputs != database_inputs:
            problems["cone"].append(f"register {key} has inputs {new_inputs} in the new netlist "
                                    f"and {database_inputs} in the database")
            continue
        for pin in new_inputs:
            differs = compare_cones(f"fan-in of register {key} pin {pin}", new.fanin(new_pins[pin]),
                                    database.fanin(database_pins[pin]))
            if differs or (key, pin) in touched:
                points[("register", key, pin)] = (f"register {key} pin {pin}", new_pins[pin], database_pins[pin])
        new_out = cones.merged([new.fanout(new_pins[pin]) for pin in new.outputs[new_name]])
        database_out = cones.merged([database.fanout(database_pins[pin]) for pin in database.outputs[database_name]])
        if compare_cones(f"fan-out of register {key}", new_out, database_out):
            fanouts.append((f"fan-out of register {key}", new_out, database_out))

    say("comparing clock gate enables, macro pins and ports")
    for name in database.of_kind("gate"):
        mapped = database.gate_names.get(name)
        if mapped is None:
            if ("gate", name) not in members["database"]:
                problems["clock"].append(f"database clock gate {name} drives no register or macro")
            continue
        new_net = new.instances[mapped][1].get("ENA", "")
        database_net = database.instances[name][1].get("ENA", "")
        if compare_cones(f"enable of clock gate {mapped} (database {name})", new.fanin(new_net),
                         database.fanin(database_net)):
            points[("gate", mapped, name)] = (f"enable of clock gate {mapped} (database {name})", new_net, database_net)
    for name in sorted(set(new.gate_names.values()) - set(database.gate_names.values())):
        if ("gate", name) in members["new"]:
            problems["clock"].append(f"clock gate {name} of the new netlist is matched by no database gate")
    for name in macros:
        new_pins, database_pins = new.instances[name][1], database.instances[name][1]
        for pin in sorted(set(new_pins) | set(database_pins)):
            if pin in new.outputs[name] or pin in cones.SKIPPED_PINS:
                continue
            if pin not in new_pins or pin not in database_pins:
                problems["cone"].append(f"macro pin {name}/{pin} is connected on one side only")
            elif compare_cones(f"fan-in of macro pin {name}/{pin}", new.fanin(new_pins[pin]),
                               database.fanin(database_pins[pin])):
                points[("macro", name, pin)] = (f"macro pin {name}/{pin}", new_pins[pin], database_pins[pin])
    for port in compared_ports:
        if ports["new"][port] == "output":
            if compare_cones(f"fan-in of output port {port}", new.fanin(port), database.fanin(port)):
                points[("port", port)] = (f"output port {port}", port, port)
        elif compare_cones(f"fan-out of input port {port}", new.fanout(port), database.fanout(port)):
            fanouts.append((f"fan-out of input port {port}", new.fanout(port), database.fanout(port)))

    # Prove each waiting point equal in function: exhaustively over 16 inputs at most, otherwise by SAT
    say(f"proving {len(points)} compare points ({len(touched)} that the patch rewires, the rest with cones "
        "that differ in structure)")
    new_design = proof.Design(args.new, lambda name: register_names.get(cones.register_key(rename(name)), rename(name)))
    database_design = proof.Design(args.database)
    try:
        proof.FUNCTIONS.update(nl.cell_functions(args.liberty, new_design.netlist.masters() |
                                                 database_design.netlist.masters()))
    except ValueError as error:
        say(f"FAILED, cell functions cannot be read: {error}")
        return 1
    proved = set()
    for point, (what, new_net, database_net) in sorted(points.items()):
        if proof.same_function(new_design, new_net, database_design, database_net):
            proved.add(point)
        else:
            problems["function"].append(f"{what} differs in function from the new netlist "
                                        f"(database net {database_net}, new net {new_net})")
    say(f"{len(proved)} of {len(points)} compare points proved equal ({proof.PROOFS['UNSATISFIABLE']} by SAT, "
        f"{proof.PROOFS['SATISFIABLE']} refuted, {proof.PROOFS['UNDECIDED']} undecided)")

    # Accept a fan-out that differs only at end points proved equal
    proved_ends = set()
    for point in proved:
        if point[0] == "register":
            proved_ends.add(("register", point[1]))
        elif point[0] == "gate":
            proved_ends.add(("gate", point[1]))
        elif point[0] == "macro":
            proved_ends.add(point)
        else:
            proved_ends.add(("port", point[1]))
    failed_ends = {("register", point[1]) for point in points if point[0] == "register" and point not in proved}
    proved_ends -= failed_ends
    structural = 0
    for what, new_set, database_set in fanouts:
        unexplained = (new_set ^ database_set) - proved_ends
        if unexplained:
            extra, lacking = database_set - new_set, new_set - database_set
            text = f"{what} differs at end points not proved equal: {cones.shown(unexplained)}"
            if extra:
                text += f" (the database adds {cones.shown(extra)})"
            if lacking:
                text += f" (the database lacks {cones.shown(lacking)})"
            problems["cone"].append(text)
        else:
            structural += 1
    say(f"{structural} fan-outs differ only at end points proved equal")

    # Print the summary
    labels = {"patch": "patch connections missing", "undriven": "undriven nets", "naming": "register name clashes",
              "missing": "items missing on one side", "clock": "clock differences",
              "spare": "cones reaching spares outside the patch", "function": "compare points of another function",
              "cone": "fan-in or fan-out differences"}
    total = 0
    for kind, label in labels.items():
        found = problems.get(kind, [])
        total += len(found)
        say(f"{len(found):6d} {label}")
        shown_count = args.shown or len(found)
        for text in found[:shown_count]:
            say(f"FAIL {text}")
        if len(found) > shown_count:
            say(f"... and {len(found) - shown_count} more {label}")
    if total:
        summary = ", ".join(f"{len(problems[kind])} {label}" for kind, label in labels.items() if problems.get(kind))
        say(f"FAILED, {total} connection differences between the database and the new netlist ({summary})")
        return 1
    say(f"PASS, every register, port and macro pin has the new netlist's clock gate and function, "
        f"{len(points)} of them proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
