#!/usr/bin/env python3
"""Splice the changed nets' new wiring into the patched DEF, once the held wiring is seen unchanged."""

import argparse
import re
import sys
from pathlib import Path

import metal_apply as apply

SPECIAL_PATH = re.compile(r"\+ ROUTED (\S+) (\d+) \( (-?\d+) (-?\d+) \)(?: \( (-?\d+) (-?\d+) \))?(?: (\S+))?$")
SPECIAL_RECT = re.compile(r"\+ ROUTED \+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")


def special_shapes(path, names):
    """Shapes of the named special nets: a rectangle for each wire, with flush ends, and each via."""
    shapes = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            stripped = line.strip().rstrip(";").strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in names else None
                if current is not None:
                    shapes[current] = []
                continue
            if current is None or not stripped.startswith("+ ROUTED"):
                continue
            rect = SPECIAL_RECT.match(stripped)
            if rect:
                layer, x1, y1, x2, y2 = rect.group(1), *map(int, rect.groups()[1:])
                shapes[current].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            wire = SPECIAL_PATH.match(stripped)
            if not wire:
                sys.exit(f"metal-splice FAILED: unread special wiring of {current}: {stripped}")
            layer, width, x1, y1 = wire.group(1), int(wire.group(2)), int(wire.group(3)), int(wire.group(4))
            if wire.group(7):
                shapes[current].append(("via", wire.group(7), x1, y1))
                continue
            x2, y2 = int(wire.group(5)), int(wire.group(6))
            half = width // 2
            if y1 == y2:
                shapes[current].append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                shapes[current].append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    return {name: sorted(value) for name, value in shapes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="patched DEF with the changed nets unrouted")
    parser.add_argument("--scratch", required=True, help="scratch DEF before routing")
    parser.add_argument("--routed", required=True, help="scratch DEF after routing")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = set(Path(args.changed).read_text().split())

    # Check that the router left every held net's wiring as it was
    _, held_statements, _ = apply.split_def(args.edited)
    held = {apply.net_name(statement) for statement in held_statements} - changed
    before = special_shapes(args.scratch, held)
    after = special_shapes(args.routed, held)
    moved = sorted(name for name in held if before.get(name) != after.get(name))
    if len(before) != len(held) or len(after) != len(held):
        sys.exit(f"metal-splice FAILED: {len(held)} held nets, {len(before)} before routing and {len(after)} after")
    if moved:
        sys.exit(f"metal-splice FAILED: the router changed {len(moved)} held nets, such as {moved[:5]}")
    print(f"metal-splice: the wiring of all {len(held)} held nets is unchanged")

    # Take each changed net's statement from the routed scratch DEF
    _, routed_statements, _ = apply.split_def(args.routed)
    routed = {apply.net_name(statement): statement for statement in routed_statements}
    if set(routed) != changed:
        sys.exit(f"metal-splice FAILED: the routed scratch DEF holds {sorted(set(routed) ^ changed)} apart from the changed nets")
    unrouted = sorted(name for name, statement in routed.items() if not apply.routing_text(statement)
                      and len(apply.header_parts(statement)[0]) > 1)
    if unrouted:
        sys.exit(f"metal-splice FAILED: changed nets left unrouted: {unrouted}")
    head, statements, tail = apply.split_def(args.edited)
    spliced = [routed[apply.net_name(statement)] if apply.net_name(statement) in changed else statement
               for statement in statements]
    body = [line for statement in spliced for line in statement]
    Path(args.out).write_text("\n".join(head + [f"NETS {len(spliced)} ;"] + body + ["END NETS"] + tail) + "\n")
    print(f"metal-splice: wrote {args.out} with {len(changed)} nets rerouted")


if __name__ == "__main__":
    main()
