"""Structural Verilog netlists of standard cells: instances, pins, nets and cell functions."""

import re
from pathlib import Path

import liberty_functions

STATEMENT_END = re.compile(r";")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
BUS_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}(?:\s*\[\d+\])?|\d+'b[01])?\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)

# Cells whose outputs start a cone: flops, latches, clock gates, memories and ties
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT = re.compile(r"^rd_out")


def plain(name):
    """A name as the layout database holds it: an escaped identifier keeps its brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name.replace(" ", "")


class Netlist:
    """One flat module: ports, and each instance with its master and {pin: net}."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            declaration = PORT_DECLARATION.match(statement)
            if declaration:
                direction, high, low, names = declaration.groups()
                for name in (plain(word) for word in names.split(",")):
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                        range(int(low), int(high) + 1)]
                    (self.inputs if direction == "input" else self.outputs).extend(bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.assigns.append((plain(left), plain(right)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: unread statement: {statement[:120]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, bits in BUS_CONNECTION.findall(connections):
                nets = [plain(bit) for bit in bits.split(",")]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            connections = BUS_CONNECTION.sub("", connections)
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = plain(net)
            self.instances[plain(name)] = (master, pins)
        if self.assigns:
            raise ValueError(f"{path}: {len(self.assigns)} assign statements, which this reader does not follow")

    def masters(self):
        return {master for master, _ in self.instances.values()}


def output_pins(master, pins):
    """The pins of an instance that drive its nets."""
    if master.startswith("fakeram"):
        return [pin for pin in pins if MACRO_OUTPUT.match(pin)]
    return [pin for pin in pins if pin in OUTPUT_PINS]


def connectivity(netlist):
    """{net: (instance, pin)} of drivers and {net: [(instance, pin)]} of loads; input ports drive their nets."""
    drivers, loads = {}, {}
    for port in netlist.inputs:
        drivers[port] = ("", port)
    for name, (master, pins) in netlist.instances.items():
        outputs = set(output_pins(master, pins))
        for pin, net in pins.items():
            if pin in outputs:
                if net in drivers:
                    raise ValueError(f"net {net} has two drivers: {drivers[net]} and {name}/{pin}")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port in netlist.outputs:
        loads.setdefault(port, []).append(("", port))
    return drivers, loads


def cell_functions(folder, masters):
    """{master: (inputs, {output: compiled function})} of the combinational masters, every output."""
    wanted = {master for master in masters
              if not SEQUENTIAL.match(master) and not PHYSICAL.match(master) and not TIE.match(master)}
    compiled = {}
    for vt in sorted({liberty_functions.FLAVOUR_VT[name.rsplit("_", 1)[1]] for name in wanted}):
        for path in sorted(Path(folder).glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")):
            text = liberty_functions.read(path)
            for master in sorted(wanted - compiled.keys()):
                start = text.find(f"cell ({master})")
                if start < 0:
                    continue
                end = text.find("\n  cell (", start + 1)
                body = text[start:end if end >= 0 else len(text)]
                starts = [match.start() for match in liberty_functions.PIN.finditer(body)] + [len(body)]
                inputs, outputs = [], {}
                for first, last in zip(starts, starts[1:]):
                    section = body[first:last]
                    pin = liberty_functions.PIN.match(section).group(1)
                    direction = re.search(r"direction : (\w+);", section).group(1)
                    if direction == "input":
                        inputs.append(pin)
                    elif direction == "output":
                        function = re.search(r'\n\s*function : "([^"]+)"', section).group(1)
                        expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", function)
                        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                        outputs[pin] = eval(f"lambda v, m: ({expression}) & m")
                if not outputs:
                    raise ValueError(f"{path}: cell {master} has no output function")
                compiled[master] = (sorted(inputs), outputs)
    missing = wanted - compiled.keys()
    if missing:
        raise ValueError(f"not in the Liberty files of {folder}: {sorted(missing)}")
    return compiled
