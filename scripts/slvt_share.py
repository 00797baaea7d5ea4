#!/usr/bin/env python3
"""Share of SLVT standard cells in a gate-level netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "logic"}
CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL|SRAM)$")
# Tap, fill and decap cells carry no logic, so they are left out of both counts
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def verilog_masters(path):
    """Instance count of every master under the top module, through the hierarchy."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Collect the instances of each module
    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] == "endmodule":
            current = None
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            current = re.match(r"\\?[\w$]+", words[1]).group(0)
            modules[current] = Counter()
            continue
        if current is None or words[0] in KEYWORDS or len(words) < 2:
            continue
        if re.match(r"^[A-Za-z_][\w$]*$", words[0]) and "(" in statement:
            modules[current][words[0]] += 1

    # Expand the modules from the top, the one that no other module instantiates
    instantiated = {name for counts in modules.values() for name in counts if name in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        sys.exit(f"slvt_share: {path} has {len(tops)} top modules ({', '.join(tops)})")

    def expand(name):
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in expand(master).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return expand(tops[0])


def def_masters(path):
    """Instance count of every master in the COMPONENTS section of a DEF."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"slvt_share: {path} has no COMPONENTS section")
    return Counter(match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent (35)")
    args = parser.parse_args()

    masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)

    # Count standard cells by Vt flavor
    flavors = Counter()
    left_out = 0
    for master, count in masters.items():
        match = CELL.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavors[match.group(1)] += count
        else:
            left_out += count
    cells = sum(flavors.values())
    if cells == 0:
        sys.exit(f"slvt_share: no standard cells found in {args.design}")
    share = 100.0 * flavors["SL"] / cells

    print(f"slvt_share: {args.design}")
    for flavor in ("R", "L", "SL", "SRAM"):
        print(f"  {flavor:<5} {flavors[flavor]:8d} {100.0 * flavors[flavor] / cells:6.2f} %")
    print(f"  cells {cells:8d} (macros, taps and fill left out: {left_out})")
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.2f}% exceeds {args.limit:.0f}%")
        print("slvt_share: FAILED")
        return 1
    print(f"slvt_share: passed, SLVT share {share:.2f}% (limit {args.limit:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
