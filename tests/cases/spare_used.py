#!/usr/bin/env python3
"""Write a copy of a database netlist in which a functional gate takes one input from a spare's output."""

import argparse
import re
import sys
from pathlib import Path


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def statement(text, name):
    match = re.search(rf"^(\s*\w+\s+{re.escape(verilog_name(name))}\s*\()(.*?)\);", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"spare_used: no instance {name}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--spare", default="spare_1_inv")
    parser.add_argument("--output", default="Y", help="output pin of the spare")
    parser.add_argument("--gate", help="functional gate to rewire (the first functional inverter by default)")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    net = "spare_used_net"

    # Find a functional gate: the first inverter of a unit, outside the clock tree and the spares
    gate = args.gate
    if gate is None:
        found = re.search(r"^\s*INVx\w+\s+\\(u_\S+)\s+\(\.A\(", text, flags=re.M)
        if not found:
            sys.exit("spare_used: no functional inverter in the netlist")
        gate = found.group(1).replace("[", "\\[").replace("]", "\\]")

    # Give the spare's output a net, then move the gate's first input onto it
    spare = statement(text, args.spare)
    if f".{args.output}(" in spare.group(2):
        sys.exit(f"spare_used: {args.spare} has its {args.output} connected already")
    text = text[:spare.end(2)] + f",\n    .{args.output}({net})" + text[spare.end(2):]
    target = statement(text, gate)
    body, count = re.subn(r"^(\s*\.\w+\()(\\\S+\s|[^()\s]+)(\s*\))", rf"\g<1>{net}\g<3>", target.group(2), count=1)
    if count != 1:
        sys.exit(f"spare_used: no input of {gate} to rewire")
    old = re.match(r"^\s*\.(\w+)\(", target.group(2)).group(1)
    text = text[:target.start(2)] + body + text[target.end(2):]
    text = re.sub(r"^(module [^;]*;)", rf"\1\n wire {net};", text, count=1, flags=re.M | re.S)
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    print(f"spare_used: {gate}/{old} now takes {args.spare}/{args.output} (net {net}) in {args.target}")


if __name__ == "__main__":
    main()
