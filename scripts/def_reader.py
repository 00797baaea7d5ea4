"""Sections of a DEF file that the ECO checks compare."""

import re
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)((?: \+ (?!PLACED|FIXED|COVER|UNPLACED)\S+(?: \S+)?)*)"
                       r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?(?: \+ UNPLACED)?")
# Tap, fill and decap cells carry no logic and are laid anew after every change of the rows
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def sections(path):
    """Return the header lines and each named section of a DEF as a list of statements."""
    text = Path(path).read_text()
    found = {"HEADER": []}
    current = "HEADER"
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if current != "HEADER" and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = "HEADER"
            continue
        if current == "HEADER" and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES",
                                                  "REGIONS", "GROUPS", "TRACKS_SECTION"):
            current = words[0]
            found[current] = []
            continue
        if current == "HEADER":
            found["HEADER"].append(line.strip())
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            found[current].append(" ".join(statement))
            statement = []
    if statement:
        raise ValueError(f"{path}: unterminated statement in {current}")
    return found


def components(path, statements=None):
    """Return {name: (master, status, x, y, orientation)} of every component."""
    if statements is None:
        statements = sections(path)["COMPONENTS"]
    result = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError(f"{path}: unreadable component: {statement[:120]}")
        name, master = match.group(1), match.group(2)
        status = match.group(4) or "UNPLACED"
        x = int(match.group(5)) if match.group(5) else None
        y = int(match.group(6)) if match.group(6) else None
        result[name] = (master, status, x, y, match.group(7))
    return result


def units(path):
    """Database units per micron of a DEF."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"{path}: no UNITS line")
