#!/usr/bin/env python3
# ============================================================================
# check_latency.py : operand-to-accumulator register count
# ============================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# ============================================================================
# Arguments
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="netlist of sabal_mxu with the tiles as instances")
parser.add_argument("--tile", required=True, help="netlist of mxu_tile")
parser.add_argument("--limit", type=int, default=14)
parser.add_argument("--lef", nargs="*", default=None)
parser.add_argument("--constant", default=r"^(q|qinv)\[",
                    help="registers that hold the applied modulus, loaded only by LOAD")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
outputs = netlist.read_lef_outputs(lefs)

# ============================================================================
# Tile: tile pins to entries
# ============================================================================

tile = netlist.read_verilog(args.tile)["mxu_tile"]
outputs["mxu_tile"] = set(re.sub(r"\[.*", "", name) for name in tile.outputs)


def is_entry(name):
    return "u_accum" in name and "value" in name


# The modulus registers take in_a and in_b only at a LOAD, so a path through
# them is no operand latency.
def is_stop(name):
    return is_entry(name) or re.search(args.constant, name) is not None


tile_depth = {}
for port in ("in_a", "in_b"):
    starts = [net for net in tile.inputs if net.startswith(port + "[")]
    found = netlist.register_depths(tile, outputs, starts, is_stop)
    found = {name: depth for name, depth in found.items() if is_entry(name)}
    if not found:
        sys.exit(f"FAIL no entry register is reached from {port} in {args.tile}")
    tile_depth[port] = max(found.values())

# ============================================================================
# Top: operand ports to tile pins
# ============================================================================

modules = netlist.read_verilog(args.top)
top = modules["sabal_mxu"]
failures = 0
for port, pin in (("opa_data", "in_a"), ("opb_data", "in_b")):
    starts = [net for net in top.inputs if net.startswith(port + "[")]
    reached = netlist.register_depths(top, outputs, starts, lambda name: False, boundary_pins={"mxu_tile"})
    pins = {key: value for key, value in reached.items() if key.endswith("/" + pin)}
    tiles = sorted(set(key.split("/")[0] for key in pins))
    if len(tiles) != 16:
        print(f"FAIL {port} reaches {len(tiles)} tiles, not 16")
        failures += 1
        continue
    total = max(pins.values()) + tile_depth[pin]
    verdict = "PASS" if total <= args.limit else "FAIL"
    if verdict == "FAIL":
        failures += 1
    print(f"{verdict} {port}: {max(pins.values())} registers in the top, "
          f"{tile_depth[pin]} in the tile up to the entry, {total} in all (limit {args.limit})")

sys.exit(1 if failures else 0)
