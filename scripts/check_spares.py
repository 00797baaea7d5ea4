#!/usr/bin/env python3
"""Spare cells of the functional ECO: ties, loads, clocks and reach."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import def_reader
import netlist as nl

NAME = "check-spares"
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
KIND_MASTER = {"tie": "TIELO", "inv": "INV", "buf": "BUF", "nand": "NAND", "nor": "NOR", "and": "AND", "or": "OR",
               "xor": "XOR", "ao": "AO", "oa": "OA", "flop": "DFF"}
REGISTER = re.compile(r"^(SDFH|DFF)")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV|HB)")
SCAN_PINS = {"SI", "SE"}
KIT_LEF = Path(__file__).resolve().parents[1] / "build/kit/asap7/lef"
DEFAULT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x256.lef"]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_lef(paths):
    """{master: (width, height, {pin: direction})} in microns."""
    macros = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                macros[master] = [0.0, 0.0, {}]
            elif master and words[0] == "SIZE":
                macros[master][0], macros[master][1] = float(words[1]), float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                macros[master][2][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return {master: tuple(value) for master, value in macros.items()}


def centre(record, sizes, units):
    """Centre of a placed component in microns, or None when it is not placed or its size is unknown."""
    master, status, x, y, orientation = record
    if x is None or master not in sizes:
        return None
    width, height = sizes[master][:2]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the patched database")
    parser.add_argument("--netlist", required=True, help="netlist written from the same database")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--list", required=True, help="table of the spare cells to write")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance in um from a register to a group")
    parser.add_argument("--chains", help="scan chain table of the database, which must name no spare")
    parser.add_argument("--lef", action="append", help="LEF with the cell sizes and pins (the kit's cell LEFs by default)")
    parser.add_argument("--clock-port", default="isp_clk")
    args = parser.parse_args()
    problems = defaultdict(list)

    # Read the database, its netlist and the cell views
    lefs = args.lef or [str(KIT_LEF / name) for name in DEFAULT_LEFS]
    try:
        say(f"reading {args.def_path}")
        components = def_reader.components(args.def_path)
        units = def_reader.units(args.def_path)
        say(f"reading {args.netlist}")
        netlist = nl.Netlist(args.netlist)
        drivers, loads = nl.connectivity(netlist)
        say(f"reading {len(lefs)} LEF files")
        views = read_lef(lefs)
        banned = {line.strip() for line in Path(args.banned).read_text().splitlines()
                  if line.strip() and not line.startswith("#")}
        chain_names = set()
        if args.chains:
            with open(args.chains) as handle:
                for number, line in enumerate(handle, 1):
                    if not line.strip() or line.startswith("#"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 4:
                        raise ValueError(f"{args.chains} line {number}: unparsed: {line.strip()[:80]}")
                    chain_names.add(fields[2])
    except (OSError, ValueError) as error:
        say(f"FAILED, an input cannot be read: {error}")
        return 1
    if not banned:
        say(f"FAILED, {args.banned} names no banned master")
        return 1

    # Sort the spares into groups
    groups = defaultdict(dict)
    spare_names = set()
    for name, record in components.items():
        if not name.startswith("spare_"):
            continue
        spare_names.add(name)
        match = SPARE.match(name)
        if not match or match.group(2) not in KIND_MASTER:
            problems["naming"].append(f"spare-like instance {name} ({record[0]}) is no spare_<group>_<kind> name")
            continue
        group, kind = int(match.group(1)), match.group(2)
        groups[group][kind] = name
        if not record[0].startswith(KIND_MASTER[kind]):
            problems["naming"].append(f"spare {name} of kind {kind} is a {record[0]}")
    netlist_spares = {name for name in netlist.instances if name.startswith("spare_")}
    for name in sorted(spare_names - netlist_spares):
        problems["naming"].append(f"spare {name} of the DEF is not in the netlist")
    for name in sorted(netlist_spares - spare_names):
        problems["naming"].append(f"spare {name} of the netlist is not in the DEF")
    if not groups:
        say(f"FAILED, no spare cell in {args.def_path}")
        return 1

    # List every spare with its position
    rows = []
    centres = {}
    for group in sorted(groups):
        for kind, name in sorted(groups[group].items()):
            record = components[name]
            where = centre(record, views, units)
            if record[0] not in views:
                problems["placement"].append(f"spare {name}: master {record[0]} is in no LEF read")
            elif where is None or record[1] == "UNPLACED":
                problems["placement"].append(f"spare {name} is not placed")
            else:
                centres[name] = where
            rows.append({"instance": name, "group": group, "kind": kind, "master": record[0],
                         "x_um": f"{where[0]:.3f}" if where else "", "y_um": f"{where[1]:.3f}" if where else "",
                         "status": record[1]})
    Path(args.list).parent.mkdir(parents=True, exist_ok=True)
    with open(args.list, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/check_spares.py from {args.def_path} and {args.netlist}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    say(f"{len(rows)} spare cells in {len(groups)} groups listed in {args.list}")

    # Check the ties, loads, clocks and masters of every spare
    say("checking the connections of every spare")

    def clock_reaches_port(net):
        if drivers.get(net, ("", ""))[0] == "":
            return False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            name, pin = driver
            if name == "":
                return pin == args.clock_port
            master, pins = netlist.instances[name]
            if name.startswith("spare_") or not CLOCK_BUFFER.match(master) or "A" not in pins:
                return False
            net = pins["A"]
        return False

    for group in sorted(groups):
        members = groups[group]
        tie = members.get("tie")
        if tie is None or tie not in netlist.instances:
            problems["tie"].append(f"group {group} has no tie cell")
            continue
        tie_master, tie_pins = netlist.instances[tie]
        tie_net = tie_pins.get("L")
        if tie_net is None:
            problems["tie"].append(f"tie cell {tie} of group {group} drives no net")
            continue
        members_set = set(members.values())
        for name, pin in loads.get(tie_net, []):
            if name not in members_set:
                problems["used"].append(f"tie net {tie_net} of group {group} also ties {name or 'port'}/{pin}")
        for kind, name in sorted(members.items()):
            if name not in netlist.instances:
                continue
            master, pins = netlist.instances[name]
            if master in banned:
                problems["banned"].append(f"spare {name} is of banned master {master}")
            view = views.get(master)
            if view is None:
                problems["placement"].append(f"spare {name}: master {master} is in no LEF read")
                continue
            for pin, direction in sorted(view[2].items()):
                net = pins.get(pin)
                if direction == "INPUT":
                    if pin in SCAN_PINS and net is not None and net != tie_net:
                        problems["scan"].append(f"spare {name} has its {pin} on {net}, on a scan chain")
                    elif kind == "flop" and pin == "CLK":
                        if net is None:
                            problems["clock"].append(f"spare flop {name} has no clock")
                        elif not clock_reaches_port(net):
                            problems["clock"].append(f"spare flop {name} takes its clock from {net}, "
                                                     f"which no clock buffer tree of {args.clock_port} drives")
                    elif net != tie_net:
                        problems["tie"].append(f"spare {name} pin {pin} is on {net or 'no net'}, "
                                               f"not on its group's tie net {tie_net}")
                elif direction == "OUTPUT" and net is not None and kind != "tie":
                    used = [f"{load}/{load_pin}" if load else f"port {load_pin}" for load, load_pin in loads.get(net, [])]
                    if used:
                        problems["used"].append(f"spare {name} drives {len(used)} loads on {pin} (net {net}): "
                                                f"{', '.join(used[:4])}")
                    if any(load_pin == "SI" for _, load_pin in loads.get(net, [])):
                        problems["scan"].append(f"spare {name} drives a scan input through {net}")
            if name in chain_names:
                problems["scan"].append(f"spare {name} is named in the scan chain table {args.chains}")

    # Measure the reach of every functional register to its nearest group
    say("measuring the reach of every functional register")
    group_centres = {}
    for group, members in groups.items():
        points = [centres[name] for name in members.values() if name in centres]
        if points:
            group_centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    registers = 0
    worst = (0.0, "", None)
    farther = []
    for name, record in sorted(components.items()):
        if not REGISTER.match(record[0]) or name.startswith("spare_"):
            continue
        registers += 1
        where = centre(record, views, units)
        if where is None:
            problems["placement"].append(f"register {name} ({record[0]}) has no placed position")
            continue
        reach, group = min((math.hypot(where[0] - x, where[1] - y), group) for group, (x, y) in group_centres.items())
        if reach > worst[0]:
            worst = (reach, name, group)
        if reach > args.reach:
            farther.append((reach, name, group))
    for reach, name, group in sorted(farther, reverse=True):
        problems["reach"].append(f"register {name} is {reach:.1f} um from its nearest spare group {group}")
    if registers == 0:
        problems["reach"].append("no functional register in the DEF")

    # Print the summary
    logic = sum(1 for record in components.values() if not def_reader.PHYSICAL_ONLY.match(record[0]))
    kinds = sorted({kind for members in groups.values() for kind in members})
    incomplete = [group for group, members in groups.items() if set(members) != set(KIND_MASTER)]
    say(f"{len(rows)} spare cells in {len(groups)} groups, {100 * len(rows) / logic:.2f} % of {logic:,} "
        "instances (fill, tap and decap excluded)")
    say(f"kinds present: {', '.join(kinds)}; {len(incomplete)} groups lack a kind")
    say(f"worst reach {worst[0]:.1f} um of {registers:,} functional registers ({worst[1]} to group {worst[2]}), "
        f"limit {args.reach:.1f} um")
    labels = {"naming": "naming or master mismatches", "placement": "unplaced or unknown cells",
              "tie": "inputs off the group's tie net", "used": "spares in functional use",
              "clock": "spare flop clocks off the clock tree", "scan": "spares on a scan chain",
              "banned": "spares of banned masters", "reach": f"registers farther than {args.reach:.1f} um from every group"}
    total = 0
    for kind, label in labels.items():
        found = problems.get(kind, [])
        total += len(found)
        say(f"{len(found):6d} {label}")
        for text in found:
            say(f"FAIL {text}")
    if total:
        summary = ", ".join(f"{len(problems[kind])} {label}" for kind, label in labels.items() if problems.get(kind))
        say(f"FAILED, {total} spare problems ({summary})")
        return 1
    say(f"PASS, {len(rows)} spare cells in {len(groups)} groups are tied, unloaded and within reach of every register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
