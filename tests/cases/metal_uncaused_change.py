#!/usr/bin/env python3
"""Copy of the metal-only ECO's DEF with one cell moved or one net rerouted that the stage never changed."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("target")
    parser.add_argument("--changed", required=True, help="nets that the stage changed")
    parser.add_argument("--change", choices=("move", "reroute"), required=True)
    args = parser.parse_args()
    changed = set(Path(args.changed).read_text().split())
    text = Path(args.def_path).read_text()

    # Move the first placed logic cell by one site
    if args.change == "move":
        pattern = re.compile(r"(^\s*- (\S+) (\S+) \+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
        for match in pattern.finditer(text):
            if re.match(r"(TAPCELL|FILLER|DECAP)", match.group(3)) or match.group(2).startswith("spare_"):
                continue
            moved = match.group(1) + f"{int(match.group(4)) + 54} {match.group(5)}" + match.group(6)
            Path(args.target).write_text(text[:match.start()] + moved + text[match.end():])
            print(f"metal_uncaused_change: moved {match.group(2)} by one site in {args.target}")
            return 0
        sys.exit("metal_uncaused_change: no placed logic cell found")

    # Stretch the first straight wire of a net outside the changed list by one track
    nets = text.index("\nNETS ")
    pattern = re.compile(r"^\s*- (\S+) .*?;$", re.M | re.S)
    for match in pattern.finditer(text, nets):
        name = match.group(1)
        if name in changed:
            continue
        wire = re.search(r"\+ ROUTED (M\d) \( (-?\d+) (-?\d+) \) \( \* (-?\d+) \)", match.group(0))
        if not wire:
            continue
        start = match.start() + wire.start(4)
        end = match.start() + wire.end(4)
        Path(args.target).write_text(text[:start] + str(int(wire.group(4)) + 36) + text[end:])
        print(f"metal_uncaused_change: rerouted {name} on {wire.group(1)} in {args.target}")
        return 0
    sys.exit("metal_uncaused_change: no routed net outside the changed list found")


if __name__ == "__main__":
    sys.exit(main())
