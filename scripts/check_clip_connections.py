#!/usr/bin/env python3
"""Connections of the functional ECO's database against the patched netlist."""

import argparse
import re
import sys
from collections import defaultdict

import netlist as nl

NAME = "check-clip-connections"
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SKIPPED_PINS = {"CLK", "clk", "SI", "SE"}
SCAN_PORT = re.compile(r"^scan_(in|out|en)(\[|$)")
CONSTANT_NETS = {"1'b0": ("const", 0), "1'b1": ("const", 1)}


def say(text):
    print(f"{NAME}: {text}", flush=True)


class Side:
    """One netlist with its kinds of instances and memoized cones."""

    def __init__(self, label, path, rename=lambda name: name):
        say(f"reading the {label} netlist {path}")
        self.label = label
        netlist = nl.Netlist(path)
        self.netlist = netlist
        self.instances = {rename(name): cell for name, cell in netlist.instances.items()}
        netlist.instances = self.instances
        self.drivers, self.loads = nl.connectivity(netlist)
        self.outputs = {name: set(nl.output_pins(master, pins)) for name, (master, pins) in self.instances.items()}
        self.kinds = {name: kind_of(name, master) for name, (master, _) in self.instances.items()}
        self.gate_names = {}
        self.fanin_memo = {}
        self.fanout_memo = {}

    def of_kind(self, kind):
        return sorted(name for name, found in self.kinds.items() if found == kind)

    def element(self, name, pin):
        """The start or end point that a cone reaches at this instance pin."""
        kind = self.kinds[name]
        if kind == "register":
            return ("register", register_key(name))
        if kind == "gate":
            return ("gate", self.gate_names.get(name, f"{self.label}:{name}"))
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "tie":
            return ("const", 1 if self.instances[name][0].startswith("TIEHI") else 0)
        if kind == "spare":
            return ("spare", name)
        return ("cell", name, pin)

    def fanin(self, net):
        """Start points behind a net, through combinational cells."""
        memo = self.fanin_memo
        active = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if current in CONSTANT_NETS:
                memo[current] = frozenset([CONSTANT_NETS[current]])
                continue
            driver = self.drivers.get(current)
            if driver is None:
                memo[current] = frozenset([("open",)])
                continue
            name, pin = driver
            if name == "":
                memo[current] = frozenset([("port", pin)])
                continue
            if self.kinds[name] != "logic":
                memo[current] = frozenset([self.element(name, pin)])
                continue
            inputs = [input_net for input_pin, input_net in self.instances[name][1].items()
                      if input_pin not in self.outputs[name]]
            if expanded:
                memo[current] = merged([memo[input_net] for input_net in inputs])
                active.discard(current)
                continue
            active.add(current)
            stack.append((current, True))
            for input_net in inputs:
                if input_net in active:
                    raise ValueError(f"{self.label} netlist: combinational loop through net {input_net}")
                if input_net not in memo:
                    stack.append((input_net, False))
        return memo[net]

    def fanout(self, net):
        """End points ahead of a net, through combinational cells, without scan and clock pins."""
        memo = self.fanout_memo
        active = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            ends = []
            through = []
            for name, pin in self.loads.get(current, []):
                if name == "":
                    if not SCAN_PORT.match(pin):
                        ends.append(("port", pin))
                elif pin in SKIPPED_PINS:
                    continue
                elif self.kinds[name] == "logic":
                    through.extend(self.instances[name][1][output] for output in self.outputs[name])
                else:
                    ends.append(self.element(name, pin))
            if expanded:
                memo[current] = merged([frozenset(ends)] + [memo[output] for output in through])
                active.discard(current)
                continue
            active.add(current)
            stack.append((current, True))
            for output in through:
                if output in active:
                    raise ValueError(f"{self.label} netlist: combinational loop through net {output}")
                if output not in memo:
                    stack.append((output, False))
        return memo[net]

    def clock_root(self, net):
        """The clock gate, port or other cell behind a clock pin, with the number of inversions modulo 2."""
        inverted = 0
        for _ in range(64):
            if net in CONSTANT_NETS:
                return ("const", net, 0)
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net, 0)
            name, pin = driver
            if name == "":
                return ("port", pin, inverted)
            master, pins = self.instances[name]
            if self.kinds[name] == "gate":
                return ("gate", name, inverted)
            if self.kinds[name] == "spare" or not CLOCK_PASS.match(master) or "A" not in pins:
                return ("cell", name, inverted)
            inverted ^= bool(INVERTING.match(master))
            net = pins["A"]
        return ("open", net, 0)


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "macro"
    if nl.TIE.match(master):
        return "tie"
    if nl.PHYSICAL.match(master):
        return "physical"
    if nl.SEQUENTIAL.match(master):
        return "register"
    return "logic"


def register_key(name):
    return SUFFIX.sub("", name)


def clocked_text(key):
    return key if key.startswith("macro ") else f"register {key}"


