#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import math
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

TILE_GRID_UM = (0.432, 2.16)
WEST_STRIP_UM = 30.0
SOUTH_STRIP_UM = 16.2

# Rows stop this far from every tile, and the mouth blockages reach past the
# channel by the same distance
TILE_HALO_UM = 1.08

TOP_CHAINS = 8
TILE_CHAINS = 2
CHAIN_LENGTHS = (3896, 3897)

P0_PINS = r"^(op[ab]_data|cmd_(valid|op|tile|row|tag))\b"
P0_REGISTERS = r"^u_ingress\.(opa|opb|valid|op|tile|row|tag)_p0\b"
OPERAND_P0 = r"^u_ingress\.(opa|opb)_p0\[(\d+)\]"
R4_REGISTERS = r"^u_readout\.res_(valid|data|tag)\b"
REGISTER_PORT = r"^(u_regs|u_regs_reset_sync|u_handshake)\."
SYNCHRONIZERS = r"u_sync|reset_sync\."

SPARE_PREFIX = r"(u_sync_)?spare_"
SPARE_NAMES = {
    "sabal_mxu": (r"u_sync_(?P<synced>spare_south\d+)_flop\d+"
                  r"|(?P<group>spare_(west|channel|south)\d+)_(tie|flop\d+|gate\d+)"),
    "mxu_tile": r"(?P<group>spare_quarter[0-3]|spare_loop)_(tie|flop\d+|gate\d+)",
}
SPARE_KINDS = {"sabal_mxu": ["scan flop", "reg_clk flop", "gate", "tie"], "mxu_tile": ["scan flop", "gate", "tie"]}
SPARE_MINIMUM = {"scan flop": 45, "reg_clk flop": 30, "gate": 200}
SPARE_REACH_UM = 25.0
WEST_SPARE_OFFSET_UM = 12.0
TILE_SPARE_CELLS = (45, 75)
TILE_SPARE_FLOPS = 8
LOOP_SPARE_REACH_UM = 10.0
LOOP_REGISTERS = r"^u_accum\.g_entry"

REVISION_BITS = 12
REVISION_PAIR = r"^u_regs\.g_revision\[(\d+)\]\.u_bit\.u_(high|low)$"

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
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = []
    for block in def_section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", block, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4), place.group(1))
        components.append((unescape(match.group(1)), match.group(2), location))
    pins = {}
    for block in def_section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        if name and place:
            pins[unescape(name.group(1))] = (int(place.group(1)) / units, int(place.group(2)) / units, layer.group(1) if layer else None)
    return units, die, rows, components, pins


def rectangles(text, units):
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
    return [points[index] + points[index + 1] for index in range(0, len(points) - 1, 2)]


def read_blockages(text, units):
    """Placement blockages as (soft, component, rectangles)."""
    blockages = []
    for block in def_section(text, "BLOCKAGES").split(";"):
        if not re.search(r"-\s+PLACEMENT", block):
            continue
        component = re.search(r"\+ COMPONENT (\S+)", block)
        blockages.append(("+ SOFT" in block, unescape(component.group(1)) if component else None,
                          rectangles(block, units)))
    return blockages


def read_regions(text, units):
    regions = {}
    for block in def_section(text, "REGIONS").split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if name:
            regions[name.group(1)] = rectangles(block, units)
    return regions


def read_groups(text):
    """Groups as name -> (region, members)."""
    groups = {}
    for block in def_section(text, "GROUPS").split(";"):
        match = re.search(r"-\s+(\S+)(.*?)(?:\+ REGION (\S+)|$)", block, re.S)
        if match:
            members = [unescape(word) for word in match.group(2).split() if not word.startswith("+")]
            groups[match.group(1)] = (match.group(3), members)
    return groups


def read_connections(text):
    """Connections of every net as (instance, pin), a port as ("PIN", name)."""
    nets = {}
    for block in def_section(text, "NETS").split(";"):
        head = block.split("+", 1)[0]
        name = re.search(r"-\s+(\S+)", head)
        if name:
            nets[unescape(name.group(1))] = [(unescape(instance), unescape(pin))
                                             for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return nets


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
# Geometry
# ============================================================================


def core_of(rows):
    heights = sorted(set(round(row[1], 4) for row in rows))
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + heights[1] - heights[0])


def strips_of(core, tiles):
    """West strip over the whole core height, south strip along the whole south edge."""
    array_x = min(location[0] for location in tiles.values())
    array_y = min(location[1] for location in tiles.values())
    return (core[0], core[1], array_x, core[3]), (core[0], core[1], core[2], array_y)


def cell_box(location, size):
    return (location[0], location[1], location[0] + size[0], location[1] + size[1])


