#!/usr/bin/env python3
"""Instance power table with every instance's power scaled, and one instance raised by some mW."""
import sys

source, target, scale, added_mw = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
with open(source) as table, open(target, "w") as out:
    out.write(table.readline())
    raised = False
    for line in table:
        fields = line.rstrip("\n").split("\t")
        total = float(fields[5]) * scale
        if not raised and fields[1].startswith("fakeram"):
            total += added_mw * 1e-3
            raised = True
        fields[5] = repr(total)
        out.write("\t".join(fields) + "\n")
print(f"power_table_raised: wrote {target}, power scaled by {scale}, {added_mw} mW added to one macro")
