# ============================================================================
# netlist.py : gate-level Verilog reader for the project's checks
# ============================================================================

import gzip
import re
from pathlib import Path

# ============================================================================
# Cell pin directions from LEF
# ============================================================================


def read_lef_outputs(paths):
    """Map each LEF macro to the set of its output pins."""
    outputs = {}
    macro = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return outputs


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "reg"}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


def bits(name, high, low):
    if high is None:
        return [name]
    high = int(high)
    low = int(low)
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net


def expand(expression, widths):
    """Split a connection expression into single-bit net names, MSB first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = [part for part in expression[1:-1].split(",")]
        result = []
        for part in parts:
            result += expand(part, widths)
        return result
    match = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", expression)
    if match:
        return list(reversed(bits(normalize(match.group(1)), match.group(2), match.group(3))))
    match = re.fullmatch(r"(\\?\S+?)\s*\[(\d+)\]", expression)
    if match:
        return [f"{normalize(match.group(1))}[{match.group(2)}]"]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ_]+", expression):
        return ["<const>"]
    name = normalize(expression)
    if name in widths:
        return list(reversed(widths[name]))
    return [name]


def read_verilog(path):
    """Read a flat or hierarchical gate-level netlist into Modules."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        widths = {}
        for port in PORT.finditer(body):
            names = bits(port.group(4), port.group(2), port.group(3))
            widths[port.group(4)] = names
            if port.group(1) == "input":
                module.inputs += names
            else:
                module.outputs += names
        for wire in re.finditer(r"^\s*wire\s+\[(\d+):(\d+)\]\s+(\S+?)\s*;", body, re.M):
            widths[normalize(wire.group(3))] = bits(normalize(wire.group(3)), wire.group(1), wire.group(2))
        for assign in ASSIGN.finditer(body):
            left = expand(assign.group(1), widths)
            right = expand(assign.group(2), widths)
            for target, source in zip(left, right):
                module.assigns.append((target, source))
        for instance in INSTANCE.finditer(body):
            cell = instance.group(1)
            if cell in KEYWORDS:
                continue
            pins = {}
            for connection in CONNECTION.finditer(instance.group(3)):
                pins[connection.group(1)] = expand(connection.group(2), widths)
            module.instances.append((cell, normalize(instance.group(2)), pins))
        modules[module.name] = module
    return modules


def is_register(cell):
    return bool(re.match(r"(DFF|SDF)", cell))


# ============================================================================
# Register depth
# ============================================================================


def register_depths(module, outputs, starts, stop, boundary_pins=None):
    """Fewest registers from the start nets to each stop register or boundary pin.

    The fewest, not the most, because hold loops and counters would make the
    longest count unbounded, while the first cycle in which an input can reach
    a register is its latency. A stop register reached through k registers
    has depth k + 1.
    """
    loads = {}
    for cell, name, pins in module.instances:
        for pin, nets in pins.items():
            if pin in outputs.get(cell, set()):
                continue
            for net in nets:
                loads.setdefault(net, []).append((cell, name, pin))
    for target, source in module.assigns:
        loads.setdefault(source, []).append(("<assign>", target, ""))
    drives = {}
    for cell, name, pins in module.instances:
        drives[name] = [net for pin, nets in pins.items() if pin in outputs.get(cell, set()) for net in nets]

    depth = {}
    results = {}
    current = list(starts)
    registers = 0
    while current:
        following = []
        while current:
            net = current.pop()
            if net in depth:
                continue
            depth[net] = registers
            for cell, name, pin in loads.get(net, []):
                if cell == "<assign>":
                    current.append(name)
                    continue
                if boundary_pins and cell in boundary_pins:
                    key = f"{name}/{pin}"
                    results.setdefault(key, registers)
                    continue
                if is_register(cell):
                    if pin != "D":
                        continue
                    if stop(name):
                        results.setdefault(name, registers + 1)
                        continue
                    following += drives[name]
                else:
                    current += drives[name]
        current = [net for net in following if net not in depth]
        registers += 1
    return results