def inside(box, area):
    return (box[0] >= area[0] - 1e-3 and box[1] >= area[1] - 1e-3
            and box[2] <= area[2] + 1e-3 and box[3] <= area[3] + 1e-3)


def overhang(box, area):
    return max(area[0] - box[0], area[1] - box[1], box[2] - area[2], box[3] - area[3], 0.0)


def centre(box):
    middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return middle + middle


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def common(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def distance_to(point, box):
    """Manhattan distance from a point to the nearest point of a box."""
    return max(box[0] - point[0], 0.0, point[0] - box[2]) + max(box[1] - point[1], 0.0, point[1] - box[3])


# ============================================================================
# Scan chains
# ============================================================================


def def_connectivity(nets, masters, outputs):
    """Drivers of each net, the net on each input pin and the net of each port."""
    drivers = {}
    inputs = {}
    ports = {}
    for net, connections in nets.items():
        cells = [(instance, pin) for instance, pin in connections
                 if instance != "PIN" and pin in outputs.get(masters.get(instance), ())]
        drivers[net] = cells or [(instance, pin) for instance, pin in connections if instance == "PIN"]
        for instance, pin in connections:
            if instance == "PIN":
                ports[pin] = net
            elif (instance, pin) not in cells:
                inputs.setdefault(instance, {})[pin] = net
    return drivers, inputs, ports


def netlist_connectivity(module, outputs):
    drivers = {}
    inputs = {}
    for cell, name, pins in module.instances:
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    drivers.setdefault(net, []).append((name, pin))
            elif len(nets) == 1:
                inputs.setdefault(name, {})[pin] = nets[0]
    for port in module.inputs:
        drivers.setdefault(port, []).append(("PIN", port))
    for target, source in module.assigns:
        drivers.setdefault(target, []).append(("=", source))
    return drivers, inputs, {port: port for port in module.inputs + module.outputs}


def trace_chain(connectivity, masters, chain, tile_chains=None):
    """Walk one chain back from scan_out to scan_in.

    Returns the scan flops and (tile, tile chain) steps in shift order, the
    inversions on the way, every instance passed, and why the walk stopped
    short of scan_in (None if it did not).
    """
    drivers, inputs, ports = connectivity
    path = []
    passed = []
    inversions = 0
    net = ports.get(f"scan_out[{chain}]")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return path[::-1], inversions, passed, f"net {net} has {len(sources)} drivers"
        instance, pin = sources[0]
        if instance == "PIN":
            return path[::-1], inversions, passed, None if pin == f"scan_in[{chain}]" else f"starts at port {pin}"
        if instance == "=":
            net = pin
            continue
        master = masters.get(instance, "")
        passed.append(instance)
        tile_pin = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if master.startswith("SDF"):
            path.append(instance)
            inversions += 1
            net = inputs.get(instance, {}).get("SI")
        elif tile_chains and master == "mxu_tile" and tile_pin and int(tile_pin.group(1)) in tile_chains:
            index = int(tile_pin.group(1))
            path.append((instance, index))
            inversions += tile_chains[index][1]
            net = inputs.get(instance, {}).get(f"scan_in[{index}]")
        elif re.match(r"(BUF|HB|INV)", master):
            inversions += master.startswith("INV")
            net = inputs.get(instance, {}).get("A")
        else:
            return path[::-1], inversions, passed, f"reaches {master} {instance}/{pin}"
    if net is None:
        return path[::-1], inversions, passed, f"open input of {passed[-1]}" if passed else "no scan_out port"
    return path[::-1], inversions, passed, f"loops at net {net}"


def segments_of(path, tile_chains):
    """Chain segments as (segment, from, to, flops), as the stitching list gives them."""
    segments = []
    for step in path:
        if isinstance(step, tuple):
            segments.append((step[0], f"scan_in[{step[1]}]", f"scan_out[{step[1]}]", tile_chains[step[1]][0]))
        elif segments and segments[-1][0] == "top":
            segments[-1] = ("top", segments[-1][1], step, segments[-1][3] + 1)
        else:
            segments.append(("top", step, step, 1))
    return segments


def read_chain_list(path):
    """Segments, totals and top flop order of each chain, and any unparsed line."""
    segments = {}
    totals = {}
    order = {}
    unparsed = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 6 and words[0].isdigit() and words[4].isdigit() and words[5].isdigit():
            if words[1] == "total":
                totals[int(words[0])] = (int(words[4]), int(words[5]))
            else:
                segments.setdefault(int(words[0]), []).append((words[1], words[2], words[3], int(words[4])))
        elif len(words) == 3 and words[0].isdigit() and words[1].isdigit():
            order.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
        else:
            unparsed.append(line.strip())
    order = {chain: [name for _, name in sorted(flops)] for chain, flops in order.items()}
    return segments, totals, order, unparsed


# ============================================================================
# Spare cells
# ============================================================================


def read_lef_directions(paths):
    """Signal pins of each macro as pin -> direction."""
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


def spare_of(name, level):
    """Group and kind of a spare cell, None if the name is off the pattern."""
    match = re.fullmatch(SPARE_NAMES[level], name)
    if not match:
        return None
    if match.groupdict().get("synced"):
        return match.group("synced"), "reg_clk flop"
    role = name.rsplit("_", 1)[1]
    return match.group("group"), "tie" if role == "tie" else "scan flop" if role.startswith("flop") else "gate"


def fits_kind(kind, master, pins):
    if kind == "tie":
        return master.startswith("TIELO")
    if kind == "scan flop":
        return master.startswith("SDFH")
    if kind == "reg_clk flop":
        return master.startswith("DFFHQN")
    directions = list(pins.values())
    return (not re.match(r"(DFF|SDF|ICG|DHL|DLL|TIE|FILLER|DECAP|TAPCELL)", master)
            and directions.count("OUTPUT") == 1 and "INPUT" in directions)


def spare_problems(spares, directions, pin_nets, nets):
    """Spare cells off their rules, by rule."""
    groups = sorted(set(group for group, _, _ in spares.values()))
    ties = {group: pin_nets.get((f"{group}_tie", "L")) for group in groups if f"{group}_tie" in spares}
    problems = {"master": [], "slvt": [], "untied group": [name for name in groups if not ties.get(name)],
                "flop input": [], "gate wiring": [], "gate taken": []}
    for name, (group, kind, master) in sorted(spares.items()):
        pins = directions.get(master, {})
        tie = ties.get(group)
        if not fits_kind(kind, master, pins):
            problems["master"].append(name)
        if master.endswith("_SL"):
            problems["slvt"].append(name)
        if kind.endswith("flop") and (not tie or pin_nets.get((name, "D")) != tie):
            problems["flop input"].append(name)
        # A gate is free, or taken by a change with every pin wired
        if kind == "gate":
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            tied = [pin for pin in inputs if tie and pin_nets.get((name, pin)) == tie]
            outputs = [(name, pin) for pin, direction in pins.items() if direction == "OUTPUT"]
            loaded = any(connection not in outputs
                         for output in outputs for connection in nets.get(pin_nets.get(output), []))
            if inputs and not tied and loaded and all(pin_nets.get((name, pin)) for pin in inputs):
                problems["gate taken"].append(name)
            elif len(tied) != len(inputs) or loaded:
                problems["gate wiring"].append(name)
    return problems


def regions_of(point, array, tile_boxes):
    """Regions of the top that hold a point, the south-west corner counting in both strips."""
    found = set()
    if point[0] < array[0]:
        found.add("west")
    if point[1] < array[1]:
        found.add("south")
    if not found and not any(inside(point + point, box) for box in tile_boxes):
        found.add("channel")
    return found


def listed(names, count=3):
    return f": {', '.join(names[:count])}{' ...' if len(names) > count else ''}" if names else ""


# ============================================================================
# Checks
# ============================================================================

failures = []
passes = []
notes = []


def judge(condition, text):
    (passes if condition else failures).append(text)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["mxu_tile", "sabal_mxu"])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
