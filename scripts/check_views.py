#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# Liberty

def liberty_tree(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(?P<open>([\w.]+)\s*\(([^)]*)\)\s*\{)|(?P<close>\})|'
                       r'(?P<attr>([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)|(?P<call>([\w.]+)\s*\(((?:"[^"]*"|[^)])*)\)\s*;))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"Liberty: cannot parse near line {line}: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group("open"):
            group = (match.group(2), match.group(3).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise CheckError("Liberty: unbalanced braces")
        elif match.group("attr"):
            stack[-1][2][match.group(6)] = match.group(7).strip('"')
        else:
            stack[-1][2].setdefault(match.group(9), []).append(match.group(10))
    if len(stack) != 1:
        raise CheckError("Liberty: unclosed group at the end of the file")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_liberty(path):
    """Pins with their direction and timing groups, and the table templates."""
    root = liberty_tree(Path(path).read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library")
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = [numbers(group[2][key][0]) for key in ("index_1", "index_2") if key in group[2]]
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell")
    members = []
    for group in cells[0][3]:
        if group[0] == "pin":
            members.append((group, {}))
        elif group[0] == "bus":
            members += [(pin, group[2]) for pin in group[3] if pin[0] == "pin"]
    pins = {}
    for pin, bus in members:
        arcs = []
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            tables = {}
            for table in timing[3]:
                index = [numbers(table[2][key][0]) for key in ("index_1", "index_2") if key in table[2]]
                tables[table[0]] = (index or templates.get(table[1], []), numbers(",".join(table[2].get("values", []))))
            arcs.append({"clock": timing[2].get("related_pin"), "type": timing[2].get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing[2], "tables": tables})
        pins[pin[1]] = {"direction": pin[2].get("direction", bus.get("direction")), "clock": pin[2].get("clock") == "true", "arcs": arcs}
    return pins


def table_value(table, first=0.0, second=0.0):
    """Interpolate a one- or two-index table."""
    index, values = table
    if len(index) == 1:
        return interpolate(index[0], values, first)
    rows = [values[row * len(index[1]):(row + 1) * len(index[1])] for row in range(len(index[0]))]
    column = [interpolate(index[1], row, second) for row in rows]
    return interpolate(index[0], column, first)


def interpolate(axis, values, at):
    if len(axis) != len(values):
        raise CheckError("Liberty: a table's values do not match its index")
    if len(axis) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(axis, at) - 1, 0), len(axis) - 2)
    x0, x1 = axis[place], axis[place + 1]
    return values[place] + (values[place + 1] - values[place]) * (at - x0) / (x1 - x0)


# Constraints

def read_sdc(path, ports):
    """Clocks, constant ports, loads and port delays of a written hand-off file."""
    clocks = {}
    constants = set()
    loads = {}
    delays = []
    bounded = set()
    derates = {"early": 1.0, "late": 1.0}
    corner = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        header = re.search(r"layout at (\w+)", line)
        if header:
            corner = header.group(1)
        if not line or line.startswith("#"):
            continue
        words = line.split()
        command = words[0]
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            clocks[name] = {"period": float(words[words.index("-period") + 1]),
                            "ports": select(line, ports), "setup": 0.0, "hold": 0.0}
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in words else "hold"
            for name in re.search(r"get_clocks \{([^}]*)\}", line).group(1).split():
                clocks[name][side] = float(words[2])
        elif command == "set_case_analysis":
            constants |= select(line, ports)
        elif command == "set_load":
            for port in select(line, ports):
                loads[port] = float(words[1])
        elif command in ("set_input_delay", "set_output_delay"):
            if "-reference_pin" in words:
                raise CheckError(f"{path}:{number}: a port budget still has a reference pin")
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            values = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if len(values) != 1:
                raise CheckError(f"{path}:{number}: no single number for the budget")
            for port in select(line, ports):
                delays.append({"kind": "input" if command == "set_input_delay" else "output", "port": port,
                               "clock": words[words.index("-clock") + 1], "side": side, "value": float(values[0])})
        elif command == "set_timing_derate" and "-cell_delay" in words and "[" not in line:
            side = "early" if "-early" in words else "late"
            derates[side] = float(words[words.index(f"-{side}") + 1])
        elif command == "set_max_delay" and re.search(r"-from \[get_ports", line) and "-to" not in words:
            bounded |= select(line.split("-from", 1)[1], ports)
        elif command in ("source", "at_mean_arrival", "mean_clock_arrival"):
            raise CheckError(f"{path}:{number}: the file is not self-contained ({command})")
    if corner is None:
        raise CheckError(f"{path}: no corner stated for the budgets")
    return {"clocks": clocks, "constants": constants, "loads": loads, "delays": delays, "bounded": bounded,
            "derates": derates, "corner": corner}


