#!/usr/bin/env python3
"""Write a copy of a gate-level netlist in which the out_valid flop loses its reset."""

import re
import sys
from pathlib import Path

# The out_valid register resets synchronously, so its reset arrives on the D pin
FLOP = re.compile(r"^(\s*)(\w+_ASAP7_75t_\w+)\s+(\\?\S*port_valid\$\S*)\s*\(", re.M)


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    match = FLOP.search(text)
    if not match:
        sys.exit(f"cut_reset: no port_valid flop in {source}")

    # Leave the D pin on a net that nothing drives
    end = text.index(";", match.end())
    instance, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(reset_cut_open)", text[match.start():end])
    if count != 1:
        sys.exit(f"cut_reset: {match.group(3)} has no single D pin")
    declaration = f"{match.group(1)}wire reset_cut_open;\n"
    text = text[:match.start()] + declaration + instance + text[end:]

    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"cut_reset: {match.group(3).strip()} ({match.group(2)}) has its D pin left open in {target}")


if __name__ == "__main__":
    main()