parser.add_argument("--tile-lef", help="abstract of the tile, at the top")
parser.add_argument("--floorplan-def", help="floorplan of the top, with its strips region")
parser.add_argument("--tile-netlist", help="final netlist of the tile, for its chain lengths")
parser.add_argument("--chain-lengths", default=",".join(map(str, CHAIN_LENGTHS)),
                    help="allowed top chain lengths, comma-separated (an ECO lengthens one chain)")
parser.add_argument("--scan-chains", help="chain list written at stitching")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
if args.tile_lef:
    lefs.append(args.tile_lef)
sizes, classes = read_lef_sizes(lefs)
def_text = open(args.def_file).read()
units, die, rows, components, pins = read_def(def_text)
core = core_of(rows)
nets = read_connections(def_text)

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
plain = [name for name, master in flops if not master.startswith("SDF") and not re.search(SYNCHRONIZERS, name)]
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
    # Tiles
    tiles = {name: location for name, master, location in components if master == "mxu_tile"}
    names = {f"u_tile_{row}_{column}" for row in range(4) for column in range(4)}
    judge(len(tiles) == 16, f"16 tiles placed ({len(tiles)} found)")
    judge(set(tiles) == names, "tile instances named u_tile_<row>_<col>")
    judge(all(location and location[2] == "N" and location[3] == "FIXED" for location in tiles.values()),
          "every tile FIXED and unmirrored (R0)")
    if set(tiles) != names or "mxu_tile" not in sizes or not all(tiles.values()):
        failures.append("grid, channels, strips and keep-outs not judged: tiles missing, unplaced or misnamed")
    else:
        # Grid and channels
        width, height = sizes["mxu_tile"]
        columns = sorted(set(round(location[0], 3) for location in tiles.values()))
        lines = sorted(set(round(location[1], 3) for location in tiles.values()))
        judge(len(columns) == 4 and len(lines) == 4, f"tiles on a 4 x 4 grid ({len(columns)} columns, {len(lines)} rows)")
        off_grid = [name for name, location in sorted(tiles.items())
                    if any(abs(value / step - round(value / step)) > 1e-3
                           for value, step in zip(location, TILE_GRID_UM))]
        judge(not off_grid, f"tile corners on the {TILE_GRID_UM[0]} x {TILE_GRID_UM[1]} um grid "
                            f"({', '.join(off_grid) or 'all on it'})")
        channels = []
        for row in range(4):
            for column in range(3):
                west, east = tiles[f"u_tile_{row}_{column}"], tiles[f"u_tile_{row}_{column + 1}"]
                channels.append((east[0] - west[0] - width, f"u_tile_{row}_{column} to u_tile_{row}_{column + 1}"))
        for column in range(4):
            for row in range(3):
                south, north = tiles[f"u_tile_{row}_{column}"], tiles[f"u_tile_{row + 1}_{column}"]
                channels.append((north[1] - south[1] - height, f"u_tile_{row}_{column} to u_tile_{row + 1}_{column}"))
        wide = [f"{pair} {gap:.3f} um" for gap, pair in channels if not 0 <= gap <= CHANNEL_MAX_UM + 1e-3]
        widths = sorted(set(f"{gap:.3f}" for gap, _ in channels))
        judge(not wide, f"channels between tiles at most {CHANNEL_MAX_UM} um "
                        f"({'; '.join(wide[:4]) or 'widths ' + ', '.join(widths)})")

        # Strips
        west_strip, south_strip = strips_of(core, tiles)
        west_width = west_strip[2] - west_strip[0]
        south_height = south_strip[3] - south_strip[1]
        judge(WEST_STRIP_UM <= west_width < WEST_STRIP_UM + TILE_GRID_UM[0],
              f"west strip {west_width:.3f} um wide, target {WEST_STRIP_UM} um on the tile grid")
        judge(abs(south_height - SOUTH_STRIP_UM) < 1e-3,
              f"south strip {south_height:.3f} um high, target {SOUTH_STRIP_UM} um")

        # Channel mouths
        soft = [shape for is_soft, component, shapes in read_blockages(def_text, units)
                if is_soft and component is None for shape in shapes]
        missing = []
        for row in range(3):
            bottom = tiles[f"u_tile_{row}_0"][1] + height
            top = tiles[f"u_tile_{row + 1}_0"][1]
            found = [shape for shape in soft
                     if shape[1] <= bottom + 1e-3 and shape[3] >= top - 1e-3
                     and west_strip[2] - TILE_HALO_UM - 1e-3 <= shape[2] <= west_strip[2] + 1e-3
                     and abs(shape[2] - shape[0] - (top - bottom)) < 0.1]
            if len(found) != 1:
                missing.append(f"row {row} to {row + 1}: {len(found)}")
        judge(len(soft) == 3 and not missing,
              f"3 soft blockages, one at each row channel's mouth ({len(soft)} found"
              f"{'; ' + ', '.join(missing) if missing else ''})")

        # Strips region: held during global placement only
        regions = read_regions(def_text, units)
        judge(not regions, f"no region left after placement ({', '.join(regions) or 'none'})")
        if not args.floorplan_def:
            failures.append("strips region not judged: no --floorplan-def given")
        else:
            plan_text = open(args.floorplan_def).read()
            plan_units, _, plan_rows, plan_components, _ = read_def(plan_text)
            plan_tiles = {name: location for name, master, location in plan_components if master == "mxu_tile"}
            plan_strips = strips_of(core_of(plan_rows), plan_tiles) if plan_tiles and all(plan_tiles.values()) else None
            boxes = read_regions(plan_text, plan_units).get("strips", [])
            if not plan_strips or not boxes:
                failures.append(f"strips region at the floorplan not judged ({len(boxes)} rectangles, "
                                f"{len(plan_tiles)} tiles placed)")
            else:
                strips_area = sum(box_area(strip) for strip in plan_strips) - box_area(common(*plan_strips))
                region_area = sum(box_area(box) for box in boxes)
                overlaps = [1 for index, first in enumerate(boxes) for second in boxes[index + 1:]
                            if box_area(common(first, second)) > 0]
                within = all(any(inside(box, strip) for strip in plan_strips) for box in boxes)
                judge(within and not overlaps and abs(region_area - strips_area) < 1e-3,
                      f"strips region at the floorplan covers exactly the west and south strips "
                      f"({len(boxes)} rectangles, {region_area:.1f} of {strips_area:.1f} um2)")
            region, members = read_groups(plan_text).get("strips", (None, []))
            cells = {name for name, master, _ in plan_components
                     if classes.get(master) not in ("BLOCK", "CORE WELLTAP")}
            left_out = cells - set(members)
            judge(region == "strips" and members and not left_out,
                  f"strips region holds every standard cell at the floorplan "
                  f"({len(members)} held, {len(left_out)} left out)")

        # Registers at the pins and in the strips
        placed = {name: cell_box(location, sizes[master]) for name, master, location in components
                  if location and master in sizes}
        p0 = [name for name in placed if re.search(P0_REGISTERS, name)]
        r4 = [name for name in placed if re.search(R4_REGISTERS, name)]
        input_pins = [name for name in pins if re.search(P0_PINS, name)]
        result_pins = [name for name in pins if name.startswith("res_")]
        judge(len(p0) == len(input_pins) and len(r4) == len(result_pins),
              f"{len(p0)} P0 registers for {len(input_pins)} command and operand pins, "
              f"{len(r4)} R4 registers for {len(result_pins)} result pins")
        # A register belongs to the strip that holds its centre, since
        # legalization may leave a cell one site across the strip's edge
        outside = sorted((overhang(placed[name], west_strip), name) for name in p0 + r4
                         if not inside(centre(placed[name]), west_strip))
        judge(not outside, f"P0 and R4 registers centred in the west strip ({len(outside)} of {len(p0) + len(r4)} outside"
                           f"{f', up to {outside[-1][0]:.3f} um beyond it at {outside[-1][1]}' if outside else ''})")

        distances = []
        for name in p0:
            operand = re.search(OPERAND_P0, name)
            if operand:
                pin = f"{operand.group(1)}_data[{operand.group(2)}]"
                distances.append((distance_to(pins[pin][:2], placed[name]) if pin in pins else float("inf"), name))
        operand_pins = [name for name in pins if re.match(r"^op[ab]_data\[", name)]
        judge(len(distances) == len(operand_pins),
              f"{len(distances)} operand P0 registers for {len(operand_pins)} operand pins")
        if distances:
            notes.append(f"operand P0 registers {min(distances)[0]:.1f} to {max(distances)[0]:.1f} um "
                         f"from their pins, farthest {max(distances)[1]}")

        # The register port's staging registers feed the core's copies in the
        # west strip, so the corner of the west strip below the first tile
        # row counts with the south strip
        first_row_top = min(location[1] for location in tiles.values()) + sizes["mxu_tile"][1]
        corner = (west_strip[0], west_strip[1], west_strip[2], first_row_top)
        register_port = [name for name in placed if re.search(REGISTER_PORT, name)]
        outside = sorted((overhang(placed[name], south_strip), name) for name in register_port
                         if not inside(centre(placed[name]), south_strip)
                         and not inside(centre(placed[name]), corner))
        in_corner = [name for name in register_port if not inside(centre(placed[name]), south_strip)]
        judge(register_port and not outside,
              f"register port and crossing registers centred in the south strip or the corner beside it "
              f"({len(outside)} of {len(register_port)} outside"
              f"{f', up to {outside[-1][0]:.3f} um beyond the south strip at {outside[-1][1]}' if outside else ''})")
        notes.append(f"{len(in_corner)} of {len(register_port)} register port and crossing registers "
                     f"in the west strip's corner")

    # Scan chains
    if not args.tile_netlist or not args.scan_chains:
        failures.append("scan chains not judged: --tile-netlist and --scan-chains are both needed")
    else:
        outputs = netlist.read_lef_outputs(lefs)
        tile = netlist.read_verilog(args.tile_netlist)["mxu_tile"]
        tile_masters = {name: cell for cell, name, _ in tile.instances}
        tile_connectivity = netlist_connectivity(tile, outputs)
        tile_chains = {}
        problems = []
        for index in range(TILE_CHAINS):
            path, inversions, _, problem = trace_chain(tile_connectivity, tile_masters, index)
            tile_chains[index] = (len(path), inversions)
            if problem:
                problems.append(f"tile chain {index} {problem}")
        tile_flops = sum(1 for cell in tile_masters.values() if cell.startswith("SDF"))
        judge(not problems and sum(length for length, _ in tile_chains.values()) == tile_flops,
              f"{TILE_CHAINS} tile chains of {', '.join(str(length) for length, _ in tile_chains.values())} flops "
              f"hold all {tile_flops} of its scan flops{'; ' + '; '.join(problems) if problems else ''}")

        masters = {name: master for name, master, _ in components}
        connectivity = def_connectivity(nets, masters, outputs)
        chain_ports = sorted(name for name in pins if re.match(r"scan_(in|out)\[", name))
        judge(len(chain_ports) == 2 * TOP_CHAINS, f"{TOP_CHAINS} chains, {len(chain_ports)} scan_in and scan_out ports")
        traced = {}
        passed = set()
        problems = []
        on_chains = []
        for chain in range(TOP_CHAINS):
            path, inversions, instances, problem = trace_chain(connectivity, masters, chain, tile_chains)
            length = sum(tile_chains[step[1]][0] if isinstance(step, tuple) else 1 for step in path)
            traced[chain] = (path, length, inversions)
            passed.update(instances)
            on_chains += [step for step in path if not isinstance(step, tuple)]
            if problem:
                problems.append(f"chain {chain} {problem}, {length} flops from scan_out")
        judge(not problems, f"every chain traced from scan_out back to scan_in"
                            f"{' (' + '; '.join(problems[:3]) + ')' if problems else ''}")
        lengths = [traced[chain][1] for chain in range(TOP_CHAINS)]
        allowed = [int(length) for length in args.chain_lengths.split(",")]
        judge(all(length in allowed for length in lengths),
              f"chains of {' or '.join(f'{length:,}' for length in allowed)} flops "
              f"({', '.join(map(str, lengths))})")

        top_flops = [name for name, master, _ in components if master.startswith("SDF")]
        twice = len(on_chains) - len(set(on_chains))
        judge(set(on_chains) == set(top_flops) and not twice,
              f"every scan flop of the top on one chain ({len(set(on_chains))} of {len(top_flops)}, {twice} twice)")

        synchronizers = [name for name, master, _ in components
                         if re.match(r"(DFF|SDF)", master) and re.search(SYNCHRONIZERS, name)]
        chained = sorted(name for name in synchronizers if name in passed or masters[name].startswith("SDF"))
        judge(synchronizers and not chained,
              f"synchronizer flops kept out of the chains ({len(chained)} of {len(synchronizers)} on a chain"
              f"{': ' + ', '.join(chained[:3]) if chained else ''})")

        segments, totals, order, unparsed = read_chain_list(args.scan_chains)
        differ = [f"unparsed line '{line}'" for line in unparsed[:2]]
        for chain in range(TOP_CHAINS):
            path, length, inversions = traced[chain]
            if segments_of(path, tile_chains) != segments.get(chain):
                differ.append(f"chain {chain} segments")
            if (length, inversions) != totals.get(chain):
                differ.append(f"chain {chain} {length} flops and {inversions} inversions against {totals.get(chain)}")
            if [step for step in path if not isinstance(step, tuple)] != order.get(chain):
                differ.append(f"chain {chain} top flop order")
        judge(not differ, f"traced chains match {os.path.basename(args.scan_chains)} in segments, lengths, "
                          f"inversions and order ({'; '.join(differ[:4]) or f'all {TOP_CHAINS} alike'})")

