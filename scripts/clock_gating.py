#!/usr/bin/env python3
"""Flops behind a clock gate in a flat gate-level netlist, by unit."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNIT_ORDER = ["u_rx_fifo", "u_splitter", "u_regs", "u_line_buffers", "u_window", "u_coef_engine", "u_correct",
              "u_out_stage", "u_isp_reset_sync", "u_rx_reset_sync", "u_isp_reset_to_rx", "u_rx_reset_to_isp", "top"]
KEYWORDS = {"wire", "input", "output", "inout", "assign", "supply0", "supply1", "reg", "tri"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


class ParseError(Exception):
    pass


def read_liberty(paths):
    """Kind, pin directions and clock pin of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")

        stack = []
        cell = None
        for line in text.splitlines():
            group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"kind": None, "pins": {}, "clock": None, "function": {}, "gate": False}
                    cells[name] = cell
                elif kind in ("ff", "latch") and len(stack) == 3:
                    cell["kind"] = "flop"
                elif kind in ("pin", "bus") and cell is not None:
                    cell["pins"].setdefault(name, None)

            attribute = None if group else re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and cell is not None and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif key == "direction" and kind in ("pin", "bus") and len(stack) == 3:
                    cell["pins"][name] = value
                elif key == "function" and kind == "pin" and len(stack) == 3:
                    cell["function"][name] = value
                elif key in ("clocked_on", "enable") and kind in ("ff", "latch") and len(stack) == 3:
                    cell["clock"] = value.strip("()!")
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell["clock"] = name

            for _ in range(line.count("}")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None

    # Sort every cell into flop, clock gate, buffer, inverter or other logic
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["gate"]:
            cell["kind"] = "gate"
        elif cell["kind"] == "flop":
            pass
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell["function"].get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                cell["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                cell["kind"] = "inverter"
        if cell["kind"] is None:
            cell["kind"] = "logic"
        if cell["kind"] in ("buffer", "inverter"):
            cell["clock"] = inputs[0]
        if cell["kind"] in ("flop", "gate") and cell["clock"] not in cell["pins"]:
            raise ParseError(f"{name}: clock pin {cell['clock']} not found among its pins")
    return cells


def net_name(token):
    """Netlist name with a redundant escape removed, so that \\a and a are one net."""
    if token.startswith("\\") and PLAIN_NAME.match(token[1:]):
        return token[1:]
    return token


def read_netlist(path):
    """Input ports and instances of the one module of a flat netlist."""
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    if "module" not in tokens:
        raise ParseError("no module found")
    if tokens.count("module") > 1:
        raise ParseError("more than one module, the netlist is not flat")

    inputs = set()
    instances = []
    position = tokens.index("module") + 1
    position = tokens.index(";", position) + 1

    # Split the body into statements
    while position < len(tokens) and tokens[position] != "endmodule":
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if not statement:
            continue
        head = statement[0]

        # Record input ports, bit by bit
        if head == "input":
            words = statement[1:]
            low = high = None
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                if low is None:
                    inputs.add(net_name(word))
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        inputs.add(f"{net_name(word)}[{bit}]")
            continue
        if head in KEYWORDS:
            if head == "assign":
                raise ParseError(f"assign statement not handled: {' '.join(statement)}")
            continue

        # Read an instance: master, name, then named connections
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise ParseError(f"statement not understood: {' '.join(statement[:12])}")
        master, name = statement[0], statement[1].lstrip("\\")
        connections = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise ParseError(f"{name}: connection not understood near {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            depth = 0
            start = index + 3
            index = start
            while body[index] != ")" or depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            connections[pin] = connection_nets(body[start:index], name, pin)
            index += 1
        instances.append((master, name, connections))
    return inputs, instances


def connection_nets(words, instance, pin):
    """Net names of one pin connection: a net, a bit of a bus, a constant or a concatenation."""
    if words and words[0] == "{":
        if words[-1] != "}":
            raise ParseError(f"{instance}.{pin}: unclosed concatenation")
        words = words[1:-1]
    nets = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == ",":
            index += 1
            continue
        if re.match(r"^\d+'", word):
            nets.append(None)
            index += 1
            continue
        if word in ("[", "]", "{", "}", "(", ")", "."):
            raise ParseError(f"{instance}.{pin}: connection not understood near {' '.join(words[index:index + 4])}")
        name = net_name(word)
        if words[index + 1:index + 2] == ["["]:
            if index + 3 >= len(words) or words[index + 3] != "]":
                raise ParseError(f"{instance}.{pin}: part select not handled")
            name = f"{name}[{words[index + 2]}]"
            index += 3
        nets.append(name)
        index += 1
    return nets


def unit_of(instance):
    """Top-level instance that holds an instance, or top for the top's own cells."""
    match = re.match(r"^(u_\w+)[/.]", instance)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog (final.v)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the netlist")
    parser.add_argument("--clock-ports", nargs="+", default=["isp_clk", "rx_clk"], help="clock input ports")
    parser.add_argument("--list-ungated", action="store_true", help="list the ungated registers of each unit")
    parser.add_argument("--apart", nargs="*", default=[], help="name patterns of flops counted apart, such as spares")
    parser.add_argument("--limit", type=float, required=True, help="least share of flops behind a gate, in percent")
    args = parser.parse_args()

    def fail(message):
        print(f"FAIL: {message}")
        print("clock_gating: FAILED")
        return 1

    # Read the cell kinds and the netlist
    try:
        cells = read_liberty(args.liberty)
        print(f"clock_gating: {len(cells)} cells read from {len(args.liberty)} Liberty files")
        inputs, instances = read_netlist(args.netlist)
    except (ParseError, OSError, ValueError, IndexError) as error:
        return fail(f"{args.netlist}: {error}")
    print(f"clock_gating: {args.netlist}: {len(instances):,} instances, {len(inputs)} input bits")
    if not instances:
        return fail(f"{args.netlist} holds no instances")
    unknown = sorted({master for master, _name, _pins in instances if master not in cells})
    if unknown:
        return fail(f"{len(unknown)} masters have no Liberty cell: {', '.join(unknown[:8])}")
    for port in args.clock_ports:
        if port not in inputs:
            return fail(f"clock port {port} is not an input of {args.netlist}")

    # Find the driver of every net
    drivers = {}
    for master, name, connections in instances:
        for pin, nets in connections.items():
            direction = cells[master]["pins"].get(pin)
            if direction is None:
                return fail(f"{name}: {master} has no pin {pin}")
            if direction != "output":
                continue
            for net in nets:
                if net is None:
                    continue
                if net in drivers or net in inputs:
                    return fail(f"net {net} has more than one driver ({name}.{pin})")
                drivers[net] = (master, name, pin)
    by_name = {name: (master, connections) for master, name, connections in instances}

    # Trace a clock net back through buffers, inverters and gates to a port
    traced = {}

    def trace(net, start):
        path = []
        while net not in traced:
            if net in inputs:
                if net not in args.clock_ports:
                    raise ParseError(f"{start}: clock traced to input {net}, which is not a clock port")
                traced[net] = (net, False)
                break
            if net not in drivers:
                raise ParseError(f"{start}: clock net {net} has no driver")
            master, name, _pin = drivers[net]
            kind = cells[master]["kind"]
            if kind not in ("buffer", "inverter", "gate"):
                raise ParseError(f"{start}: clock passes through {name} ({master}), a {kind} cell")
            if len(path) > 1000:
                raise ParseError(f"{start}: clock path loops at {name}")
            path.append((net, kind == "gate"))
            clock_nets = by_name[name][1].get(cells[master]["clock"], [])
            if len(clock_nets) != 1 or clock_nets[0] is None:
                raise ParseError(f"{start}: {name} has no net on its clock input")
            net = clock_nets[0]

        # Remember each net of the path, with whether a gate lies between it and the port
        port, behind_gate = traced[net]
        for step_net, driven_by_gate in reversed(path):
            behind_gate = behind_gate or driven_by_gate
            traced[step_net] = (port, behind_gate)
        return port, behind_gate

    # Count every flop by unit, port and gate
    counts = defaultdict(Counter)
    ungated_registers = defaultdict(Counter)
    apart = Counter()
    errors = []
    for master, name, connections in instances:
        if cells[master]["kind"] != "flop":
            continue
        clock_nets = connections.get(cells[master]["clock"], [])
        try:
            if len(clock_nets) != 1 or clock_nets[0] is None:
                raise ParseError(f"{name}: no net on clock pin {cells[master]['clock']}")
            port, gated = trace(clock_nets[0], name)
        except ParseError as error:
            errors.append(str(error))
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.apart):
            apart["flops"] += 1
            apart["gated" if gated else "ungated"] += 1
            continue
        unit = unit_of(name)
        counts[unit]["flops"] += 1
        counts[unit]["gated" if gated else "ungated"] += 1
        counts[unit][port] += 1
        if not gated:
            register = re.sub(r"\$_\w+$", "", name[len(unit) + 1:] if unit != "top" else name)
            ungated_registers[unit][re.sub(r"\[\d+\]", "", register)] += 1
    if errors:
        for error in errors[:20]:
            print(f"FAIL: {error}")
        return fail(f"flops not traced to a clock port: {len(errors)}")
    total = sum(count["flops"] for count in counts.values())
    if total == 0:
        return fail(f"{args.netlist} holds no flops")

    # Print the table
    units = [unit for unit in UNIT_ORDER if unit in counts] + sorted(set(counts) - set(UNIT_ORDER))
    print()
    print(f"{'Unit':<20} {'Clock':<15} {'Flops':>7} {'Gated':>7} {'Ungated':>8} {'Gated %':>8}")
    for unit in units:
        count = counts[unit]
        clocks = "+".join(port for port in args.clock_ports if count[port])
        print(f"{unit:<20} {clocks:<15} {count['flops']:7,d} {count['gated']:7,d} {count['ungated']:8,d} "
              f"{100.0 * count['gated'] / count['flops']:8.1f}")
    gated = sum(count["gated"] for count in counts.values())
    print(f"{'total':<20} {'':<15} {total:7,d} {gated:7,d} {total - gated:8,d} {100.0 * gated / total:8.1f}")
    gates = sum(1 for master, _name, _pins in instances if cells[master]["kind"] == "gate")
    print(f"\nclock gates: {gates:,}")
    if args.apart:
        print(f"counted apart ({' '.join(args.apart)}): {apart['flops']:,} flops, {apart['gated']:,} behind a gate")

    if args.list_ungated:
        print("\nUngated registers (bits)")
        for unit in units:
            for register, bits in sorted(ungated_registers[unit].items()):
                print(f"  {unit:<20} {register:<36} {bits:5d}")

    # Judge the share against the limit on the exact counts, not the rounded figure
    share = 100.0 * gated / total
    passed = gated * 100 >= args.limit * total
    if not passed:
        print(f"\nFAIL: {share:.1f}% of the flops behind a clock gate, below the limit of {args.limit:g}%")
    print(f"\nclock_gating: {'passed' if passed else 'FAILED'}, {gated:,} of {total:,} flops behind a clock gate "
          f"({share:.1f}%, limit {args.limit:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
