#!/usr/bin/env python3
# ============================================================================
# handoff_power.py : supply feeds and static drop of a level
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True, help="sign-off report.json of the level")
parser.add_argument("--limits", required=True, help="the level's limits file")
parser.add_argument("--layout", required=True, help="DEF that the report must have judged")
parser.add_argument("--lef", required=True, help="the level's abstract, for its supply pins")
parser.add_argument("--bumps", help="bump list (net, centre, size, layer) of a bump-fed level")
parser.add_argument("--block-report", help="report.json of the hardened block, whose drop adds")
parser.add_argument("--out", required=True)
args = parser.parse_args()

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"handoff_power: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Static drop from sign-off
# ============================================================================

def read_drop(path):
    """Verdict, worst drop in percent and mV, and the drop of each rail."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["ir"]
        figures = check["figures"]
        worst = (float(figures["ir_drop_pct"]["value"]), float(figures["ir_drop_mv"]["value"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no static drop figure in {path} ({error})")
    rails = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        figures = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                           item.get("text", ""))
        if not figures:
            fail(f"{path}: drop of {match.group(1)} not understood: {item.get('text')}")
        rails[match.group(1)] = (float(figures.group(1)), float(figures.group(2)), float(figures.group(3)),
                                 figures.group(4), float(figures.group(5)), float(figures.group(6)),
                                 item.get("status"))
    for rail in RAILS:
        if rail not in rails:
            fail(f"{path} gives no drop for {rail}")
    return report, check.get("status"), worst, rails


report, status, worst, rails = read_drop(args.report)

# The figures must belong to the layout that is handed off
judged = report.get("inputs", {}).get(args.layout)
if judged is None:
    fail(f"{args.report} does not list {args.layout} among its inputs")
if judged != sha256(args.layout):
    fail(f"{args.report} judged another {args.layout} than the one in the build")

try:
    with open(args.limits, "rb") as handle:
        limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
    fail(f"no ir_drop_pct limit in {args.limits} ({error})")

# ============================================================================
# Supply pins of the abstract
# ============================================================================

pins = {rail: [] for rail in RAILS}
current = None
layer = None
with open(args.lef) as handle:
    for line in handle:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            current = words[1] if words[1] in pins else None
        elif words[0] == "OBS":
            current = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and current:
            pins[current].append((layer, *[float(value) for value in words[-4:]]))
for rail in RAILS:
    if not pins[rail]:
        fail(f"{args.lef} has no {rail} pin shape")

# ============================================================================
# Bumps, each over straps of its own rail and none of the other
# ============================================================================

bumps = []
if args.bumps:
    try:
        with open(args.bumps) as handle:
            for row in csv.DictReader(handle):
                bumps.append((row["net"], float(row["x_um"]), float(row["y_um"]), float(row["size_um"]),
                              row["layer"]))
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.bumps} not read ({error})")
    if not bumps:
        fail(f"{args.bumps} lists no bump")

    def overlaps(bump, shape):
        net, x, y, size, bump_layer = bump
        layer, x0, y0, x1, y1 = shape
        half = size / 2
        return layer == bump_layer and x0 < x + half and x1 > x - half and y0 < y + half and y1 > y - half

    for bump in bumps:
        own = [shape for shape in pins.get(bump[0], []) if overlaps(bump, shape)]
        other = [shape for rail in RAILS if rail != bump[0] for shape in pins[rail] if overlaps(bump, shape)]
        if not own or other:
            fail(f"{bump[0]} bump at ({bump[1]}, {bump[2]}) covers {len(own)} pins of its rail "
                 f"and {len(other)} of the other")

# ============================================================================
# Report
# ============================================================================

lines = [f"Supplies of {args.level}", ""]
lines += [f"Static drop from sign-off ({args.report}, check {status}), judged on {os.path.basename(args.layout)}",
          f"sha256 {judged}. The level's share of the 3% budget per rail is {limit:g}%.", "",
          f"{'rail':<5} {'drop_pct':>9} {'drop_mv':>8} {'limit_pct':>10}  worst at (x, y um)"]
for rail in RAILS:
    pct, at_most, mv, where, x, y, _ = rails[rail]
    lines.append(f"{rail:<5} {pct:>9.3f} {mv:>8.2f} {at_most:>10g}  {where} ({x:g}, {y:g})")
lines.append(f"{'worst':<5} {worst[0]:>9.3f} {worst[1]:>8.2f} {limit:>10g}")

if args.block_report:
    _, _, block_worst, _ = read_drop(args.block_report)
    lines += ["", f"The hardened block's own worst drop is {block_worst[0]:.3f}% ({args.block_report}), so a cell",
              f"inside it sees at most {worst[0] + block_worst[0]:.3f}% in all."]

lines += ["", "Supply pins of the abstract, in um from the level's origin",
          f"{'net':<5} {'layer':<6} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9}"]
for rail in RAILS:
    for layer, x0, y0, x1, y1 in sorted(pins[rail], key=lambda shape: (shape[1], shape[2])):
        lines.append(f"{rail:<5} {layer:<6} {x0:>9.3f} {y0:>9.3f} {x1:>9.3f} {y1:>9.3f}")

if bumps:
    lines += ["", f"Bumps ({args.bumps}), square pads, centres in um from the level's origin. Each pad lies over",
              "supply pins of its own rail only.",
              f"{'net':<5} {'layer':<6} {'x':>9} {'y':>9} {'size':>6}"]
    for net, x, y, size, layer in sorted(bumps, key=lambda bump: (bump[0], bump[1], bump[2])):
        lines.append(f"{net:<5} {layer:<6} {x:>9.3f} {y:>9.3f} {size:>6g}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

counts = ", ".join(f"{sum(1 for bump in bumps if bump[0] == rail)} {rail}" for rail in RAILS)
print(f"handoff_power: {args.level} drop {worst[0]:.3f}% against {limit:g}%"
      + (f", bumps {counts}" if bumps else f", fed at {len(pins['VDD'])} VDD and {len(pins['VSS'])} VSS pins"))
