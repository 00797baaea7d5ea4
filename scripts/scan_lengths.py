#!/usr/bin/env python3
"""Write the scan chain lengths of a chain order file as a SystemVerilog include."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_COUNT = 16


def read_chains(path):
    """Positions and clocks of every chain in a chain, position, instance, clock table."""
    positions = defaultdict(list)
    clocks = defaultdict(set)
    instances = set()
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            errors.append(f"line {number}: {len(fields)} fields, expected 4")
            continue
        chain, position, instance, clock = fields
        if instance in instances:
            errors.append(f"line {number}: {instance} is listed twice")
        instances.add(instance)
        positions[int(chain)].append(int(position))
        clocks[int(chain)].add(clock)
    return positions, clocks, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain order file (scan_chains.tsv)")
    parser.add_argument("include", help="include file to write")
    args = parser.parse_args()

    positions, clocks, errors = read_chains(args.chains)

    # Check that the chains are numbered 0 to 15, each with positions 0 to n-1 and a single clock
    if sorted(positions) != list(range(CHAIN_COUNT)):
        errors.append(f"chains {sorted(positions)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain, taken in sorted(positions.items()):
        if sorted(taken) != list(range(len(taken))):
            errors.append(f"chain {chain}: positions are not 0 to {len(taken) - 1}")
        if len(clocks[chain]) != 1:
            errors.append(f"chain {chain}: clocks {', '.join(sorted(clocks[chain]))}")
    if errors:
        for error in errors:
            print(f"scan_lengths: {args.chains}: {error}", file=sys.stderr)
        sys.exit(1)

    lengths = [len(positions[chain]) for chain in range(CHAIN_COUNT)]
    clock_names = [next(iter(clocks[chain])) for chain in range(CHAIN_COUNT)]
    for chain in range(CHAIN_COUNT):
        print(f"scan_lengths: chain {chain:2d} {clock_names[chain]:<8} {lengths[chain]:5d} flops")
    names = ", ".join(f'"{name}"' for name in clock_names)
    text = (
        f"// Scan chain lengths of {args.chains}\n"
        f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{{{names}}};\n"
    )
    Path(args.include).parent.mkdir(parents=True, exist_ok=True)
    Path(args.include).write_text(text)
    print(f"scan_lengths: {CHAIN_COUNT} chains, {sum(lengths):,} flops, {min(lengths)} to {max(lengths)} a chain, "
          f"written to {args.include}")


if __name__ == "__main__":
    main()
