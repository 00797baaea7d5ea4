#!/usr/bin/env python3
"""Write a copy of a database DEF with the spare group nearest a register moved far away or removed."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_spares  # noqa: E402
import def_reader  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("target")
    parser.add_argument("--register", help="register to leave without a group (the one worst off by default)")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--remove", action="store_true", help="remove the group's cells instead of moving them")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    components = def_reader.components(args.def_path)
    units = def_reader.units(args.def_path)
    views = check_spares.read_lef(args.lef or [str(check_spares.KIT_LEF / name) for name in check_spares.DEFAULT_LEFS])

    # Find the centre of every spare group
    members = defaultdict(list)
    for name in components:
        match = check_spares.SPARE.match(name)
        if match:
            members[int(match.group(1))].append(name)
    if not members:
        sys.exit(f"spare_out_of_reach: no spare group in {args.def_path}")
    centres = {}
    for group, names in members.items():
        points = [check_spares.centre(components[name], views, units) for name in names]
        points = [point for point in points if point]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Pick the register whose second group is farthest, unless one is named
    best = None
    for name, record in components.items():
        if not check_spares.REGISTER.match(record[0]) or name.startswith("spare_"):
            continue
        if args.register and name != args.register and not name.startswith(args.register + "$"):
            continue
        where = check_spares.centre(record, views, units)
        if where is None:
            continue
        reaches = sorted((math.hypot(where[0] - x, where[1] - y), group) for group, (x, y) in centres.items())
        second = reaches[1][0] if len(reaches) > 1 else math.inf
        if best is None or second > best[0]:
            best = (second, name, reaches[0][1], where)
    if best is None:
        sys.exit(f"spare_out_of_reach: no placed register {args.register or ''} in {args.def_path}")
    second, register, group, where = best
    if second <= args.reach:
        sys.exit(f"spare_out_of_reach: {register} keeps a second group within {args.reach} um")

    # Move the group to the die corner farthest from the register, or take it out
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", Path(args.def_path).read_text(), re.M)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    corner = max(((x, y) for x in (x0, x1 - 2000) for y in (y0, y1 - 2000)),
                 key=lambda point: math.hypot(point[0] / units - where[0], point[1] / units - where[1]))
    text = Path(args.def_path).read_text()
    for name in members[group]:
        pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;\n)", re.M)
        if args.remove:
            text, count = pattern.subn("", text)
        else:
            text, count = pattern.subn(rf"\g<1>{corner[0]} {corner[1]}\g<4>", text)
        if count != 1:
            sys.exit(f"spare_out_of_reach: {count} placed lines of {name}")
    if args.remove:
        total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)) - len(members[group])
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total} ;", text, count=1, flags=re.M)
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    action = "removed" if args.remove else f"moved to ({corner[0] / units:.1f}, {corner[1] / units:.1f}) um"
    print(f"spare_out_of_reach: group {group}, nearest to {register}, {action}; its next group is {second:.1f} um away "
          f"(in {args.target})")


if __name__ == "__main__":
    main()
