#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# ============================================================================
# Targets
# ============================================================================

TILE_UTILIZATION = (56.0, 60.0)
CHANNEL_MAX_UM = 12.0
TOP_LAYER = {"mxu_tile": "M6", "sabal_mxu": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

TILE_SIDES = [
    (r"^clk$|^rst_n$|^in_(acc|read|zero|load)$|^in_entry\[|^in_a\[|^out_data\[", "west"),
    (r"^in_b\[", "east"),
    (r"^scan_", "south"),
]
TOP_SIDES = [
    (r"^clk$|^rst_n$|^cmd_|^opa_|^opb_|^res_", "west"),
    (r"^reg_|^scan_", "south"),
]

# ============================================================================
# Readers
# ============================================================================


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for block in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", block, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4), place.group(1))
        components.append((match.group(1).replace("\\", ""), match.group(2), location))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units, layer.group(1) if layer else None)
    return die, rows, components, pins


def side_of(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def config_value(path, name):
    for line in open(path):
        match = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


# ============================================================================
# Checks
# ============================================================================

failures = []
passes = []


def judge(condition, text):
    (passes if condition else failures).append(text)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["mxu_tile", "sabal_mxu"])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
parser.add_argument("--tile-lef", help="abstract of the tile, at the top")
parser.add_argument("--stitched", action="store_true", help="scan chains are stitched: trace them")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
if args.tile_lef:
    lefs.append(args.tile_lef)
sizes, classes = read_lef_sizes(lefs)
die, rows, components, pins = read_def(args.def_file)
core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows))
row_height = sorted(set(round(row[1], 4) for row in rows))
row_height = row_height[1] - row_height[0]
core = (core[0], core[1], core[2], core[3] + row_height)

# Every component is known and placed
unknown = sorted(set(master for _, master, _ in components if master not in sizes))
judge(not unknown, f"every cell has a LEF size ({', '.join(unknown[:5]) or 'none missing'})")
unplaced = [name for name, _, location in components if location is None]
judge(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

# Routing layers
top_layer = TOP_LAYER[args.level]
configured = config_value(args.config, "MAX_ROUTING_LAYER")
judge(configured == top_layer, f"MAX_ROUTING_LAYER is {configured}, target {top_layer}")
high = [name for name, (_, _, layer) in pins.items() if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
judge(not high, f"no signal pin above {top_layer} ({len(high)} found)")

# Pin sides
rules = TILE_SIDES if args.level == "mxu_tile" else TOP_SIDES
wrong = []
for name, (x, y, _) in pins.items():
    for pattern, side in rules:
        if re.search(pattern, name):
            if side_of(x, y, die) != side:
                wrong.append(f"{name} on {side_of(x, y, die)}")
            break
    else:
        wrong.append(f"{name} has no side rule")
judge(not wrong, f"pins on their edges ({'; '.join(wrong[:6]) or 'all on their edges'})")
if "clk" in pins:
    middle = (die[1] + die[3]) / 2
    judge(abs(pins["clk"][1] - middle) <= 0.05 * (die[3] - die[1]),
          f"clk at the middle of the west edge (y {pins['clk'][1]:.2f}, middle {middle:.2f})")

# Scan flops
flops = [(name, master) for name, master, _ in components if re.match(r"(DFF|SDF)", master)]
plain = [name for name, master in flops if not master.startswith("SDF")
         and not re.search(r"u_sync|reset_sync\.", name)]
judge(not plain, f"every flop outside the synchronizers is a scan flop ({len(plain)} plain of {len(flops)})")

if args.level == "mxu_tile":
    # Square outline and starting utilization
    width = die[2] - die[0]
    height = die[3] - die[1]
    judge(abs(width - height) < 1e-3, f"tile outline square ({width:.3f} x {height:.3f} um)")
    if args.netlist:
        module = netlist.read_verilog(args.netlist)["mxu_tile"]
        area = sum(sizes[cell][0] * sizes[cell][1] for cell, _, _ in module.instances if cell in sizes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * area / core_area
        judge(TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1],
              f"starting utilization {utilization:.1f}% of the core ({area:.1f} of {core_area:.1f} um2), target 58%")
    else:
        failures.append("starting utilization not judged: no --netlist given")
else:
    # Tile grid, orientation and channels
    tiles = {name: location for name, master, location in components if master == "mxu_tile"}
    judge(len(tiles) == 16, f"16 tiles placed ({len(tiles)} found)")
    judge(all(location and location[2] == "N" and location[3] == "FIXED" for location in tiles.values()),
          "every tile FIXED and unmirrored (R0)")
    if len(tiles) == 16 and "mxu_tile" in sizes:
        width, height = sizes["mxu_tile"]
        columns = sorted(set(round(location[0], 3) for location in tiles.values()))
        lines = sorted(set(round(location[1], 3) for location in tiles.values()))
        judge(len(columns) == 4 and len(lines) == 4, f"tiles on a 4 x 4 grid ({len(columns)} columns, {len(lines)} rows)")
        gaps = [columns[index + 1] - columns[index] - width for index in range(len(columns) - 1)]
        gaps += [lines[index + 1] - lines[index] - height for index in range(len(lines) - 1)]
        judge(all(0 <= gap <= CHANNEL_MAX_UM + 1e-3 for gap in gaps),
              f"channels between tiles at most {CHANNEL_MAX_UM} um ({', '.join(f'{gap:.2f}' for gap in gaps)})")
        names = {f"u_tile_{row}_{column}" for row in range(4) for column in range(4)}
        judge(set(tiles) == names, "tile instances named u_tile_<row>_<col>")

for text in passes:
    print(f"PASS {text}")
for text in failures:
    print(f"FAIL {text}")
print(f"{len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
