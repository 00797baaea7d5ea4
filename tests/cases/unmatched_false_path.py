#!/usr/bin/env python3
"""Write a copy of an SDC with a false path to a pin that the design lacks."""

import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    text += "\n# Exception on a pin that does not exist\nset_false_path -to [get_pins u_out_stage/no_such_flop/D]\n"
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"unmatched_false_path: {target} written")


if __name__ == "__main__":
    main()