# Spare cells
directions = read_lef_directions(lefs)
pin_nets = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
master_of = {name: master for name, master, _ in components}
boxes = {name: cell_box(location, sizes[master]) for name, master, location in components
         if location and master in sizes}
spares = {}
misnamed = []
for name, master, _ in components:
    if re.match(SPARE_PREFIX, name):
        spare = spare_of(name, args.level)
        if spare:
            spares[name] = spare + (master,)
        else:
            misnamed.append(name)
kinds = SPARE_KINDS[args.level]
by_kind = {kind: [name for name, spare in spares.items() if spare[1] == kind] for kind in kinds}
unplaced = sorted(name for name in spares if name not in boxes)
judge(spares and not misnamed and not unplaced,
      f"spare cells named by their groups and placed ({len(spares)} found, {len(misnamed)} misnamed"
      f"{listed(misnamed)}, {len(unplaced)} unplaced{listed(unplaced)})")

members = {}
for name, (group, _, _) in spares.items():
    if name in boxes:
        members.setdefault(group, []).append(centre(boxes[name])[:2])
group_centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                 for group, points in members.items()}

faults = spare_problems(spares, directions, pin_nets, nets)
families = "TIELO ties, SDFH scan flops, DFFHQN reg_clk flops" if args.level == "sabal_mxu" else "TIELO ties, SDFH flops"
judge(spares and not faults["master"],
      f"spare masters of their kinds, {families} and combinational gates "
      f"({len(faults['master'])} off{listed(faults['master'])})")
