#!/usr/bin/env python3
"""Write a copy of the ECO DEF with one AND-OR cell turned back into a banned AND-OR-invert master."""

import re
import sys
from pathlib import Path


def main():
    source, target, banned_list = sys.argv[1], sys.argv[2], sys.argv[3]
    text = Path(source).read_text()
    banned = [line.strip() for line in Path(banned_list).read_text().splitlines() if line.strip()]

    # Give the first AO211 instance, or else the first AO221, the master of the same flavour that the kit
    # update bans. The ECO puts AO211 cells in place of the banned AOI211, and a layout synthesized on the
    # updated kit may have none.
    for allowed, banned_master in (("AO211x2", "AOI211x1"), ("AO221x1", "AOI221x1")):
        match = re.search(rf"^(\s*- \S+ ){allowed}_ASAP7_75t_(\w+)( )", text, re.M)
        if match:
            break
    else:
        sys.exit("eco_banned_instance: no AO211 or AO221 instance found")
    master = f"{banned_master}_ASAP7_75t_{match.group(2)}"
    if master not in banned:
        sys.exit(f"eco_banned_instance: {master} is not in {banned_list}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text[:match.start()] + match.group(1) + master + match.group(3) + text[match.end():])
    print(f"eco_banned_instance: one {allowed} made a {master} in {target}")


if __name__ == "__main__":
    main()
