"""Input pins, output pin and output function of standard cells, read from the kit's slow Liberty files."""

import gzip
import re
from itertools import product
from pathlib import Path

FLAVOUR_VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PIN = re.compile(r"\n\s*pin \((\w+)\)\s*\{")


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(folder, names):
    """Return {name: (inputs, output, function)} for every named cell of the folder's SS files."""
    wanted = set(names)
    found = {}
    for vt in sorted({FLAVOUR_VT[name.rsplit("_", 1)[1]] for name in wanted}):
        for path in sorted(Path(folder).glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")):
            text = read(path)
            for name in sorted(wanted - found.keys()):
                start = text.find(f"cell ({name})")
                if start < 0:
                    continue
                end = text.find("\n  cell (", start + 1)
                body = text[start:end if end >= 0 else len(text)]
                starts = [match.start() for match in PIN.finditer(body)] + [len(body)]
                inputs, output, function = [], None, None
                for first, last in zip(starts, starts[1:]):
                    section = body[first:last]
                    pin = PIN.match(section).group(1)
                    direction = re.search(r"direction : (\w+);", section).group(1)
                    if direction == "input":
                        inputs.append(pin)
                    elif direction == "output":
                        output = pin
                        function = re.search(r'\n\s*function : "([^"]+)"', section).group(1)
                if output is None:
                    raise ValueError(f"{path}: cell {name} has no output function")
                found[name] = (sorted(inputs), output, function)
    missing = wanted - found.keys()
    if missing:
        raise ValueError(f"not in the Liberty files of {folder}: {sorted(missing)}")
    return found


def evaluate(function, values):
    """Value of a Liberty function for {pin: 0 or 1}."""
    if not re.fullmatch(r"[A-Za-z0-9_!*+() ]+", function):
        raise ValueError(f"unreadable Liberty function: {function}")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match.group(0)!r}]", function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return int(bool(eval(expression, {"values": values})))


def truth_table(function, inputs):
    """Output of a function for every input combination, in counting order."""
    return [evaluate(function, dict(zip(inputs, bits))) for bits in product((0, 1), repeat=len(inputs))]