judge(spares and not faults["slvt"],
      f"no SLVT spare cell ({len(faults['slvt'])} of {len(spares)}{listed(faults['slvt'])})")
judge(members and not faults["untied group"],
      f"a tie cell in every spare group ({len(faults['untied group'])} of {len(members)} without"
      f"{listed(faults['untied group'])})")
spare_flops = [name for kind in kinds if kind.endswith("flop") for name in by_kind[kind]]
judge(spare_flops and not faults["flop input"],
      f"spare flops' D on their group's tie net ({len(faults['flop input'])} of {len(spare_flops)} off it"
      f"{listed(faults['flop input'])})")
judge(by_kind["gate"] and not faults["gate wiring"],
      f"spare gates free, with every input on their group's tie net and no load, or taken with every pin "
      f"wired ({len(by_kind['gate'])} gates, {len(faults['gate taken'])} taken{listed(faults['gate taken'])}, "
      f"{len(faults['gate wiring'])} wired in part{listed(faults['gate wiring'])})")

if args.level == "sabal_mxu":
    # Spare regions
    if set(tiles) != names or "mxu_tile" not in sizes or not all(tiles.values()):
        failures.append("spare regions and reach not judged: tiles missing, unplaced or misnamed")
    else:
        array = (min(location[0] for location in tiles.values()), min(location[1] for location in tiles.values()))
        tile_boxes = [cell_box(location, sizes["mxu_tile"]) for location in tiles.values()]
        region_order = ["west", "channel", "south"]
        table = {kind: dict.fromkeys(region_order + ["tile"], 0) for kind in kinds}
        astray = {}
        for name, (group, kind, _) in spares.items():
            if name not in boxes:
                continue
            found = regions_of(centre(boxes[name])[:2], array, tile_boxes)
            claimed = re.match(r"spare_([a-z]+)", group).group(1)
            table[kind][claimed if claimed in found else min(found, default="tile")] += 1
            if claimed not in found:
                astray.setdefault(group, []).append(name)
        notes.append(f"spare cells      {'  '.join(f'{region:>7}' for region in region_order)}    total")
        for kind in kinds:
            counts = [table[kind][region] for region in region_order]
            over = f" ({table[kind]['tile']} over a tile)" if table[kind]["tile"] else ""
            columns = "  ".join(f"{count:7d}" for count in counts)
            notes.append(f"  {kind + 's':<14} {columns}  {sum(table[kind].values()):7d}{over}")

        counts = {kind: len(by_kind[kind]) for kind in kinds}
        counts["gate"] -= len(faults["gate taken"])
        judge(all(counts[kind] >= minimum for kind, minimum in SPARE_MINIMUM.items()),
              f"spares of at least {SPARE_MINIMUM['scan flop']} scan flops, {SPARE_MINIMUM['reg_clk flop']} "
              f"reg_clk flops and {SPARE_MINIMUM['gate']} free gates "
              f"({', '.join(f'{counts[kind]} {kind}s' for kind in kinds)})")
        groups_in = {region: sorted(group for group in members if group.startswith(f"spare_{region}"))
                     for region in region_order}
        judge(all(groups_in.values()), f"spare groups in every region "
                                       f"({', '.join(f'{len(groups_in[area])} {area}' for area in region_order)})")
        judge(members and not astray,
              f"spare groups lie in the regions their names give ({len(astray)} of {len(members)} astray"
              f"{listed([f'{group} with {len(cells)} cells outside' for group, cells in sorted(astray.items())])})")
        outside = sorted(name for name in by_kind["reg_clk flop"]
                         if name in boxes and centre(boxes[name])[1] >= array[1])
        judge(by_kind["reg_clk flop"] and not outside,
              f"reg_clk spares in the south strip ({len(outside)} of {len(by_kind['reg_clk flop'])} outside"
              f"{listed(outside)})")
        west_cells = [name for name, (group, _, _) in spares.items()
                      if group.startswith("spare_west") and name in boxes]
        close = sorted((boxes[name][0] - core[0], name) for name in west_cells
                       if boxes[name][0] < core[0] + WEST_SPARE_OFFSET_UM - 1e-3)
        judge(west_cells and not close,
              f"west strip spares at least {WEST_SPARE_OFFSET_UM} um east of the core's west edge ({len(close)} of "
              f"{len(west_cells)} nearer{f', nearest {close[0][1]} at {close[0][0]:.3f} um' if close else ''})")

        # Spare reach
        reach = []
        for name, master, _ in components:
            if re.match(r"(DFF|SDF)", master) and not re.match(SPARE_PREFIX, name) and name in boxes:
                point = centre(boxes[name])[:2]
                nearest = min((math.dist(point, middle) for middle in group_centres.values()), default=math.inf)
                reach.append((nearest, name))
        beyond = [name for distance, name in sorted(reach, reverse=True) if distance > SPARE_REACH_UM]
        worst = max(reach, default=(math.inf, "none"))
        farthest = f"farthest {worst[1]} at {worst[0]:.1f} um" if group_centres else "no spare group"
        judge(reach and group_centres and not beyond,
              f"every top register within {SPARE_REACH_UM} um of a spare group's centre ({len(beyond)} of {len(reach)} "
              f"beyond; {farthest})")

    # Revision register
    problems = []
    surplus = sorted(name for name in master_of
                     if re.match(REVISION_PAIR, name) and int(re.match(REVISION_PAIR, name).group(1)) >= REVISION_BITS)
    problems += [f"{name} beyond bit {REVISION_BITS - 1}" for name in surplus[:1]]
    for bit in range(REVISION_BITS):
        cells = {}
        for side, pin, family in (("high", "H", "TIEHI"), ("low", "L", "TIELO")):
            name = f"u_regs.g_revision[{bit}].u_bit.u_{side}"
            if name not in master_of:
                problems.append(f"bit {bit} u_{side} missing")
            elif not master_of[name].startswith(family):
                problems.append(f"bit {bit} u_{side} is {master_of[name]}")
            elif name not in boxes:
                problems.append(f"bit {bit} u_{side} unplaced")
            else:
                cells[side] = (name, pin)
        if len(cells) < 2:
            continue
        high, low = boxes[cells["high"][0]], boxes[cells["low"][0]]
        gap = min(abs(high[2] - low[0]), abs(low[2] - high[0]))
        if abs(high[1] - low[1]) > 1e-3:
            problems.append(f"bit {bit} pair in two rows (y {high[1]:.3f} and {low[1]:.3f})")
        elif gap > 1e-3:
            problems.append(f"bit {bit} pair not abutting ({gap:.3f} um off)")
        straps = []
        for name, pin in cells.values():
            loads = [connection for connection in nets.get(pin_nets.get((name, pin)), []) if connection != (name, pin)]
            if loads:
                straps.append(loads)
        if len(straps) != 1:
            problems.append(f"bit {bit} {len(straps)} outputs with loads")
        elif not any(instance != "PIN" and not re.match(SPARE_PREFIX, instance)
                     and not master_of.get(instance, "TIE").startswith("TIE") for instance, _ in straps[0]):
            problems.append(f"bit {bit} strap reaches no read logic")
    judge(not problems, f"{REVISION_BITS} revision pairs placed and abutting in one row, each with one output strapped "
                        f"to the read logic ({'; '.join(problems[:4]) or 'all alike'})")
