#!/usr/bin/env python3
"""Write copies of a timing model with one arc dropped and of an abstract with one pin moved."""

import re
import sys
from pathlib import Path

DROPPED_PIN = "out_ready"
DROPPED_ARC = "setup_rising"
MOVED_PIN = "out_valid"
MOVE_UM = 1.44


def drop_arc(text):
    """Remove the first timing group of one kind from one pin."""
    pin = re.search(rf'^(\s*)pin\("{re.escape(DROPPED_PIN)}"\) \{{', text, re.M)
    if not pin:
        sys.exit(f"break_views: no pin {DROPPED_PIN} in the model")
    start = text.index("timing_type : " + DROPPED_ARC, pin.end())
    group = text.rindex("timing() {", pin.end(), start)
    depth = 0
    for position in range(group, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
    line_start = text.rindex("\n", 0, group) + 1
    return text[:line_start] + text[position + 2:]


def move_pin(text):
    """Shift every rectangle of one pin up along the edge."""
    match = re.search(rf"^\s*PIN {re.escape(MOVED_PIN)}\s*$(.*?)^\s*END {re.escape(MOVED_PIN)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"break_views: no pin {MOVED_PIN} in the abstract")

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  {x0:g} {y0 + MOVE_UM:g} {x1:g} {y1 + MOVE_UM:g} ;"

    body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    liberty, lef, liberty_copy, lef_copy = (Path(argument) for argument in sys.argv[1:5])
    liberty_copy.parent.mkdir(parents=True, exist_ok=True)
    liberty_copy.write_text(drop_arc(liberty.read_text()))
    print(f"break_views: dropped the {DROPPED_ARC} arc of {DROPPED_PIN} in {liberty_copy}")
    lef_copy.write_text(move_pin(lef.read_text()))
    print(f"break_views: moved {MOVED_PIN} by {MOVE_UM} um in {lef_copy}")


if __name__ == "__main__":
    main()
