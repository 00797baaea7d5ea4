#!/usr/bin/env python3
"""Routed netlist with the first line macro put back as a 256x128."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^(\s*)fakeram7_256x256(\s+\\?u_line_buffers)", re.M)
text, count = pattern.subn(r"\1fakeram_256x128\2", text, count=1)
if count != 1:
    sys.exit("macro_swapped: no line macro found")
open(target, "w").write(text)
print(f"macro_swapped: wrote {target} with one line macro as fakeram_256x128")
