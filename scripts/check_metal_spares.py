#!/usr/bin/env python3
"""Spare cells of the metal-only ECO: the ones that the patch uses, and the free ones."""

import argparse
import csv
import math
import sys
from collections import Counter, defaultdict
from pathlib import Path

import check_spares as spares
import def_reader
import netlist as nl
from check_metal_connections import read_patch

NAME = "check-metal-spares"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_chains(path):
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path} line {number}: unparsed: {line.strip()[:80]}")
            names.add(fields[2])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the metal-only ECO")
    parser.add_argument("--netlist", required=True, help="netlist written from the same database")
    parser.add_argument("--patch", required=True, help="the metal-only patch")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--list", required=True, help="table of the spare cells to write")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance in um from a register to a group")
    parser.add_argument("--chains", help="scan chain table of the database, which must name no spare")
    parser.add_argument("--lef", action="append", help="LEF with the cell sizes and pins")
    parser.add_argument("--clock-port", default="isp_clk")
    args = parser.parse_args()
    problems = defaultdict(list)

    # Read the database, its netlist, the patch and the cell views
    lefs = args.lef or [str(spares.KIT_LEF / name) for name in spares.DEFAULT_LEFS]
    try:
        say(f"reading {args.def_path}")
        components = def_reader.components(args.def_path)
        units = def_reader.units(args.def_path)
        say(f"reading {args.netlist}")
        netlist = nl.Netlist(args.netlist)
        drivers, loads = nl.connectivity(netlist)
        patch = read_patch(args.patch)
        views = spares.read_lef(lefs)
        banned = {line.strip() for line in Path(args.banned).read_text().splitlines()
                  if line.strip() and not line.startswith("#")}
        chain_names = read_chains(args.chains) if args.chains else set()
    except (OSError, ValueError) as error:
        say(f"FAILED, an input cannot be read: {error}")
        return 1
    if not banned:
        say(f"FAILED, {args.banned} names no banned master")
        return 1

    # Index the patch: the pins of each spare that it uses, and the loads that it gives each net
    patch_pins = {}
    patch_loads = defaultdict(set)
    lanes = {}
    for kind, instance, pin, net, lane in patch:
        if spares.SPARE.match(instance):
            patch_pins[(instance, pin)] = net
            lanes[instance] = lane
        if kind == "connect":
            patch_loads[net].add((instance, pin))
    used = set(lanes)
    say(f"{len(used)} spares used by {args.patch}: {', '.join(sorted(used))}")

    # Sort the spares into groups
    groups = defaultdict(dict)
    for name, record in components.items():
        if not name.startswith("spare_"):
            continue
        match = spares.SPARE.match(name)
        if not match or match.group(2) not in spares.KIND_MASTER:
            problems["naming"].append(f"spare-like instance {name} ({record[0]}) is no spare_<group>_<kind> name")
            continue
        group, kind = int(match.group(1)), match.group(2)
        groups[group][kind] = name
        if not record[0].startswith(spares.KIND_MASTER[kind]):
            problems["naming"].append(f"spare {name} of kind {kind} is a {record[0]}")
    spare_names = {name for members in groups.values() for name in members.values()}
    netlist_spares = {name for name in netlist.instances if name.startswith("spare_")}
    for name in sorted(spare_names - netlist_spares):
        problems["naming"].append(f"spare {name} of the DEF is not in the netlist")
    for name in sorted(netlist_spares - spare_names):
        problems["naming"].append(f"spare {name} of the netlist is not in the DEF")
    for name in sorted(used - spare_names):
        problems["patch"].append(f"spare {name} of the patch is not a spare of the DEF")
    if not groups:
        say(f"FAILED, no spare cell in {args.def_path}")
        return 1

    # Place every cell that a used spare touches
    def where(name):
        record = components.get(name)
        return spares.centre(record, views, units) if record else None

    def distances(pairs):
        found = []
        for name, pin in pairs:
            point = where(name) if name else None
            found.append((f"{name}/{pin}" if name else f"port {pin}", point))
        return found

    # Check the ties, loads, clocks and masters of every spare
    say("checking the connections of every spare")

    def clock_reaches_port(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            name, pin = driver
            if name == "":
                return pin == args.clock_port
            master, pins = netlist.instances[name]
            if name.startswith("spare_") or not spares.CLOCK_BUFFER.match(master) or "A" not in pins:
                return False
            net = pins["A"]
        return False

    rows = []
    for group in sorted(groups):
        members = groups[group]
        tie = members.get("tie")
        tie_net = netlist.instances[tie][1].get("L") if tie in netlist.instances else None
        if tie_net is None:
            problems["tie"].append(f"group {group} has no tie cell with a net")
        else:
            for name, pin in loads.get(tie_net, []):
                if name not in members.values() and patch_pins.get((name, pin)) != tie_net:
                    problems["used"].append(f"tie net {tie_net} of group {group} also ties {name or 'port'}/{pin}, "
                                            "which the patch does not name")
        for kind, name in sorted(members.items()):
            record = components[name]
            point = where(name)
            if point is None or record[1] == "UNPLACED":
                problems["placement"].append(f"spare {name} ({record[0]}) is not placed or in no LEF read")
            row = {"instance": name, "group": group, "kind": kind, "master": record[0],
                   "state": "used" if name in used else "free", "lane": lanes.get(name, ""),
                   "x_um": f"{point[0]:.3f}" if point else "", "y_um": f"{point[1]:.3f}" if point else "",
                   "loads": "", "distance_um": ""}
            rows.append(row)
            if name not in netlist.instances:
                continue
            master, pins = netlist.instances[name]
            if master in banned:
                problems["banned"].append(f"spare {name} is of banned master {master}")
            if name in chain_names:
                problems["scan"].append(f"spare {name} is named in the scan chain table {args.chains}")
            view = views.get(master)
            if view is None:
                continue
            for pin, direction in sorted(view[2].items()):
                net = pins.get(pin)
                expected = patch_pins.get((name, pin))
                if name in used and direction in ("INPUT", "OUTPUT") and expected is not None:
                    if net != expected:
                        problems["patch"].append(f"used spare {name} has {pin} on {net or 'no net'}, "
                                                 f"the patch puts it on {expected}")
                    if direction == "OUTPUT" and net is not None:
                        found = {(load, load_pin) for load, load_pin in loads.get(net, [])}
                        for load, load_pin in sorted(found - patch_loads[net]):
                            problems["used"].append(f"used spare {name} drives {load or 'port'}/{load_pin} on "
                                                    f"{net}, which the patch does not name")
                        for load, load_pin in sorted(patch_loads[net] - found):
                            problems["patch"].append(f"used spare {name} leaves {load}/{load_pin} of the patch "
                                                     f"off {net}")
                        measured = distances(sorted(found))
                        row["loads"] = " ".join(text for text, _ in measured)
                        row["distance_um"] = " ".join(f"{manhattan(point, spot):.1f}" if spot and point else "?"
                                                      for _, spot in measured)
                    continue
                if direction == "INPUT":
                    if pin in spares.SCAN_PINS and net is not None and net != tie_net:
                        problems["scan"].append(f"spare {name} has its {pin} on {net}, on a scan chain")
                    elif kind == "flop" and pin == "CLK":
                        if net is None or not clock_reaches_port(net):
                            problems["clock"].append(f"spare flop {name} takes its clock from {net}, "
                                                     f"which no clock buffer tree of {args.clock_port} drives")
                    elif net != tie_net:
                        problems["tie"].append(f"spare {name} pin {pin} is on {net or 'no net'}, "
                                               f"not on its group's tie net {tie_net}")
                elif direction == "OUTPUT" and net is not None and kind != "tie":
                    found = [f"{load}/{load_pin}" if load else f"port {load_pin}" for load, load_pin in loads.get(net, [])]
                    if found:
                        problems["used"].append(f"{'used' if name in used else 'free'} spare {name} drives "
                                                f"{len(found)} loads on {pin} (net {net}), which the patch does "
                                                f"not name: {', '.join(found[:4])}")
    Path(args.list).parent.mkdir(parents=True, exist_ok=True)
    with open(args.list, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/check_metal_spares.py from {args.def_path}, {args.netlist} "
                     f"and {args.patch}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    say(f"{len(rows)} spare cells in {len(groups)} groups listed in {args.list}")

    # Print the used spares and count the free ones
    for row in rows:
        if row["state"] == "used":
            say(f"used {row['instance']} ({row['master']}, group {row['group']}, {row['lane']}) drives "
                f"{row['loads'] or 'nothing'} at {row['distance_um'] or '-'} um (Manhattan, centre to centre)")
    free = [row for row in rows if row["state"] == "free"]
    by_kind = Counter(row["kind"] for row in free)
    by_group = Counter(row["group"] for row in free)
    say(f"{len(free)} spares free: " + ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())))
    complete = sum(1 for group in groups if by_group[group] == len(groups[group]))
    partial = sorted(f"group {group} {by_group[group]} of {len(groups[group])}" for group in groups
                     if by_group[group] != len(groups[group]))
    say(f"{complete} groups wholly free, the others: {', '.join(partial) or 'none'}")

    # Measure the reach of every functional register to its nearest group
    say("measuring the reach of every functional register")
    group_centres = {}
    for group, members in groups.items():
        points = [where(name) for name in members.values() if where(name)]
        if points:
            group_centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    registers = 0
    worst = (0.0, "", None)
    for name, record in sorted(components.items()):
        if not spares.REGISTER.match(record[0]) or name.startswith("spare_"):
            continue
        registers += 1
        point = spares.centre(record, views, units)
        if point is None:
            problems["placement"].append(f"register {name} ({record[0]}) has no placed position")
            continue
        reach, group = min((math.hypot(point[0] - x, point[1] - y), group) for group, (x, y) in group_centres.items())
        worst = max(worst, (reach, name, group))
        if reach > args.reach:
            problems["reach"].append(f"register {name} is {reach:.1f} um from its nearest spare group {group}")
    if registers == 0:
        problems["reach"].append("no functional register in the DEF")
    say(f"worst reach {worst[0]:.1f} um of {registers:,} functional registers ({worst[1]} to group {worst[2]}), "
        f"limit {args.reach:.1f} um")

    # Print the summary
    labels = {"naming": "naming or master mismatches", "placement": "unplaced or unknown cells",
              "patch": "patch connections missing", "tie": "free inputs off the group's tie net",
              "used": "loads that the patch does not name", "clock": "spare flop clocks off the clock tree",
              "scan": "spares on a scan chain", "banned": "spares of banned masters",
              "reach": f"registers farther than {args.reach:.1f} um from every group"}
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
    say(f"PASS, {len(used)} spares used as the patch names them, {len(free)} free ones tied and unloaded, "
        f"every register within {args.reach:.1f} um of a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
