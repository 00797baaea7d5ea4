#!/usr/bin/env python3
"""The patch's SAT proof on nets of wide support: an AND of 18 inputs taken in two orders must be proved
equal, and against it a tie low, which differs only where all 18 inputs are 1 and which random signatures
of 2,048 cycles almost never tell apart, must be refuted. Exits 1 with the refuted pair, as the patch then copies the gate."""

import argparse
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import clip_patch  # noqa: E402
import netlist as nl  # noqa: E402

INPUTS = 18
AND = "AND2x2_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"


def and_tree(order):
    """A chain of AND2 cells over the inputs in the given order."""
    lines, previous = [], f"a[{order[0]}]"
    for index, bit in enumerate(order[1:]):
        output = "y" if index == INPUTS - 2 else f"n{index}"
        lines.append(f"  {AND} g{index} (.A({previous}), .B(a[{bit}]), .Y({output}));")
        previous = output
    wires = ", ".join(f"n{index}" for index in range(INPUTS - 2))
    return (f"module top (a, y);\n  input [{INPUTS - 1}:0] a;\n  output y;\n  wire {wires};\n"
            + "\n".join(lines) + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="folder of the installed kit's Liberty files")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as folder:
        paths = {}
        for name, text in (("new", and_tree(list(range(INPUTS)))),
                           ("same", and_tree(list(reversed(range(INPUTS))))),
                           # A tie low: differs from the AND only where all 18 inputs are 1, one value in
                           # 262,144, which 2,048 random cycles miss with a chance of 99.2%
                           ("wrong", f"module top (a, y);\n  input [{INPUTS - 1}:0] a;\n  output y;\n"
                                     f"  {TIE} t0 (.L(y));\nendmodule\n")):
            paths[name] = Path(folder) / f"{name}.v"
            paths[name].write_text(text)
        designs = {name: clip_patch.Design(path) for name, path in paths.items()}
    clip_patch.FUNCTIONS.update(nl.cell_functions(args.liberty, {AND}))
    equal = clip_patch.same_function(designs["new"], "y", designs["same"], "y")
    print(f"clip-sat-proof: AND of {INPUTS} inputs against the same in reverse order: "
          f"{'proved equal' if equal else 'NOT proved'}")
    if not equal:
        sys.exit("clip-sat-proof: FAIL, two equal nets were not proved equal")
    wrong = clip_patch.same_function(designs["new"], "y", designs["wrong"], "y")
    print(f"clip-sat-proof: AND of {INPUTS} inputs against a tie low: "
          f"{'proved equal' if wrong else 'refuted'}")
    print(f"clip-sat-proof: SAT runs {dict(clip_patch.PROOFS)}")
    if wrong:
        sys.exit("clip-sat-proof: FAIL, two different nets were proved equal")
    print("clip-sat-proof: refuted the planted pair, so the patch copies such a gate")
    sys.exit(1)


if __name__ == "__main__":
    main()
