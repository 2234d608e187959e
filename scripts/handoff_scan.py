#!/usr/bin/env python3
# ============================================================================
# handoff_scan.py : scan chains traced through a final netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--tile-netlist", help="netlist of the hardened tile placed in --module")
parser.add_argument("--tile-module", default="mxu_tile")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
parser.add_argument("--chain-list", required=True, help="chains as written at stitching")
parser.add_argument("--out", required=True)
args = parser.parse_args()


class TraceError(Exception):
    pass


def fail(message):
    print(f"handoff_scan: FAIL, {message}")
    sys.exit(1)


def is_scan_flop(cell):
    return cell.startswith("SDF")


def port_bits(names):
    """Port bit counts by base name, e.g. {'scan_in': 8}."""
    widths = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        widths[base] = widths.get(base, 0) + 1
    return widths


# ============================================================================
# Connectivity of one module
# ============================================================================

class Design:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.inputs = set(module.inputs)
        self.outputs = set(module.outputs)
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            widths = blocks.get(cell)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    # Bus pins of a block are connected MSB first
                    bit = f"{pin}[{len(nets) - 1 - index}]" if widths and widths.get(pin, 1) > 1 else pin
                    self.pins[(name, bit)] = net
                    if pin in outputs.get(cell, set()) or bit in outputs.get(cell, set()):
                        self.drivers[net] = (cell, name, bit)
                    else:
                        self.loads.setdefault(net, []).append((cell, name, bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("<assign>", target, ""))
            self.drivers[target] = ("<assign>", source, "")

    def net(self, instance, pin):
        if (instance, pin) not in self.pins:
            raise TraceError(f"{instance} has no connection on {pin}")
        return self.pins[(instance, pin)]

    def next_stage(self, net, block):
        """The one scan input that a net reaches through buffers and inverters.

        Returns (kind, object, inverters) with kind flop, block or port.
        """
        start = net
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out"):
                found.append(("port", net, inverters))
            for cell, name, pin in self.loads.get(net, []):
                if cell == "<assign>":
                    pending.append((name, inverters))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, inverters))
                elif cell == block and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inverters))
                elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                    pending.append((self.net(name, "Y"), inverters + cell.startswith("INV")))
        if len(found) != 1:
            raise TraceError(f"net {start} reaches {len(found)} scan inputs, not one")
        return found[0]

    def clock_port(self, net):
        """The input port that a clock net comes from, through buffers and gates."""
        start = net
        for _ in range(1000):
            if net in self.inputs:
                return net
            if net not in self.drivers:
                raise TraceError(f"clock net {net} has no driver")
            cell, name, pin = self.drivers[net]
            if cell == "<assign>":
                net = name
            elif cell.startswith("ICG"):
                net = self.net(name, "CLK")
            elif (name, "A") in self.pins:
                net = self.net(name, "A")
            else:
                raise TraceError(f"clock net {net} is driven by {cell} {name}")
        raise TraceError(f"clock net {start} does not end at a port")


# ============================================================================
# Chains
# ============================================================================

def trace(design, chain, block=None, block_chains=None):
    """Flops of one chain in shift order, with segments and inversions.

    Each flop is (name, clock port). A block's chain is taken whole from
    block_chains, its flops named under the block's instance.
    """
    flops = []
    segments = []
    inversions = 0
    visited = set()
    net = f"scan_in[{chain}]"
    while True:
        kind, thing, inverters = design.next_stage(net, block)
        inversions += inverters
        if kind == "port":
            if thing != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {thing}")
            return flops, segments, inversions
        if kind == "flop":
            if thing in visited:
                raise TraceError(f"chain {chain} loops at {thing}")
            visited.add(thing)
            inverting = (thing, "QN") in design.pins
            if not segments or segments[-1][0] != "top":
                segments.append(["top", "", 0, 0])
            segments[-1][2] += 1
            segments[-1][3] += inverters + inverting
            flops.append((thing, design.clock_port(design.net(thing, "CLK"))))
            inversions += inverting
            net = design.net(thing, "QN" if inverting else "Q")
            continue
        instance, pin = thing
        index = int(re.search(r"\[(\d+)\]", pin).group(1))
        inner_flops, inner_inversions = block_chains[index]
        clock = design.clock_port(design.net(instance, "clk"))
        flops += [(f"{instance}/{name}", clock) for name, _ in inner_flops]
        inversions += inner_inversions
        segments.append([instance, index, len(inner_flops), inverters + inner_inversions])
        net = design.net(instance, f"scan_out[{index}]")


# ============================================================================
# Stitching list
# ============================================================================

def read_chain_list(path):
    """Chains as the stitching wrote them: totals, segments and top flop order.

    Each table has a header line that starts with 'chain', which may be
    commented out.
    """
    totals = {}
    segments = {}
    order = {}
    columns = None
    with open(path) as handle:
        for line in handle:
            words = line.lstrip("#").split()
            if not words:
                continue
            if words[0] == "chain":
                columns = words
                continue
            if line.startswith("#"):
                continue
            try:
                if columns == ["chain", "flops", "inversions"] and len(words) == 3:
                    totals[int(words[0])] = (int(words[1]), int(words[2]))
                elif columns == ["chain", "segment", "from", "to", "flops", "inversions"] and len(words) == 6:
                    if words[1] == "total":
                        totals[int(words[0])] = (int(words[4]), int(words[5]))
                    else:
                        segments.setdefault(int(words[0]), []).append((words[1], int(words[4]), int(words[5])))
                elif columns == ["chain", "position", "instance"] and len(words) == 3:
                    order.setdefault(int(words[0]), []).append(words[2])
                else:
                    raise ValueError
            except ValueError:
                raise TraceError(f"{path}: line not understood: {line.strip()}")
    if not totals:
        raise TraceError(f"{path} lists no chain")
    return totals, segments, order