def select(line, ports):
    """Ports that a command names through get_ports, all_inputs or all_outputs."""
    chosen = set()
    if "[all_inputs]" in line:
        chosen |= {name for name, pin in ports.items() if pin["direction"] == "input"}
    if "[all_outputs]" in line:
        chosen |= {name for name, pin in ports.items() if pin["direction"] == "output"}
    for pattern_list in re.findall(r"get_ports \{([^}]*)\}", line):
        for pattern in pattern_list.split():
            matched = [name for name in ports if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
            if not matched:
                raise CheckError(f"constraints: {pattern} matches no port of the model")
            chosen |= set(matched)
    return chosen


# Arcs against budgets

def check_model(liberty_path, sdc_path, failures):
    pins = read_liberty(liberty_path)
    constraints = read_sdc(sdc_path, pins)
    clocks, constants, delays, bounded = (constraints[key] for key in ("clocks", "constants", "delays", "bounded"))
    corner = constraints["corner"]
    name = Path(liberty_path).name
    print(f"check_views: {name}: {len(pins)} pins, against {Path(sdc_path).name} (budgets at {corner})")

    # Clock ports
    for clock, settings in clocks.items():
        for port in settings["ports"]:
            if not pins[port]["clock"]:
                failures.append(f"{name}: clock port {port} of {clock} is not a clock pin")

    # Arcs that each budget needs, and budgets that each arc needs
    wanted = set()
    for delay in delays:
        if delay["port"] in constants:
            continue
        if delay["kind"] == "input":
            wanted |= {(delay["port"], delay["clock"], "setup_rising"), (delay["port"], delay["clock"], "hold_rising")}
        else:
            wanted.add((delay["port"], delay["clock"], "rising_edge"))
    found = set()
    for port, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] in ("setup_rising", "hold_rising", "rising_edge") and arc["clock"] not in ("", port):
                found.add((port, arc["clock"], arc["type"]))
    for port, clock, kind in sorted(wanted - found):
        failures.append(f"{name}: arc missing: {kind} of {port} on {clock}, which has a budget")
    # Ports under a set_max_delay bound, such as the asynchronous resets, keep setup arcs of their own
    bound_arcs = {arc for arc in found - wanted if arc[0] in bounded and arc[2] == "setup_rising"}
    for port, clock, kind in sorted(found - wanted - bound_arcs):
        failures.append(f"{name}: arc without a budget: {kind} of {port} on {clock}")
    for port in sorted(constants):
        if any(arc["clock"] in clocks for arc in pins[port]["arcs"]):
            failures.append(f"{name}: {port} is constant in this mode but has arcs")
    print(f"check_views: {name}: {len(found & wanted)} of {len(wanted)} port-to-register arcs found, "
          f"{len(bound_arcs)} more under a set_max_delay bound, {len(found - wanted - bound_arcs)} without a budget")
    return pins, constraints


