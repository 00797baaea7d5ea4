#!/usr/bin/env python3
"""Write a copy of a database netlist with one register input tied low again by a tie cell of its own."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist as nl  # noqa: E402


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--flop", default="u_out_stage/g_row[7].row_data[62]",
                        help="register name without its cell-kind suffix")
    parser.add_argument("--pin", default="D")
    args = parser.parse_args()
    netlist = nl.Netlist(args.netlist)
    drivers, _ = nl.connectivity(netlist)

    # Find the register and check that its input is driven by logic today
    key = args.flop.replace("[", "\\[").replace("]", "\\]")
    found = [name for name, (master, _) in netlist.instances.items()
             if nl.SEQUENTIAL.match(master) and re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name) == key]
    if len(found) != 1:
        sys.exit(f"clip_merged_constant: {len(found)} registers named {args.flop} in {args.netlist}")
    flop = found[0]
    net = netlist.instances[flop][1].get(args.pin)
    driver = drivers.get(net)
    if driver and driver[0] and nl.TIE.match(netlist.instances[driver[0]][0]):
        sys.exit(f"clip_merged_constant: {flop}/{args.pin} is tied already in {args.netlist}")

    # Tie the pin to a new TIELO cell, as the database had it before the patch
    text = Path(args.netlist).read_text()
    pattern = rf"^(\s*\w+\s+{re.escape(verilog_name(flop))}\s*\()(.*?);"
    match = re.search(pattern, text, flags=re.M | re.S)
    if not match:
        sys.exit(f"clip_merged_constant: the statement of {flop} is not found in {args.netlist}")
    tie_net = "clip_merged_constant_low"
    body, count = re.subn(rf"\.{args.pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{args.pin}({tie_net})", match.group(2))
    if count != 1:
        sys.exit(f"clip_merged_constant: {count} {args.pin} pins on {flop}")
    tie = f" TIELOx1_ASAP7_75t_R {verilog_name(flop + '_clip_merged_constant')} (.L({tie_net}));\n"
    text = text[:match.start(2)] + body + text[match.end(2):match.end()] + "\n" + tie + text[match.end() + 1:]
    text = re.sub(r"^(module [^;]*;)", rf"\1\n wire {tie_net};", text, count=1, flags=re.M | re.S)
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    print(f"clip_merged_constant: tied {flop}/{args.pin} low (it was on {net}) in {args.target}")


if __name__ == "__main__":
    main()
