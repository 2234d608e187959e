#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : fan-in cones of a functional ECO, for the layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SYNCHRONIZERS = r"u_sync|reset_sync\."
CORE_FLOP = "SDFHx1_ASAP7_75t_L"
SYNC_FLOP = "DFFHQNx1_ASAP7_75t_L"
PORT_BUFFER = r"^(BUF|HB)"
CELL_KIND = re.compile(r"^([A-Z0-9]+?)x(?:\d+p\d+|p\d+|\d+)f?_ASAP7_75t_\w+$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$")


def eco_name(kind, name):
    """Layout name of a synthesis gate or net, under the eco_ prefix."""
    return f"eco_{kind}_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def cell_kind(master):
    """Function of a library cell, whatever its drive strength and Vt."""
    match = CELL_KIND.match(master)
    return match.group(1) if match else master


class Structure:
    """Structural keys of a netlist's nets, from registers and ports up.

    Nets with equal keys compute the same function of the same register
    outputs and ports: the key holds the kind of the driving cell and the
    keys of its inputs, where inputs that the cell treats alike (A1 and A2 of
    an AO21, every input of an AND5) are sorted. Buffers pass their input's
    key on, so hold and repair buffers in the layout change nothing.
    """

    def __init__(self, cells, drivers, outputs, ports):
        self.cells = cells
        self.drivers = drivers
        self.outputs = outputs
        self.ports = set(ports)
        self.keys = {}
        self.ids = {}

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current not in self.drivers:
                # Constants and the tiles' outputs match nothing
                known = current in self.ports
                self.keys[current] = self.intern(("port", current) if known else ("open", id(self), current))
                stack.pop()
                continue
            name, pin = self.drivers[current]
            cell, pins = self.cells[name]
            kind = cell_kind(cell)
            if netlist.is_register(cell):
                self.keys[current] = self.intern(("register", name, pin))
                stack.pop()
                continue
            inputs = [(other, nets[0]) for other, nets in pins.items()
                      if other not in self.outputs.get(cell, ()) and nets]
            waiting = [source for _, source in inputs if source not in self.keys]
            if waiting:
                stack += waiting
                continue
            if kind in BUFFERS:
                self.keys[current] = self.keys[inputs[0][1]]
            else:
                groups = {}
                for other, source in inputs:
                    group = "" if SYMMETRIC.match(kind) else re.sub(r"\d+$", "", other)
                    groups.setdefault(group, []).append(self.keys[source])
                self.keys[current] = self.intern(
                    (kind, pin, tuple(sorted((group, tuple(sorted(keys))) for group, keys in groups.items()))))
            stack.pop()
        return self.keys[net]

    def intern(self, item):
        return self.ids.setdefault(item, len(self.ids))

    def driven_by_logic(self, net):
        if net not in self.drivers:
            return False
        cell = self.cells[self.drivers[net][0]][0]
        return not netlist.is_register(cell) and cell_kind(cell) not in BUFFERS