def merged(sets):
    """Union of cone sets, reusing the largest when it already holds the others."""
    sets = [found for found in sets if found]
    if not sets:
        return frozenset()
    largest = max(sets, key=len)
    if all(found is largest or found <= largest for found in sets):
        return largest
    return frozenset().union(*sets)


def shown(elements):
    """A short text of a set of cone elements."""
    names = []
    for element in sorted(elements, key=str)[:4]:
        kind = element[0]
        if kind in ("register", "gate", "port", "spare"):
            names.append(f"{kind} {element[1]}")
        elif kind == "macro":
            names.append(f"macro pin {element[1]}/{element[2]}")
        elif kind == "const":
            names.append(f"constant {element[1]}")
        elif kind == "open":
            names.append("an undriven net")
        else:
            names.append(f"{kind} {' '.join(str(part) for part in element[1:])}")
    more = len(elements) - len(names)
    return ", ".join(names) + (f" and {more} more" if more > 0 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="flat synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the patched database")
    parser.add_argument("--shown", type=int, default=0, help="differences printed of each kind, 0 for all")
    args = parser.parse_args()

    try:
        database = Side("database", args.database)
    except (OSError, ValueError) as error:
        say(f"FAILED, the database netlist cannot be read: {error}")
        return 1
    units = {name.split("/", 1)[0] for name in database.instances if "/" in name}

    # Give the new netlist's cells the database's names of their units
    def rename(name):
        unit, dot, rest = name.partition(".")
        return f"{unit}/{rest}" if dot and unit in units else name

    try:
        new = Side("new", args.new, rename)
    except (OSError, ValueError) as error:
        say(f"FAILED, the new netlist cannot be read: {error}")
        return 1
    problems = defaultdict(list)

    # Find nets that something loads and nothing drives
    for side in (new, database):
        undriven = sorted(net for net, loads in side.loads.items() if net not in side.drivers and
                          net not in CONSTANT_NETS and any(name for name, _ in loads))
        for net in undriven:
            loads = ", ".join(f"{name}/{pin}" for name, pin in side.loads[net][:3])
            problems["undriven"].append(f"net {net} of the {side.label} netlist has no driver (loads {loads})")

    # Pair registers, macros and ports by name
    registers = {}
    for side in (new, database):
        keyed = defaultdict(list)
        for name in side.of_kind("register"):
            keyed[register_key(name)].append(name)
        for key, names in keyed.items():
            if len(names) > 1:
                problems["naming"].append(f"{side.label} netlist has {len(names)} registers named {key}: {', '.join(names)}")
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
                             for port in names if not SCAN_PORT.match(port)}
    for side, other in (("new", "database"), ("database", "new")):
        for port in sorted(ports[side].keys() - ports[other].keys()):
            problems["missing"].append(f"port {port} of the {side} netlist is not in the {other} netlist")
    for port in sorted(ports["new"].keys() & ports["database"].keys()):
        if ports["new"][port] != ports["database"][port]:
            problems["missing"].append(f"port {port} is an {ports['new'][port]} in the new netlist "
                                       f"and an {ports['database'][port]} in the database")
    compared_ports = sorted(ports["new"].keys() & ports["database"].keys())
    say(f"{len(paired)} registers, {len(compared_ports)} ports and {len(macros)} macros paired by name")

    # Take the new netlist's gates on one enable, scan enable and clock as one gate. Synthesis splits a gate
    # for fan-out and may share the registers out among the copies differently after a change of the RTL.
    clones = defaultdict(list)
    for name in new.of_kind("gate"):
        pins = new.instances[name][1]
        clones[(pins.get("ENA"), pins.get("SE"), new.clock_root(pins.get("CLK", ""))[:2])].append(name)
    for names in clones.values():
        for name in names:
            new.gate_names[name] = min(names)

    # Trace the clock of every register and macro back to its gate or port
    say("tracing the clock of every register and macro")
    roots = {}
    members = {}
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

    # Name each database gate after the new gate whose registers it drives
    new_gate_of = {key: root[1] for key, root in roots["new"].items() if root[0] == "gate"}
    for name in database.of_kind("gate"):
        found = {new_gate_of.get(key) for key in members["database"].get(("gate", name), ())}
        if len(found) == 1 and None not in found:
            database.gate_names[name] = found.pop()

    # Compare the clock roots: same gate family, port and polarity
    for key in paired + [f"macro {name}" for name in macros]:
        new_root, database_root = roots["new"][key], roots["database"][key]
        if new_root[0] != database_root[0]:
            problems["clock"].append(f"{clocked_text(key)} is clocked from {new_root[0]} {new_root[1]} in the new "
                                     f"netlist but from {database_root[0]} {database_root[1]} in the database")
        elif new_root[0] in ("port", "cell") and new_root[1] != database_root[1]:
            problems["clock"].append(f"{clocked_text(key)} is clocked from {new_root[0]} {new_root[1]} in the new "
                                     f"netlist but from {database_root[0]} {database_root[1]} in the database")
        elif new_root[2] != database_root[2]:
            problems["clock"].append(f"{clocked_text(key)} takes an {'inverted' if database_root[2] else 'uninverted'} "
                                     f"clock in the database against {'an inverted' if new_root[2] else 'a true'} one "
                                     "in the new netlist")
    gate_count = 0
    for root, keys in sorted(members["database"].items()):
        if root[0] != "gate":
            continue
        gate_count += 1
        by_new_gate = defaultdict(list)
        for key in sorted(keys):
            if key in roots["new"]:
                by_new_gate[roots["new"][key][:2]].append(key)
        if len(by_new_gate) > 1:
            parts = [f"{len(found)} of {kind} {name} (e.g. {found[0]})" for (kind, name), found in
                     sorted(by_new_gate.items(), key=lambda item: len(item[1]))]
            problems["clock"].append(f"database clock gate {root[1]} drives registers of {len(by_new_gate)} gates "
                                     f"of the new netlist: {'; '.join(parts)}")

    # Compare the cones of every register, gate enable, macro pin and port
    say("comparing the fan-in and fan-out of every register")

    def compare(what, new_set, database_set):
        for side, found in ((database, database_set), (new, new_set)):
            spares = sorted(element[1] for element in found if element[0] == "spare")
            if spares:
                problems["spare"].append(f"{what} reaches spare cells {', '.join(spares[:4])} in the {side.label} netlist")
        if new_set != database_set:
            extra, lacking = database_set - new_set, new_set - database_set
            text = f"{what} differs:"
            if extra:
                text += f" the database adds {shown(extra)}"
            if lacking:
                text += f"{';' if extra else ''} the database lacks {shown(lacking)}"
            problems["cone"].append(text)

    for key in paired:
        new_pins = new.instances[registers["new"][key]][1]
        database_pins = database.instances[registers["database"][key]][1]
        inputs = lambda side, name, pins: sorted(pin for pin in pins if pin not in side.outputs[name] and
                                                 pin not in SKIPPED_PINS)
        new_inputs = inputs(new, registers["new"][key], new_pins)
        database_inputs = inputs(database, registers["database"][key], database_pins)
        if new_inputs != database_inputs:
            problems["cone"].append(f"register {key} has inputs {new_inputs} in the new netlist "
                                    f"and {database_inputs} in the database")
            continue
        for pin in new_inputs:
            compare(f"fan-in of register {key} pin {pin}", new.fanin(new_pins[pin]), database.fanin(database_pins[pin]))
        new_out = merged([new.fanout(new_pins[pin]) for pin in new.outputs[registers["new"][key]]])
        database_out = merged([database.fanout(database_pins[pin])
                               for pin in database.outputs[registers["database"][key]]])
        compare(f"fan-out of register {key}", new_out, database_out)

    say("comparing clock gate enables, macro pins and ports")
    new_gates = set(new.gate_names.values())
    for name in database.of_kind("gate"):
        mapped = database.gate_names.get(name)
        if mapped is None:
            if ("gate", name) in members["database"]:
                continue
            problems["clock"].append(f"database clock gate {name} drives no register or macro")
            continue
        compare(f"enable of clock gate {mapped} (database {name})",
                new.fanin(new.instances[mapped][1].get("ENA", "")),
                database.fanin(database.instances[name][1].get("ENA", "")))
    mapped_gates = set(database.gate_names.values())
    for name in sorted(new_gates - mapped_gates):
        if ("gate", name) in members["new"]:
            problems["clock"].append(f"clock gate {name} of the new netlist is matched by no database gate")

    for name in macros:
        new_pins, database_pins = new.instances[name][1], database.instances[name][1]
        for pin in sorted(set(new_pins) | set(database_pins)):
            if pin in new.outputs[name] or pin in SKIPPED_PINS:
                continue
            if pin not in new_pins or pin not in database_pins:
                problems["cone"].append(f"macro pin {name}/{pin} is connected on one side only")
                continue
            compare(f"fan-in of macro pin {name}/{pin}", new.fanin(new_pins[pin]), database.fanin(database_pins[pin]))

    for port in compared_ports:
        if ports["new"][port] == "output":
            compare(f"fan-in of output port {port}", new.fanin(port), database.fanin(port))
        else:
            compare(f"fan-out of input port {port}", new.fanout(port), database.fanout(port))

    # Print the summary
    say(f"compared {len(paired)} registers, {len(compared_ports)} ports, {len(macros)} macros, "
        f"{gate_count} database clock gates and {len(new_gates)} of the new netlist "
        f"({len(new.gate_names) - len(new_gates)} copies on a shared enable)")
    labels = {"undriven": "undriven nets", "naming": "register name clashes", "missing": "items missing on one side",
              "clock": "clock differences", "spare": "cones reaching spare cells", "cone": "fan-in or fan-out differences"}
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
    say(f"PASS, every register, port and macro pin has the new netlist's connections and clock gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
