#!/usr/bin/env python3
"""Write a copy of a database netlist with one flop moved onto a neighbouring FIFO row gate's clock."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist as nl  # noqa: E402

ROW = re.compile(r"g_row\\\[(\d+)\\\]")


def verilog_name(name):
    """A net or instance name as Verilog writes it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def clock_gate(netlist, drivers, net):
    """The clock gate behind a clock net, through buffers and inverters."""
    for _ in range(64):
        if net not in drivers or drivers[net][0] == "":
            return None
        master, pins = netlist.instances[drivers[net][0]]
        if master.startswith("ICG"):
            return drivers[net][0]
        if "A" not in pins:
            return None
        net = pins["A"]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--flop", default="u_out_stage/clip_count[0]", help="register name without its cell-kind suffix")
    args = parser.parse_args()
    netlist = nl.Netlist(args.netlist)
    drivers, _ = nl.connectivity(netlist)

    # Find the flop and the gate that clocks it
    key = args.flop.replace("[", "\\[").replace("]", "\\]")
    found = [name for name, (master, _) in netlist.instances.items()
             if master.startswith("SDFH") and re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name) == key]
    if len(found) != 1:
        sys.exit(f"clip_wrong_gate: {len(found)} scan flops named {args.flop} in {args.netlist}")
    flop = found[0]
    unit = flop.split("/", 1)[0]
    own_gate = clock_gate(netlist, drivers, netlist.instances[flop][1]["CLK"])
    own_row = ROW.search(flop)

    # Pick the FIFO row of the same unit nearest in index whose registers hang on another gate
    candidates = []
    for name, (master, pins) in netlist.instances.items():
        row = ROW.search(name)
        if not row or not name.startswith(unit + "/") or not nl.SEQUENTIAL.match(master) or master.startswith("ICG"):
            continue
        gate = clock_gate(netlist, drivers, pins.get("CLK", ""))
        if gate is None or gate == own_gate:
            continue
        distance = abs(int(row.group(1)) - int(own_row.group(1))) if own_row else int(row.group(1))
        candidates.append((distance, name, pins["CLK"], gate))
    if not candidates:
        sys.exit(f"clip_wrong_gate: no FIFO row register of {unit} on another gate than {own_gate}")
    _, neighbour, leaf, gate = min(candidates)

    # Move the flop's clock pin onto that leaf net
    text = Path(args.netlist).read_text()
    pattern = rf"^(\s*SDFH\w+\s+{re.escape(verilog_name(flop))}\s*\()(.*?);"
    match = re.search(pattern, text, flags=re.M | re.S)
    if not match:
        sys.exit(f"clip_wrong_gate: the statement of {flop} is not found in {args.netlist}")
    body, count = re.subn(r"\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".CLK({verilog_name(leaf)})", match.group(2))
    if count != 1:
        sys.exit(f"clip_wrong_gate: {count} CLK pins on {flop}")
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"clip_wrong_gate: moved {flop} from gate {own_gate} to leaf net {leaf} of gate {gate} "
          f"(the clock of {neighbour}) in {args.target}")


if __name__ == "__main__":
    main()
