#!/usr/bin/env python3
"""Fail unless every planted banned cell was replaced, with its cause logged, by cells of the same function."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from itertools import product

import def_reader
import liberty_functions

NET_PIN = re.compile(r"\( (\S+) (\S+) \)")


def read_planted(path):
    """Return {instance: (master, {input pin: net}, output net)}."""
    planted = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            master, inputs, output = planted.get(row["instance"], (row["master"], {}, None))
            if row["direction"] == "input":
                inputs[row["pin"]] = row["net"]
            else:
                output = row["net"]
            planted[row["instance"]] = (master, inputs, output)
    return planted


def read_log(path):
    rows = defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            rows[row["instance"]].append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--planted", required=True, help="table of the planted pins and their nets")
    parser.add_argument("--def", dest="layout", required=True, help="layout after the replacement")
    parser.add_argument("--log", required=True, help="change log of the replacement")
    parser.add_argument("--installed", required=True, help="Liberty folder of the installed kit")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    args = parser.parse_args()

    banned = {line.strip() for line in open(args.banned) if line.strip() and not line.startswith("#")}
    planted = read_planted(args.planted)
    if not planted:
        print(f"check_eco_replacement: FAILED, {args.planted} lists no planted cell")
        return 1
    print(f"check_eco_replacement: {len(planted)} planted cells in {args.planted}")
    log = read_log(args.log)
    print(f"check_eco_replacement: reading {args.layout}")
    sections = def_reader.sections(args.layout)
    components = def_reader.components(args.layout, sections["COMPONENTS"])
    pins_of_net = {}
    net_of_pin = {}
    for statement in sections["NETS"]:
        name = statement.split()[1]
        pins = NET_PIN.findall(statement.split(" + ")[0].rstrip(" ;"))
        pins_of_net[name] = pins
        for component, pin in pins:
            net_of_pin[(component, pin)] = name

    # Functions of the planted masters and of every cell that the replacement added
    masters = {master for master, _, _ in planted.values()}
    masters |= {components[name][0] for name in components if name.startswith("eco_banned_") or name in planted}
    cells = liberty_functions.cells(args.installed, sorted(masters))

    failures = []
    for instance, (master, inputs, output_net) in sorted(planted.items()):
        problems = []

        # The log must record the replacement with its cause
        rows = [row for row in log.get(instance, []) if row["change"] in ("removed", "swapped")
                and row["cause"].startswith(f"banned master {master}")]
        if not rows:
            problems.append("no replacement in the change log")
        if instance in components and components[instance][0] in banned | {master}:
            problems.append(f"still a {components[instance][0]}")

        # Follow the output back to the planted inputs through the cells that took the banned cell's place
        def driver(net):
            for component, pin in pins_of_net.get(net, []):
                if component in components and cells.get(components[component][0], (None, None))[1] == pin:
                    return component
            return None

        sources = {net: pin for pin, net in inputs.items()}
        cone = set()

        def value(net, assignment, depth=0):
            if net in sources:
                return assignment[sources[net]]
            component = driver(net)
            if component is None or depth > 4 or not (component.startswith("eco_banned_") or component == instance):
                raise LookupError(f"net {net} is driven by {component or 'nothing'}, not by a replacement cell")
            cone.add(component)
            cell_inputs, _, function = cells[components[component][0]]
            values = {}
            for pin in cell_inputs:
                if (component, pin) not in net_of_pin:
                    raise LookupError(f"pin {pin} of {component} is unconnected")
                values[pin] = value(net_of_pin[(component, pin)], assignment, depth + 1)
            return liberty_functions.evaluate(function, values)

        banned_inputs, _, banned_function = cells[master]
        try:
            for bits in product((0, 1), repeat=len(banned_inputs)):
                assignment = dict(zip(banned_inputs, bits))
                expected = liberty_functions.evaluate(banned_function, assignment)
                got = value(output_net, assignment)
                if got != expected:
                    at = " ".join(f"{pin}={bit}" for pin, bit in assignment.items())
                    problems.append(f"output {got} where {master} gives {expected}, at {at}")
                    break
        except LookupError as error:
            problems.append(str(error))

        for name in sorted(cone):
            if components[name][0] in banned or components[name][1] != "PLACED":
                problems.append(f"{name} is a {components[name][0]}, {components[name][1].lower()}")
        cells_text = ", ".join(f"{name} ({components[name][0]})" for name in sorted(cone))
        if problems:
            failures.append(instance)
            print(f"check_eco_replacement: FAIL {instance} ({master}): {'; '.join(problems)}")
        else:
            print(f"check_eco_replacement: {instance} ({master}) replaced by {cells_text}, "
                  f"equal over {2 ** len(banned_inputs)} input combinations")

    if failures:
        print(f"check_eco_replacement: FAILED, {len(failures)} planted cells not replaced by cells of the same function")
        return 1
    print(f"check_eco_replacement: PASS, all {len(planted)} planted cells replaced by cells of the same function")
    return 0


if __name__ == "__main__":
    sys.exit(main())