def budget_slacks(pins, constraints):
    """Slack of every budget read from the model, at zero input and clock transition. The model's setup and
    hold arcs carry the block's derates, and its delay arcs carry none, so these get the cell derate here."""
    clocks, loads, delays, derates = (constraints[key] for key in ("clocks", "loads", "delays", "derates"))
    slacks = []
    for delay in delays:
        pin = pins[delay["port"]]
        clock = clocks[delay["clock"]]
        arcs = [arc for arc in pin["arcs"] if arc["clock"] == delay["clock"]]
        if not arcs:
            continue
        for side in (("max", "min") if delay["side"] == "both" else (delay["side"],)):
            if delay["kind"] == "input":
                kind = "setup_rising" if side == "max" else "hold_rising"
                values = [table_value(table) for arc in arcs if arc["type"] == kind
                          for key, table in arc["tables"].items() if key.endswith("_constraint")]
                if not values:
                    continue
                if side == "max":
                    slack = clock["period"] - clock["setup"] - delay["value"] - max(values)
                else:
                    slack = delay["value"] - max(values) - clock["hold"]
            else:
                early = side == "min"
                derate = derates["early" if early else "late"]
                values = [derate * table_value(table, 0.0, loads.get(delay["port"], 0.0)) for arc in arcs
                          if arc["type"] == "rising_edge" and arc["early"] == early
                          for key, table in arc["tables"].items() if key.startswith("cell_")]
                if not values:
                    raise CheckError(f"{delay['port']}: no {'early' if early else 'late'} clock-to-output table")
                if side == "max":
                    slack = clock["period"] - clock["setup"] - delay["value"] - max(values)
                else:
                    slack = min(values) + delay["value"] - clock["hold"]
            slacks.append((delay["kind"], delay["clock"], side, delay["port"], slack))
    return slacks


def report_slacks(name, slacks, failures):
    groups = {}
    for kind, clock, side, port, slack in slacks:
        key = (kind, clock, side)
        if key not in groups or slack < groups[key][1]:
            groups[key] = (port, slack)
    print(f"check_views: {name}: worst budget slack read from the model (ps)")
    print(f"  {'ports':7} {'clock':8} {'check':6} {'port':14} {'slack':>8}")
    for (kind, clock, side), (port, slack) in sorted(groups.items()):
        check = "setup" if side == "max" else "hold"
        print(f"  {kind:7} {clock:8} {check:6} {port:14} {slack:8.1f}")
        if slack < 0:
            failures.append(f"{name}: {kind} {port} misses its {check} budget on {clock} by {-slack:.1f} ps")


# Pins of the abstract against the layout

def read_lef_pins(path):
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                shapes.add((layer, *(round(float(value) * 1000) for value in rect.groups())))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def read_def_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if units != 1000:
        raise CheckError(f"{path}: {units} database units per micron, expected 1000")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not head:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise CheckError(f"{path}: pin {head.group(1)} is not placed")
        if place.group(3) != "N":
            raise CheckError(f"{path}: pin {head.group(1)} has orientation {place.group(3)}, which this check does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = set()
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.add((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        pins[head.group(1)] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
    return pins


def check_pins(lef_path, def_path, failures):
    lef = read_lef_pins(lef_path)
    layout = read_def_pins(def_path)
    print(f"check_views: {Path(lef_path).name}: {len(lef)} pins, {Path(def_path).name}: {len(layout)} pins")
    for name in sorted(set(layout) - set(lef)):
        failures.append(f"abstract: pin {name} of the layout is missing")
    for name in sorted(set(lef) - set(layout)):
        failures.append(f"abstract: pin {name} is not in the layout")
    moved = 0
    for name in sorted(set(lef) & set(layout)):
        if lef[name]["direction"] != layout[name]["direction"]:
            failures.append(f"abstract: pin {name} is {lef[name]['direction']}, the layout has {layout[name]['direction']}")
        if lef[name]["shapes"] != layout[name]["shapes"]:
            moved += 1
            extra = sorted(lef[name]["shapes"] - layout[name]["shapes"])[:2]
            lost = sorted(layout[name]["shapes"] - lef[name]["shapes"])[:2]
            failures.append(f"abstract: pin {name} shapes differ from the layout's: abstract has {extra}, layout has {lost}")
    layers = sorted({shape[0] for pin in lef.values() for shape in pin["shapes"]})
    print(f"check_views: pins compared on {' '.join(layers)}, {moved} differ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="hand-off constraints of the mode that the models were written in")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    failures = []
    try:
        for path in options.liberty:
            pins, constraints = check_model(path, options.sdc, failures)
            if re.search(rf"_{constraints['corner']}\.lib$", path):
                report_slacks(Path(path).name, budget_slacks(pins, constraints), failures)
        check_pins(options.lef, options.layout, failures)
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"check_views: FAIL: cannot check: {error!r}")
        return 1

    for failure in failures:
        print(f"check_views: FAIL: {failure}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