else:
    # Spare groups of the tile
    expected = [f"spare_quarter{quarter}" for quarter in range(4)] + ["spare_loop"]
    missing = [group for group in expected if group not in group_centres]
    judge(not missing, f"spare groups {expected[0]} to {expected[3]} and {expected[4]} placed "
                       f"({len(missing)} missing{listed(missing, 5)})")
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    astray = []
    for quarter in range(4):
        point = group_centres.get(f"spare_quarter{quarter}")
        if not point:
            astray.append(f"spare_quarter{quarter} missing")
        elif quarter != (point[0] >= middle[0]) + 2 * (point[1] >= middle[1]):
            astray.append(f"spare_quarter{quarter} at ({point[0]:.1f}, {point[1]:.1f})")
    judge(not astray, f"quarter spare groups centred in their own quarters of the core, split at "
                      f"({middle[0]:.1f}, {middle[1]:.1f}) ({'; '.join(astray) or 'all four'})")
    entries = [centre(boxes[name])[:2] for name, master, _ in components
               if re.match(LOOP_REGISTERS, name) and re.match(r"(DFF|SDF)", master) and name in boxes]
    loop = group_centres.get("spare_loop")
    if not entries or not loop:
        failures.append(f"spare_loop's reach not judged ({len(entries)} entry registers, "
                        f"spare_loop {'placed' if loop else 'missing'})")
    else:
        target = (sum(x for x, _ in entries) / len(entries), sum(y for _, y in entries) / len(entries))
        distance = math.dist(loop, target)
        judge(distance <= LOOP_SPARE_REACH_UM,
              f"spare_loop within {LOOP_SPARE_REACH_UM} um of the {len(entries)} entry registers' centroid "
              f"({distance:.1f} um, centroid ({target[0]:.1f}, {target[1]:.1f}))")
    judge(len(by_kind["scan flop"]) >= TILE_SPARE_FLOPS
          and TILE_SPARE_CELLS[0] <= len(spares) <= TILE_SPARE_CELLS[1],
          f"at least {TILE_SPARE_FLOPS} spare flops and {TILE_SPARE_CELLS[0]} to {TILE_SPARE_CELLS[1]} spare cells "
          f"({', '.join(f'{len(by_kind[kind])} {kind}s' for kind in kinds)}, {len(spares)} in all)")

for text in passes:
    print(f"PASS {text}")
for text in notes:
    print(f"NOTE {text}")
for text in failures:
    print(f"FAIL {text}")
print(f"{len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