# ============================================================================
# Main
# ============================================================================

outputs = netlist.read_lef_outputs(args.lef)
blocks = {}
block_chains = None
try:
    if args.tile_netlist:
        tile = netlist.read_verilog(args.tile_netlist)[args.tile_module]
        outputs[args.tile_module] = set(tile.outputs)
        blocks[args.tile_module] = port_bits(tile.inputs + tile.outputs)
        tile_design = Design(tile, outputs, {})
        tile_chains = sorted(int(re.search(r"\d+", name).group()) for name in tile.inputs
                             if name.startswith("scan_in["))
        block_chains = {}
        for chain in tile_chains:
            flops, _, inversions = trace(tile_design, chain)
            block_chains[chain] = (flops, inversions)

    modules = netlist.read_verilog(args.netlist)
    if args.module not in modules:
        raise TraceError(f"{args.netlist} has no module {args.module}")
    module = modules[args.module]
    design = Design(module, outputs, blocks)
    chains = sorted(int(re.search(r"\d+", name).group()) for name in module.inputs if name.startswith("scan_in["))
    if not chains:
        raise TraceError(f"{args.module} has no scan_in port")
    results = {chain: trace(design, chain, args.tile_module, block_chains) for chain in chains}
    totals, listed_segments, listed_order = read_chain_list(args.chain_list)
except (TraceError, KeyError, OSError, ValueError) as error:
    fail(str(error))

# Every scan flop of the netlist in exactly one chain
own_flops = [name for cell, name, _ in module.instances if is_scan_flop(cell)]
traced = [name for flops, _, _ in results.values() for name, _ in flops if "/" not in name]
if sorted(traced) != sorted(own_flops):
    fail(f"{len(own_flops)} scan flops in {args.module}, {len(traced)} on its chains")

# ============================================================================
# Comparison with the stitching list
# ============================================================================

differences = []
if sorted(totals) != chains:
    differences.append(f"chains {chains} traced, {sorted(totals)} listed")
for chain, (flops, segments, inversions) in results.items():
    if totals.get(chain) != (len(flops), inversions):
        differences.append(f"chain {chain}: {len(flops)} flops and {inversions} inversions traced, "
                           f"{totals.get(chain)} listed")
    if chain in listed_segments:
        traced_segments = [(str(name), count, inverted) for name, _, count, inverted in segments]
        if traced_segments != listed_segments[chain]:
            differences.append(f"chain {chain}: segments {traced_segments} traced, {listed_segments[chain]} listed")
    if chain in listed_order:
        own = [name for name, _ in flops if "/" not in name]
        if own != listed_order[chain]:
            first = next(i for i, pair in enumerate(zip(own + [None], listed_order[chain] + [None]))
                         if pair[0] != pair[1])
            differences.append(f"chain {chain}: flop order differs from position {first}")
if differences:
    for line in differences:
        print(f"handoff_scan: {line}")
    fail(f"{len(differences)} differences between {args.netlist} and {args.chain_list}")

# ============================================================================
# Report
# ============================================================================

widths = port_bits(module.inputs + module.outputs)
directions = {re.sub(r"\[\d+\]$", "", name): "in" for name in module.inputs}
directions.update({re.sub(r"\[\d+\]$", "", name): "out" for name in module.outputs})

sources = " and ".join(os.path.basename(path) for path in (args.netlist, args.tile_netlist) if path)
lines = [f"Scan chains of {args.module}, traced from scan_in to scan_out through {sources}",
         "Every scan flop passes its bit on from QN and counts as one inversion, as does every inverter.",
         "", "Scan ports", f"{'port':<14} {'dir':<4} {'bits':>4}"]
for name in sorted(widths):
    if name.startswith("scan_"):
        label = f"{name}[{widths[name] - 1}:0]" if widths[name] > 1 else name
        lines.append(f"{label:<14} {directions[name]:<4} {widths[name]:>4}")

lines += ["", "Chains", f"{'chain':<6} {'input':<12} {'output':<12} {'flops':>6} {'inversions':>11}  clocks"]
for chain, (flops, segments, inversions) in results.items():
    clocks = {}
    for _, clock in flops:
        clocks[clock] = clocks.get(clock, 0) + 1
    clock_text = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))
    lines.append(f"{chain:<6} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<12} {len(flops):>6} "
                 f"{inversions:>11}  {clock_text}")

if block_chains is not None:
    lines += ["", "Segments in shift order", f"{'chain':<6} {'segment':<12} {'tile_chain':>10} {'flops':>6} "
              f"{'inversions':>11}"]
    for chain, (flops, segments, inversions) in results.items():
        for name, index, count, inverted in segments:
            lines.append(f"{chain:<6} {name:<12} {str(index):>10} {count:>6} {inverted:>11}")

lines += ["", "Flops in shift order, position 0 next to scan_in", f"{'chain':<6} {'position':>8}  {'clock':<8} instance"]
for chain, (flops, segments, inversions) in results.items():
    for position, (name, clock) in enumerate(flops):
        lines.append(f"{chain:<6} {position:>8}  {clock:<8} {name}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

summary = ", ".join(f"{chain}: {len(flops)}/{inversions}" for chain, (flops, _, inversions) in results.items())
print(f"handoff_scan: {args.module} chains (flops/inversions) {summary}; same as {args.chain_list}")
