#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with two inputs of one gate swapped."""

import argparse
import re
import sys
from pathlib import Path

# A21 cells: the lone B input and the A1 input of the AND or OR pair are not interchangeable
GATE = re.compile(r"^\s*((?:AO|OA|AOI|OAI)21x\w*_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)\)\s*$", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--within", default="", help="instance name prefix, such as u_correct/")
    args = parser.parse_args()
    source, target = args.source, args.target
    statements = Path(source).read_text().split(";")

    # Swap the A1 and B nets of the first such gate whose two nets differ
    for index, statement in enumerate(statements):
        match = GATE.match(statement)
        if not match or not match.group(2).lstrip("\\").startswith(args.within):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        if "A1" not in pins or "B" not in pins or pins["A1"] == pins["B"]:
            continue
        swapped = re.sub(r"\.A1\s*\(\s*[^()]*?\s*\)", "\0A1", statement)
        swapped = re.sub(r"\.B\s*\(\s*[^()]*?\s*\)", lambda _: f".A1({pins['B']} )", swapped)
        swapped = swapped.replace("\0A1", f".B({pins['A1']} )")
        statements[index] = swapped
        break
    else:
        sys.exit(f"swap_gate_inputs: no A21 gate{' under ' + args.within if args.within else ''} found in {source}")

    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(";".join(statements))
    print(f"swap_gate_inputs: {match.group(2)} ({match.group(1)}): A1 {pins['A1']} and B {pins['B']} swapped in {target}")


if __name__ == "__main__":
    main()
