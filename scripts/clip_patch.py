#!/usr/bin/env python3
"""Functional patch between a synthesized netlist and a routed database's netlist."""

import argparse
import random
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

import netlist as nl

WIDTH = 2048
MASK = (1 << WIDTH) - 1
# A net is taken from the database for a net of the new netlist only if its signature shows both values often
# enough, since rare and constant signals of different functions can share a signature
LEAST_COUNT = 24
# Inputs drawn like any other, test_mode and scan_en too, so that no net is taken for one that equals it
# only in functional mode (a reset behind the test bypass, say)
QUIET_INPUTS = {}
FUNCTIONS = {}
TRUTH = {}
PROOFS = Counter()
# The SAT prover of the open synthesis suite, for nets of wider support
ABC = shutil.which("yosys-abc") or "yosys-abc"
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")


class Design:
    """A netlist with its connectivity, database names and random-simulation signatures."""

    def __init__(self, path, rename=None):
        self.netlist = nl.Netlist(path)
        self.instances = self.netlist.instances
        if rename:
            self.instances = {rename(name): cell for name, cell in self.instances.items()}
            self.netlist.instances = self.instances
        self.drivers, self.loads = nl.connectivity(self.netlist)
        self.values = {}

    def sequential(self, name):
        return bool(nl.SEQUENTIAL.match(self.instances[name][0]))

    def simulate(self, functions, boundary):
        """Signature of every net, from boundary values keyed by instance state, macro pin or port."""
        values = self.values
        for net, (name, pin) in self.drivers.items():
            if name == "":
                values[net] = boundary(("port", pin))
                continue
            master = self.instances[name][0]
            if nl.TIE.match(master):
                values[net] = MASK if master.startswith("TIEHI") else 0
            elif master.startswith("fakeram"):
                values[net] = boundary(("macro", name, pin))
            elif master.startswith("ICG"):
                values[net] = 0
            elif nl.SEQUENTIAL.match(master):
                state = boundary(("state", name))
                values[net] = state if pin == "Q" else ~state & MASK
        for net in list(self.drivers):
            self.value(net, functions)

    def value(self, net, functions):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.drivers:
                values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.instances[name]
            inputs, outputs = functions[master]
            waiting = [pins[port] for port in inputs if pins.get(port) is not None and pins[port] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[current] = outputs[pin]({port: values.get(pins.get(port), 0) for port in inputs}, MASK)
            stack.pop()
        return values[net]

    def clock_root(self, net):
        """The clock gate or port behind a clock net, through the tree's buffers and inverters."""
        seen = 0
        while net in self.drivers and seen < 64:
            name, pin = self.drivers[net]
            if name == "":
                return ("port", pin)
            master, pins = self.instances[name]
            if master.startswith("ICG"):
                return ("gate", name)
            if not CLOCK_PASS.match(master):
                return ("cell", name)
            net = pins["A"]
            seen += 1
        return ("open", net)


def boundary_key(design, net):
    """The random-simulation key of a net that starts a cone, or None for a gate's output."""
    if net not in design.drivers:
        return ("const", net)
    name, pin = design.drivers[net]
    if name == "":
        return ("port", pin)
    master = design.instances[name][0]
    if nl.TIE.match(master):
        return ("const", master[:5])
    if master.startswith("fakeram"):
        return ("macro", name, pin)
    if nl.SEQUENTIAL.match(master):
        return ("state", name, pin)
    return None


def support(design, net, limit):
    """The boundary keys behind a net, or None once there are more than limit of them."""
    keys, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = boundary_key(design, current)
        if key is not None:
            if key[0] != "const":
                keys.add(key)
                if len(keys) > limit:
                    return None
            continue
        name, _ = design.drivers[current]
        master, pins = design.instances[name]
        stack.extend(pins[port] for port in FUNCTIONS[master][0] if port in pins)
    return keys


def exhaustive(design, net, patterns, mask):
    """Value of a net over every combination of its support, given as {key: pattern}."""
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        key = boundary_key(design, current)
        if key is not None:
            if key[0] == "const":
                values[current] = mask if key[1] in ("TIEHI", "1'b1") else 0
            elif key[0] == "state" and key[2] == "QN":
                values[current] = ~patterns[("state", key[1], "Q")] & mask if ("state", key[1], "Q") in patterns \
                    else patterns[key]
            else:
                values[current] = patterns[key]
            stack.pop()
            continue
        name, pin = design.drivers[current]
        master, pins = design.instances[name]
        inputs, outputs = FUNCTIONS[master]
        waiting = [pins[port] for port in inputs if port in pins and pins[port] not in values]
        if waiting:
            stack.extend(waiting)
            continue
        values[current] = outputs[pin]({port: values.get(pins.get(port), 0) for port in inputs}, mask)
        stack.pop()
    return values[net]


def truth_rows(master, pin):
    """The on-set of a cell's output pin as BLIF rows over its inputs, in the order of the cell's inputs."""
    if (master, pin) not in TRUTH:
        inputs, outputs = FUNCTIONS[master]
        width = 1 << len(inputs)
        patterns = {}
        for index, port in enumerate(inputs):
            block = 1 << index
            patterns[port] = sum(((1 << block) - 1) << start for start in range(block, width, 2 * block))
        value = outputs[pin](patterns, (1 << width) - 1)
        TRUTH[(master, pin)] = [
            "".join("1" if row >> index & 1 else "0" for index in range(len(inputs))) + " 1"
            for row in range(width) if value >> row & 1]
    return TRUTH[(master, pin)]


def cone_blif(design, net, tag, names, lines):
    """BLIF nodes of a net's cone back to its boundary keys; returns the BLIF name of the net."""
    local = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in local:
            stack.pop()
            continue
        key = boundary_key(design, current)
        if key is not None:
            if key[0] == "const":
                local[current] = "one" if key[1] in ("TIEHI", "1'b1") else "zero"
            else:
                base = ("state", key[1]) if key[0] == "state" else key
                names.setdefault(base, f"i{len(names)}")
                local[current] = names[base] + ("_n" if key[0] == "state" and key[2] == "QN" else "")
            stack.pop()
            continue
        name, pin = design.drivers[current]
        master, pins = design.instances[name]
        inputs = FUNCTIONS[master][0]
        waiting = [pins[port] for port in inputs if port in pins and pins[port] not in local]
        if waiting:
            stack.extend(waiting)
            continue
        output = f"{tag}{len(local)}"
        local[current] = output
        operands = [local[pins[port]] if port in pins else "zero" for port in inputs]
        lines.append(".names " + " ".join(operands + [output]))
        lines.extend(truth_rows(master, pin))
        stack.pop()
    return local[net]


def proved_by_sat(first, first_net, second, second_net):
    """Prove two nets equal by a SAT run on their miter; an undecided or failed run is no proof."""
    names, lines = {}, []
    left = cone_blif(first, first_net, "a", names, lines)
    right = cone_blif(second, second_net, "b", names, lines)
    inputs = sorted(names.values(), key=lambda name: int(name[1:]))
    text = [".model miter", ".inputs " + " ".join(inputs), ".outputs differ", ".names zero", ".names one", "1"]
    for name in inputs:
        text += [f".names {name} {name}_n", "0 1"]
    text += lines + [f".names {left} {right} differ", "10 1", "01 1", ".end"]
    with tempfile.TemporaryDirectory() as folder:
        miter = Path(folder) / "miter.blif"
        miter.write_text("\n".join(text) + "\n")
        try:
            result = subprocess.run([ABC, "-c", f"read_blif {miter}; strash; iprove"], capture_output=True,
                                    text=True, timeout=120)
        except subprocess.TimeoutExpired:
            return False
    if result.returncode != 0:
        sys.exit(f"clip-patch FAILED: the SAT run on a miter ended with exit code {result.returncode}")
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, re.M)
    if len(verdicts) != 1:
        sys.exit(f"clip-patch FAILED: the SAT run on a miter printed no verdict: {result.stdout[-300:]}")
    PROOFS[verdicts[0]] += 1
    return verdicts[0] == "UNSATISFIABLE"


