#!/usr/bin/env python3
"""Metal-only patch applied to a routed DEF, and the router's scratch DEF with every other net held."""

import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


def read_widths(tech_lef):
    """Default width of each routing layer in database units, and the database units."""
    text = Path(tech_lef).read_text()
    units = int(float(re.search(r"DATABASE MICRONS (\d+)", text).group(1)))
    widths = {}
    for match in re.finditer(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", text, re.S):
        body = match.group(2)
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"\n\s*WIDTH ([\d.]+)", body)
            widths[match.group(1)] = round(float(width.group(1)) * units)
    return widths, units


def split_def(path):
    """Lines before NETS, the net statements, and the lines after END NETS; special nets kept apart."""
    lines = Path(path).read_text().splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    nets, current = [], []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            nets.append(current)
            current = []
    if current:
        sys.exit(f"metal-apply FAILED: unterminated net statement in {path}")
    return lines[:start], nets, lines[end + 1:]


def net_name(statement):
    return statement[0].split()[1]


def header_text(statement):
    """The net's name, connections and properties, up to its wiring."""
    lines = []
    for line in statement:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
            break
        lines.append(stripped)
    return " ".join(lines).rstrip(";").rstrip()


def header_parts(statement):
    """Connections and the properties that follow them."""
    text = header_text(statement)
    plus = text.find(" + ")
    connections = CONNECTION.findall(text[:plus] if plus >= 0 else text)
    properties = text[plus:] if plus >= 0 else ""
    return connections, properties


def routing_text(statement):
    """The net's wiring, from its first + ROUTED to the closing semicolon."""
    text = " ".join(line.strip() for line in statement)
    index = text.find("+ ROUTED")
    if index < 0:
        return ""
    return text[index:].rstrip(";").strip()


