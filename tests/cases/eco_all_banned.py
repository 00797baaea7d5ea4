#!/usr/bin/env python3
"""Write a copy of the base DEF with one instance of every banned family planted."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import def_reader  # noqa: E402
import liberty_functions  # noqa: E402

MASTER = re.compile(r"^(.*?)(x[0-9p]+f?)?_ASAP7_75t_(R|L|SL)$")
NET_PIN = re.compile(r"\( (\S+) (\S+) \)")


def net_headers(lines, start, end):
    """Return [(line index, name, [(component, pin)], use)] of every net, from its first line and the pin lines after."""
    nets = []
    index = start
    while index < end:
        line = lines[index]
        if line.lstrip().startswith("- "):
            first = index
            name = line.split()[1]
            text = line
            while "+" not in text and ";" not in text and index + 1 < end:
                index += 1
                text += " " + lines[index]
            pins = NET_PIN.findall(text.split("+")[0].split(";")[0])
            use = re.search(r"\+ USE (\w+)", text)
            nets.append((first, name, pins, use.group(1) if use else "SIGNAL"))
        index += 1
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed base DEF")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--installed", required=True, help="Liberty folder of the installed kit")
    parser.add_argument("--def", dest="target", required=True, help="planted DEF to write")
    parser.add_argument("--list", required=True, help="table of the planted pins and their nets")
    args = parser.parse_args()

    # Take one master of each family, turning through the flavours
    banned = sorted(line.strip() for line in Path(args.banned).read_text().splitlines()
                    if line.strip() and not line.startswith("#"))
    families = defaultdict(list)
    for master in banned:
        families[MASTER.match(master).group(1)].append(master)
    chosen = []
    for index, family in enumerate(sorted(families)):
        flavours = ["R", "L", "SL"][index % 3:] + ["R", "L", "SL"][:index % 3]
        for flavour in flavours:
            masters = [master for master in families[family] if master.endswith(f"_ASAP7_75t_{flavour}")]
            if masters:
                chosen.append((family, masters[0]))
                break
    print(f"eco_all_banned: {len(banned)} banned masters in {len(families)} families")
    pins = liberty_functions.cells(args.installed, [master for _, master in chosen])

    lines = Path(args.base).read_text().splitlines()
    begin = {name: lines.index(next(line for line in lines if line.startswith(f"{name} "))) for name in ("COMPONENTS", "NETS")}
    finish = {name: lines.index(f"END {name}") for name in ("COMPONENTS", "NETS")}
    components = def_reader.components(args.base, [line.strip() for line in lines[begin["COMPONENTS"] + 1:finish["COMPONENTS"]]])
    nets = net_headers(lines, begin["NETS"] + 1, finish["NETS"])
    print(f"eco_all_banned: {len(components):,} components and {len(nets):,} nets in {args.base}")

    # Signal nets that reach no port, listed by the components on them
    usable = {}
    members = {}
    by_component = defaultdict(list)
    for line_index, name, net_pins, use in nets:
        if use != "SIGNAL" or any(component == "PIN" for component, _ in net_pins) or len(net_pins) < 2:
            continue
        usable[name] = line_index
        members[name] = [component for component, _ in net_pins]
        for component, _ in net_pins:
            by_component[component].append(name)
    logic = [name for name, record in components.items()
             if not def_reader.PHYSICAL_ONLY.match(record[0]) and record[0] not in banned
             and MASTER.match(record[0]) and record[1] == "PLACED" and by_component[name]]

    # Plant each cell on an existing cell, with its inputs on nets around that cell and its output on a new net
    used = set()
    insertions = defaultdict(list)
    new_components, new_nets, table = [], [], []
    for number, (family, master) in enumerate(chosen, start=1):
        anchor = logic[number * len(logic) // (len(chosen) + 1)]
        inputs, output, _ = pins[master]
        picked = []
        frontier = [anchor]
        seen = {anchor}
        while len(picked) < len(inputs) and frontier:
            component = frontier.pop(0)
            for net in by_component[component]:
                if len(picked) < len(inputs) and net not in used and net not in picked:
                    picked.append(net)
                for other in members[net]:
                    if other not in seen:
                        seen.add(other)
                        frontier.append(other)
        if len(picked) < len(inputs):
            sys.exit(f"eco_all_banned: too few free nets around {anchor}")
        used.update(picked)
        instance = f"planted_{family}"
        _, _, x, y, orientation = components[anchor]
        new_components.append(f"    - {instance} {master} + PLACED ( {x} {y} ) {orientation} ;")
        for pin, net in zip(inputs, picked):
            insertions[usable[net]].append(f"( {instance} {pin} )")
            table.append((instance, master, pin, "input", net))
        new_nets.append(f"    - {instance}_{output} ( {instance} {output} ) + USE SIGNAL ;")
        table.append((instance, master, output, "output", f"{instance}_{output}"))
        print(f"eco_all_banned: {instance} ({master}) on {anchor}, inputs on {', '.join(picked)}")

    # Write the copy
    for line_index, additions in insertions.items():
        words = lines[line_index].split(" ")
        at = words.index("-") + 2
        lines[line_index] = " ".join(words[:at] + additions + words[at:])
    lines[begin["COMPONENTS"]] = f"COMPONENTS {len(components) + len(new_components)} ;"
    lines[begin["NETS"]] = f"NETS {len(nets) + len(new_nets)} ;"
    lines = (lines[:finish["COMPONENTS"]] + new_components + lines[finish["COMPONENTS"]:finish["NETS"]] + new_nets
             + lines[finish["NETS"]:])
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text("\n".join(lines) + "\n")
    with open(args.list, "w") as handle:
        handle.write("instance\tmaster\tpin\tdirection\tnet\n")
        for row in table:
            handle.write("\t".join(row) + "\n")
    print(f"eco_all_banned: {len(chosen)} banned cells planted in {args.target}, pins listed in {args.list}")


if __name__ == "__main__":
    main()