def same_function(first, first_net, second, second_net, limit=16):
    """Prove two nets equal over every value of their joint support: exhaustively when it has at most limit
    inputs, otherwise by a SAT run on their miter."""
    keys_first = support(first, first_net, limit)
    keys_second = support(second, second_net, limit) if keys_first is not None else None
    if keys_first is None or keys_second is None:
        return proved_by_sat(first, first_net, second, second_net)
    keys = sorted({(key[0], key[1]) if key[0] == "state" else key for key in keys_first | keys_second})
    if len(keys) > limit:
        return proved_by_sat(first, first_net, second, second_net)
    width = 1 << len(keys)
    mask = (1 << width) - 1
    patterns = {}
    for index, key in enumerate(keys):
        block = 1 << index
        pattern = 0
        for start in range(block, width, 2 * block):
            pattern |= ((1 << block) - 1) << start
        # A register's pattern is its state; its Q and QN pins read it and its complement
        if key[0] == "state":
            patterns[("state", key[1], "Q")] = pattern
            patterns[("state", key[1], "QN")] = ~pattern & mask
        else:
            patterns[key] = pattern
    return exhaustive(first, first_net, patterns, mask) == exhaustive(second, second_net, patterns, mask)


def balanced(signature):
    ones = bin(signature).count("1")
    return LEAST_COUNT <= ones <= WIDTH - LEAST_COUNT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="flat synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", required=True, help="folder of the installed kit's Liberty files")
    parser.add_argument("--patch", required=True, help="patch to write, for the layout step")
    parser.add_argument("--report", required=True, help="table of every compare point that differs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Read both netlists; the database names a kept module's cells with a slash after its instance
    print("clip-patch: reading the netlists")
    database = Design(args.database)
    units = {name.split("/", 1)[0] for name in database.instances if "/" in name}

    # A register keeps its name but for the cell kind that synthesis appends ($_DFF_P_, $_SDFF_PP0_ and so on)
    def register_key(name):
        return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)

    by_key = {register_key(name): name for name in database.instances if database.sequential(name)}

    def rename(name):
        unit, dot, rest = name.partition(".")
        name = f"{unit}/{rest}" if dot and unit in units else name
        if name not in database.instances and register_key(name) in by_key:
            name = by_key[register_key(name)]
        return name

    new = Design(args.new, rename)
    functions = nl.cell_functions(args.liberty, new.netlist.masters() | database.netlist.masters())
    FUNCTIONS.update(functions)

    # Simulate both from the same random boundary: register states by name, macro outputs, ports
    generator = random.Random(args.seed)
    drawn = {}

    def boundary(key):
        if key[0] == "port" and key[1] in QUIET_INPUTS:
            return MASK if QUIET_INPUTS[key[1]] else 0
        if key not in drawn:
            drawn[key] = generator.getrandbits(WIDTH)
        return drawn[key]

    for key in sorted(set((("state", name) for name in new.instances if new.sequential(name)))):
        boundary(key)
    print("clip-patch: simulating", WIDTH, "random cycles on each netlist")
    new.simulate(functions, boundary)
    database.simulate(functions, boundary)

    # Map the new netlist's clock gates to the database's by the registers that they drive
    def gate_registers(design):
        found = defaultdict(set)
        for name, (master, pins) in design.instances.items():
            if design.sequential(name) and "CLK" in pins and not master.startswith("ICG"):
                found[design.clock_root(pins["CLK"])].add(name)
        return found

    new_gates = gate_registers(new)
    database_gates = gate_registers(database)
    database_root = {name: root for root, names in database_gates.items() for name in names}
    gate_map = {}
    for root, names in new_gates.items():
        votes = Counter(database_root[name] for name in names if name in database_root)
        if root[0] == "gate" and votes:
            gate_map[root[1]] = votes.most_common(1)[0][0][1]

    # Compare every register input, clock gate enable, macro input and output port
    rows = []
    changed = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.sequential(name):
            continue
        target = gate_map.get(name, name) if master.startswith("ICG") else name
        for pin, net in sorted(pins.items()):
            if pin in nl.output_pins(master, pins) or pin in ("CLK", "clk", "SE", "SI"):
                continue
            if target not in database.instances:
                changed.append((name, pin, "added"))
                continue
            database_net = database.instances[target][1].get(pin)
            if database_net is None or new.values[net] != database.values[database_net]:
                changed.append((name, pin, "changed"))
    for port in new.netlist.outputs:
        if port.startswith("scan_out"):
            continue
        if new.values.get(port) != database.values.get(port):
            changed.append(("", port, "changed"))
    for name, pin, kind in changed:
        rows.append(f"{kind}\t{name}\t{pin}")
    print(f"clip-patch: {sum(1 for row in changed if row[2] == 'changed')} compare points changed, "
          f"{sum(1 for row in changed if row[2] == 'added')} added")
    if any(name == "" for name, _, _ in changed):
        sys.exit("clip-patch FAILED: an output port changed, which the patch does not rewire")

    # Index the database's nets by signature
    by_signature = {}
    for net, signature in sorted(database.values.items()):
        if balanced(signature) and net in database.drivers:
            by_signature.setdefault(signature, net)

    # Resolve each net of the new netlist to a database net, copying gates where none has its function
    lines = []
    resolved = {}
    proved = [0]
    added_nets = []
    counter = [0]

    def new_net(hint):
        counter[0] += 1
        name = f"clip_eco_net_{counter[0]}"
        added_nets.append(name)
        lines.append(f"net\t{name}\t{hint}")
        return name

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net not in new.drivers:
            sys.exit(f"clip-patch FAILED: net {net} of the new netlist has no driver")
        name, pin = new.drivers[net]
        if name == "":
            result = "@scan_en" if pin == "scan_en" else pin
        elif name in database.instances and new.sequential(name):
            result = database.instances[name][1].get(pin)
            if result is None:
                sys.exit(f"clip-patch FAILED: {name}/{pin} is open in the database")
        elif new.sequential(name):
            result = new_net(f"{name}/{pin}")
        elif nl.TIE.match(new.instances[name][0]):
            result = new_net("tie")
            counter[0] += 1
            lines.append(f"inst\tclip_eco_tie_{counter[0]}\t{new.instances[name][0]}\t"
                         f"{'H' if new.instances[name][0].startswith('TIEHI') else 'L'}={result}")
        elif (balanced(new.values[net]) and new.values[net] in by_signature
              and same_function(new, net, database, by_signature[new.values[net]])):
            result = by_signature[new.values[net]]
            proved[0] += 1
        else:
            master, pins = new.instances[name]
            output = new_net(f"{name}/{pin}")
            resolved[net] = output
            connections = [f"{pin}={output}"]
            for port in functions[master][0]:
                connections.append(f"{port}={resolve(pins[port])}")
            counter[0] += 1
            lines.append(f"inst\tclip_eco_{counter[0]}\t{master}\t{','.join(connections)}")
            return output
        resolved[net] = result
        return result

    def clock_candidates(net):
        root = new.clock_root(net)
        if root[0] == "gate" and root[1] not in gate_map:
            return resolve(net)
        sinks = [name for name, (master, pins) in new.instances.items()
                 if pins.get("CLK") == net and name in database.instances and not master.startswith("ICG")]
        nets = sorted({database.instances[name][1]["CLK"] for name in sinks})
        if not nets:
            sys.exit(f"clip-patch FAILED: no database clock net for new clock net {net}")
        return "@clock:" + "|".join(nets)

    # Added registers and gates first, so that their outputs exist, then every changed input
    reconnected = []
    for name in sorted({name for name, _, kind in changed if kind == "added"}):
        master, pins = new.instances[name]
        if True:
            if master.startswith("ICG"):
                connections = [f"GCLK={resolve(pins['GCLK'])}", f"CLK={clock_candidates(pins['CLK'])}",
                               f"ENA={resolve(pins['ENA'])}", f"SE={resolve(pins['SE'])}"]
                lines.append(f"gate\t{name}\t{master}\t{','.join(connections)}")
            else:
                scan_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
                if scan_master == master:
                    sys.exit(f"clip-patch FAILED: added register {name} is a {master}, which has no scan twin")
                connections = [f"QN={resolve(pins['QN'])}", f"CLK={clock_candidates(pins['CLK'])}",
                               f"D={resolve(pins['D'])}", "SE=@scan_en"]
                lines.append(f"flop\t{name}\t{scan_master}\t{','.join(connections)}")
    for name, pin, kind in changed:
        if kind == "changed":
            target = gate_map.get(name, name)
            new_input = resolve(new.instances[name][1][pin])
            old_input = database.instances[target][1].get(pin)
            lines.append(f"connect\t{target}\t{pin}\t{new_input}")
            reconnected.append((target, pin, old_input, new_input))

    # Remove the gates that the rewired inputs leave without a load
    load_count = {net: len(loads) for net, loads in database.loads.items()}
    for line in lines:
        kind, *fields = line.split("\t")
        if kind not in ("inst", "flop", "gate"):
            continue
        for pair in fields[2].split(","):
            pin, net = pair.split("=", 1)
            if pin not in nl.OUTPUT_PINS and net in database.drivers:
                load_count[net] = load_count.get(net, 0) + 1
    for target, pin, old_input, new_input in reconnected:
        if old_input is not None:
            load_count[old_input] -= 1
        load_count[new_input] = load_count.get(new_input, 0) + 1
    removed = []
    queue = [old for _, _, old, _ in reconnected if old is not None]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net not in database.drivers or net in database.netlist.outputs:
            continue
        name, _ = database.drivers[net]
        if name == "" or name in removed or database.sequential(name):
            continue
        master, pins = database.instances[name]
        if any(load_count.get(pins[out], 0) > 0 for out in nl.output_pins(master, pins)):
            continue
        removed.append(name)
        for port, input_net in pins.items():
            if port not in nl.output_pins(master, pins):
                load_count[input_net] -= 1
                queue.append(input_net)
    for name in sorted(removed):
        lines.append(f"remove\t{name}\t{database.instances[name][0]}")

    Path(args.patch).write_text("# Generated by scripts/clip_patch.py: nets, cells and connections of the functional patch\n"
                                + "\n".join(lines) + "\n")
    Path(args.report).write_text("# Generated by scripts/clip_patch.py: compare points that differ\n"
                                 + "\n".join(rows) + "\n")
    kinds = Counter(line.split("\t", 1)[0] for line in lines)
    print("clip-patch: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"clip-patch: {len(gate_map)} clock gates matched by their registers")
    print(f"clip-patch: {proved[0]} nets taken from the database, each proved equal: exhaustively over a support "
          f"of 16 inputs at most, otherwise by SAT ({PROOFS['UNSATISFIABLE']} proved, {PROOFS['SATISFIABLE']} "
          f"refuted, {PROOFS['UNDECIDED']} undecided and copied)")


if __name__ == "__main__":
    main()
