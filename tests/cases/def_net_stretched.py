#!/usr/bin/env python3
"""Routed DEF with the first routed segment of the signal nets drawn 1 mm longer."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
segment = re.compile(r"^(\s*\+ ROUTED \S+ \( )(-?\d+)( \S+ \) \( )(-?\d+)( \* \))")
done = False
with open(source) as inp, open(target, "w") as out:
    in_nets = False
    for line in inp:
        if line.startswith("NETS "):
            in_nets = True
        if in_nets and not done:
            match = segment.match(line)
            if match:
                # A horizontal segment: move its far end 1 mm (1,000,000 units at 1,000 per um) further along
                start, end = int(match.group(2)), int(match.group(4))
                end += 1_000_000 if end >= start else -1_000_000
                line = f"{match.group(1)}{start}{match.group(3)}{end}{match.group(5)}{line[match.end():]}"
                done = True
        out.write(line)
if not done:
    sys.exit("def_net_stretched: no horizontal routed segment found")
print(f"def_net_stretched: wrote {target} with one segment 1 mm longer")