def drivers(module, outputs):
    found = {}
    for cell, name, pins in module.instances:
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    found[net] = (name, pin)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--changed", required=True, help="released registers whose next state changed")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = netlist.read_lef_outputs(args.lef)
    eco = next(iter(netlist.read_verilog(args.netlist).values()))
    layout = next(iter(netlist.read_verilog(args.layout).values()))
    outputs.setdefault("mxu_tile", set())

    eco_cells = {name: (cell, pins) for cell, name, pins in eco.instances}
    layout_cells = {name: (cell, pins) for cell, name, pins in layout.instances}
    eco_drivers = drivers(eco, outputs)

    # ========================================================================
    # New and changed registers
    # ========================================================================

    new = sorted(name for name, (cell, _) in eco_cells.items()
                 if netlist.is_register(cell) and name not in layout_cells)
    changed = read_list(args.changed)
    missing = [name for name in changed if name not in eco_cells or name not in layout_cells]
    if missing:
        sys.exit(f"eco_cone: changed registers missing from a netlist: {', '.join(missing)}")

    # ========================================================================
    # Leaves in the layout
    # ========================================================================

    # A port is met behind its buffer where the layout has one, since every
    # load of the released logic hangs there
    def port_net(port):
        loads = [(cell, pins) for cell, pins in layout_cells.values()
                 if any(port in nets for pin, nets in pins.items() if pin not in outputs.get(cell, ()))]
        if len(loads) == 1 and re.match(PORT_BUFFER, loads[0][0]):
            return loads[0][1]["Y"][0]
        return port

    def register_output(name):
        cell, pins = layout_cells[name]
        return pins["QN"][0]

    # The released layout already computes much of the cones (the depth
    # guard's compare, the address decode), and a cone stops at a net whose
    # structure the layout has, at the net of the gate that drives it there
    layout_drivers = drivers(layout, outputs)
    layout_structure = Structure(layout_cells, layout_drivers, outputs, layout.inputs)
    eco_structure = Structure(eco_cells, eco_drivers, outputs, eco.inputs)
    released_logic = {}
    for net in sorted(layout_drivers):
        if layout_structure.driven_by_logic(net):
            released_logic.setdefault(layout_structure.key(net), net)
    eco_structure.ids = layout_structure.ids

    # ========================================================================
    # Cones
    # ========================================================================

    cone = set()
    net_map = {}
    leaves = {"register": set(), "port": set(), "logic": set()}
    pending = [eco_cells[name][1]["D"][0] for name in new + changed]
    pending += [eco_cells[name][1]["QN"][0] for name in new]
    while pending:
        net = pending.pop()
        if net in net_map:
            continue
        if net == "<const>":
            sys.exit("eco_cone: a constant in a cone has no tie cell")
        if net not in eco_drivers:
            if net not in eco.inputs:
                sys.exit(f"eco_cone: net {net} has no driver")
            net_map[net] = port_net(net)
            leaves["port"].add(net)
            continue
        name, pin = eco_drivers[net]
        cell, pins = eco_cells[name]
        if netlist.is_register(cell) and name not in new:
            if name not in layout_cells:
                sys.exit(f"eco_cone: register {name} is not in the layout")
            net_map[net] = register_output(name)
            leaves["register"].add(name)
            continue
        if not netlist.is_register(cell) and eco_structure.key(net) in released_logic:
            net_map[net] = released_logic[eco_structure.key(net)]
            leaves["logic"].add(net)
            continue
        net_map[net] = eco_name("net", net)
        if netlist.is_register(cell):
            continue
        cone.add(name)
        for other, nets in pins.items():
            if other not in outputs.get(cell, ()):
                pending += nets

    layout_nets = {net for _, pins in layout_cells.values() for nets in pins.values() for net in nets}
    clashes = sorted([name for name in (eco_name("gate", name) for name in cone) if name in layout_cells]
                     + [name for name in net_map.values() if name.startswith("eco_") and name in layout_nets])
    if clashes:
        sys.exit(f"eco_cone: names taken in the layout: {', '.join(clashes[:5])}")

    # ========================================================================
    # Edit list
    # ========================================================================

    lines = [
        "# Edits of the depth error log ECO on the released layout, one Tcl list a line.",
        "# Lines: register NAME MASTER CLOCK D QN, cell NAME MASTER {PIN NET ...}, reconnect NAME PIN NET.",
        "# Nets named eco_* are new, and the others are nets of the released layout.",
    ]
    for name in new:
        cell, pins = eco_cells[name]
        master = SYNC_FLOP if re.search(SYNCHRONIZERS, name) else CORE_FLOP
        clock = "reg_clk" if pins["CLK"][0] == "reg_clk" else "clk"
        lines.append(f"register {{{name}}} {master} {clock} {{{net_map[pins['D'][0]]}}} {{{net_map[pins['QN'][0]]}}}")
    for name in sorted(cone):
        cell, pins = eco_cells[name]
        connections = " ".join(f"{pin} {{{net_map[nets[0]]}}}" for pin, nets in sorted(pins.items()) if nets)
        lines.append(f"cell {eco_name('gate', name)} {cell} {{{connections}}}")
    for name in changed:
        lines.append(f"reconnect {{{name}}} D {{{net_map[eco_cells[name][1]['D'][0]]}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"eco_cone: {len(new)} new registers, {len(changed)} changed, {len(cone)} cone cells, "
          f"{len(leaves['register'])} released registers, {len(leaves['port'])} ports and "
          f"{len(leaves['logic'])} released logic nets as leaves")


if __name__ == "__main__":
    main()
