#!/usr/bin/env python3
"""Write a copy of a routed netlist in which one scan chain skips a flop."""

import argparse
import re
import sys
from pathlib import Path


def find_instance(text, name):
    """Span of an instance statement, by its plain or escaped name."""
    pattern = rf"^\s*\w+\s+(?:\\{re.escape(name)}|{re.escape(name)})\s+\("
    match = re.search(pattern, text, flags=re.M)
    if not match:
        sys.exit(f"skip_scan_flop: no instance {name} in the netlist")
    return match.start(), text.index(";", match.end())


def scan_input(text, span):
    match = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[span[0]:span[1]])
    if not match:
        sys.exit("skip_scan_flop: instance without an SI pin")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order file (scan_chains.tsv)")
    parser.add_argument("target")
    parser.add_argument("--chain", type=int, default=9)
    args = parser.parse_args()

    # Take two neighbours from the middle of the chain
    order = {}
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) != 4 or int(fields[0]) != args.chain:
            continue
        order[int(fields[1])] = fields[2]
    if len(order) < 3:
        sys.exit(f"skip_scan_flop: chain {args.chain} has {len(order)} flops")
    position = len(order) // 2
    skipped, receiver = order[position - 1], order[position]

    # Feed the receiver's SI from the net that feeds the skipped flop's SI, so the chain is a flop shorter
    text = Path(args.netlist).read_text()
    feed = scan_input(text, find_instance(text, skipped)).group(1)
    start, end = find_instance(text, receiver)
    pin = scan_input(text, (start, end))
    text = text[:start + pin.start(1)] + feed + text[start + pin.end(1):]

    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    print(f"skip_scan_flop: chain {args.chain} skips position {position - 1} ({skipped}), "
          f"{len(order)} flops now shift as {len(order) - 1}, in {args.target}")


if __name__ == "__main__":
    main()
