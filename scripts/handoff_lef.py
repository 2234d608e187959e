#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py : pins, supplies and obstructions of an abstract
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", required=True)
parser.add_argument("--netlist", required=True, help="netlist whose ports the signal pins must match")
parser.add_argument("--edges", required=True, help="edges that may carry signal pins, e.g. west,south")
parser.add_argument("--blocked", required=True, help="layers that must be blocked over the whole die, e.g. M1-M7")
parser.add_argument("--supply-layer", required=True, help="layer of the VDD and VSS pins")
args = parser.parse_args()

problems = []


def layer_range(text):
    first, _, last = text.partition("-")
    low = int(first[1:])
    high = int((last or first)[1:])
    return [f"M{index}" for index in range(low, high + 1)]


# ============================================================================
# Reading
# ============================================================================

size = None
pins = {}
obstructions = {}
macro = None
pin = None
in_obs = False
layer = None
try:
    with open(args.lef) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif macro != args.macro:
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
            elif keyword == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif keyword == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin]["shapes"].append((layer, box))
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif keyword == "END" and len(words) > 1 and words[1] == args.macro:
                macro = None
except (OSError, ValueError, IndexError) as error:
    print(f"handoff_lef: FAIL, {args.lef} not read: {error}")
    sys.exit(1)

if size is None:
    print(f"handoff_lef: FAIL, {args.lef} has no macro {args.macro} with a size")
    sys.exit(1)
width, height = size

# ============================================================================
# Signal pins: edges, layers and the netlist's ports
# ============================================================================


def edge(box):
    x0, y0, x1, y1 = box
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


allowed = args.edges.split(",")
signal_table = {}
misplaced = []
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if not pin["shapes"]:
        problems.append(f"pin {name} has no shape")
        continue
    layer, box = pin["shapes"][0]
    side = edge(box)
    if side not in allowed:
        misplaced.append(f"{name} ({side})")
    signal_table[(side, layer)] = signal_table.get((side, layer), 0) + 1

if misplaced:
    problems.append(f"{len(misplaced)} pins on edges other than {args.edges}: {', '.join(misplaced[:5])}")

module = netlist.read_verilog(args.netlist).get(args.macro)
if module is None:
    problems.append(f"{args.netlist} has no module {args.macro}")
else:
    ports = set(module.inputs + module.outputs) - {"VDD", "VSS"}
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(ports - signals)[:5]:
        problems.append(f"port {name} has no pin")
    for name in sorted(signals - ports)[:5]:
        problems.append(f"pin {name} is no port of the netlist")

# ============================================================================
# Supply pins and obstructions
# ============================================================================

supplies = {}
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(name)
    if pin is None or pin["use"] != use:
        problems.append(f"no {use.lower()} pin {name}")
        continue
    layers = sorted({layer for layer, _ in pin["shapes"]})
    supplies[name] = (use, layers, len(pin["shapes"]))
    if layers != [args.supply_layer]:
        problems.append(f"{name} is on {', '.join(layers) or 'no layer'}, not {args.supply_layer}")


def covers_die(boxes):
    return any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in boxes)


for layer in layer_range(args.blocked):
    if not covers_die(obstructions.get(layer, [])):
        problems.append(f"{layer} is not blocked over the whole die")

# ============================================================================
# Summary
# ============================================================================

print(f"{os.path.basename(args.lef)}: {args.macro}, {width:g} x {height:g} um, {len(pins)} pins")
print(f"  {'edge':<8} {'layer':<6} {'signal pins':>11}")
for (side, layer), count in sorted(signal_table.items()):
    print(f"  {side:<8} {layer:<6} {count:>11}")
for name, (use, layers, count) in supplies.items():
    print(f"  {name:<8} {use:<6} {count:>4} shapes on {', '.join(layers)}")
whole = [layer for layer, boxes in obstructions.items() if covers_die(boxes)]
part = [layer for layer in obstructions if layer not in whole]
print(f"  blocked over the whole die: {' '.join(whole) or 'none'}")
if part:
    print(f"  blocked in part: {' '.join(part)}")

if problems:
    for problem in problems:
        print(f"handoff_lef: {problem}")
    print(f"handoff_lef: FAIL, {len(problems)} problems in {args.lef}")
    sys.exit(1)