def wiring_shapes(text, widths, vias):
    """Rectangles and vias of a regular net's wiring: a wire extends half its width past each end."""
    rects, placed = [], []
    tokens = re.findall(r"\(\s*[^)]*\)|\S+", text)
    index = 0
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "ROUTED", "NEW", "FIXED", "COVER"):
            if token == "NEW" or token == "ROUTED":
                layer = tokens[index + 1]
                previous = None
                index += 2
                continue
            index += 1
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE"):
            index += 2
            continue
        if token == "RECT":
            numbers = [int(value) for value in tokens[index + 1].strip("()").split()]
            x, y = previous[0], previous[1]
            rects.append((layer, x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
            index += 2
            continue
        if token == "VIRTUAL":
            sys.exit("metal-apply FAILED: a VIRTUAL point, which this conversion does not handle")
        if token.startswith("("):
            match = POINT.fullmatch(token.strip())
            if not match:
                sys.exit(f"metal-apply FAILED: unread point {token}")
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            half = widths[layer] // 2
            extension = int(match.group(3)) if match.group(3) is not None else half
            if previous is not None:
                (x0, y0, e0) = previous
                if x0 != x and y0 != y:
                    sys.exit(f"metal-apply FAILED: diagonal wire on {layer}")
                if y0 == y:
                    low, high = (x0, e0), (x, extension)
                    if x < x0:
                        low, high = high, low
                    rects.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                else:
                    low, high = (y0, e0), (y, extension)
                    if y < y0:
                        low, high = high, low
                    rects.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
            previous = (x, y, extension)
            index += 1
            continue
        if token in vias:
            placed.append((token, previous[0], previous[1]))
            layer = vias[token][1] if layer == vias[token][0] else vias[token][0]
            index += 1
            continue
        sys.exit(f"metal-apply FAILED: unread wiring token {token!r}")
    return rects, placed


def read_vias(lines, tech_lef):
    """The bottom and top metal of every via that the DEF or the technology LEF defines, by name."""
    layers_of = {}
    text = Path(tech_lef).read_text()
    for match in re.finditer(r"\nVIA (\S+).*?\nEND \1", text, re.S):
        metals = [layer for layer in re.findall(r"\n\s*LAYER (\S+)", match.group(0)) if layer.startswith("M")]
        layers_of[match.group(1)] = metals
    for line in lines:
        match = re.match(r"\s*- (\S+) \+ VIARULE .* \+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            layers_of[match.group(1)] = [match.group(2), match.group(4)]
            continue
        match = re.match(r"\s*- (\S+) \+ RECT", line)
        if match:
            layers_of[match.group(1)] = [layer for layer in re.findall(r"\+ RECT (\S+)", line) if layer.startswith("M")]
    return {name: (min(metals, key=lambda layer: int(layer[1:])), max(metals, key=lambda layer: int(layer[1:])))
            for name, metals in layers_of.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start database")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--edited", required=True, help="DEF with the patch applied and the changed nets unrouted")
    parser.add_argument("--scratch", required=True, help="the same, with every other net held as special wiring")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    args = parser.parse_args()

    head, statements, tail = split_def(args.def_path)
    by_name = {net_name(statement): index for index, statement in enumerate(statements)}
    pin_net = {}
    for statement in statements:
        for connection in header_parts(statement)[0]:
            pin_net[connection] = net_name(statement)

    # Apply the patch to the connection lists
    members = {net_name(statement): header_parts(statement)[0] for statement in statements}
    properties = {net_name(statement): header_parts(statement)[1] for statement in statements}
    changed = set()
    for line in Path(args.patch).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        kind, instance, pin, net = line.split("\t")[:4]
        if kind not in ("connect", "output"):
            sys.exit(f"metal-apply FAILED: unknown patch line {line!r}")
        old = pin_net.get((instance, pin))
        if old == net:
            continue
        if kind == "output" and old is not None:
            sys.exit(f"metal-apply FAILED: {instance} {pin} already drives {old}")
        if old is not None:
            members[old] = [connection for connection in members[old] if connection != (instance, pin)]
            changed.add(old)
        if net not in members:
            members[net] = []
            properties[net] = " + USE SIGNAL"
            statements.append([f"    - {net}"])
            by_name[net] = len(statements) - 1
        members[net].append((instance, pin))
        pin_net[(instance, pin)] = net
        changed.add(net)
    print(f"metal-apply: {len(changed)} nets changed: {' '.join(sorted(changed))}")

    # Write the edited DEF, with the changed nets unrouted and every other net as it was
    def first_line(name):
        connections = " ".join(f"( {instance} {pin} )" for instance, pin in members[name])
        return f"    - {name} {connections}{properties[name]}"

    edited = []
    for statement in statements:
        name = net_name(statement)
        if name in changed:
            edited.append([first_line(name) + " ;"])
        else:
            edited.append(statement)
    body = [line for statement in edited for line in statement]
    Path(args.edited).write_text("\n".join(head + [f"NETS {len(edited)} ;"] + body + ["END NETS"] + tail) + "\n")
    Path(args.changed).write_text("\n".join(sorted(changed)) + "\n")

    # Write the scratch DEF: the changed nets alone stay regular, every other net becomes special wiring
    widths, _ = read_widths(args.tech_lef)
    vias = read_vias(head, args.tech_lef)
    special_start = next(index for index, line in enumerate(head) if line.startswith("SPECIALNETS "))
    special_end = next(index for index, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    special_count = int(head[special_start].split()[1])
    held = []
    shapes = 0
    for statement in statements:
        name = net_name(statement)
        if name in changed:
            continue
        rects, placed = wiring_shapes(routing_text(statement), widths, vias)
        use = re.search(r"\+ USE (\w+)", properties[name])
        lines = [first_line(name).split(" + ")[0] + (f" + USE {use.group(1)}" if use else "")]
        for layer, x1, y1, x2, y2 in rects:
            lines.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for via, x, y in placed:
            lines.append(f"      + ROUTED {vias[via][0]} 0 ( {x} {y} ) {via}")
        lines[-1] += " ;"
        held.append(lines)
        shapes += len(rects) + len(placed)
    scratch_head = (head[:special_start] + [f"SPECIALNETS {special_count + len(held)} ;"]
                    + head[special_start + 1:special_end] + [line for lines in held for line in lines] + head[special_end:])
    regular = [[first_line(name) + " ;"] for name in sorted(changed)]
    Path(args.scratch).write_text("\n".join(scratch_head + [f"NETS {len(regular)} ;"]
                                            + [line for lines in regular for line in lines] + ["END NETS"] + tail) + "\n")
    print(f"metal-apply: {len(held)} nets held as special wiring with {shapes} shapes, {len(regular)} left to route")


if __name__ == "__main__":
    main()
