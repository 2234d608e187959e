#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : die, tiles and overflowing gcells drawn to PNG
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


# ============================================================================
# Inputs
# ============================================================================

def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    layout = {"dbu": dbu, "die": [int(v) / dbu for v in die.groups()],
              "components": [], "pins": [], "blockages": [], "halos": []}

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if found:
                name, master, x, y, orient = found.groups()
                layout["components"].append((name, master, int(x) / dbu, int(y) / dbu, orient))

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in re.split(r"\n\s*-\s+", section.group(1)):
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if place and "+ SPECIAL" not in entry:
                name = entry.split()[0]
                layout["pins"].append((name, int(place.group(1)) / dbu, int(place.group(2)) / dbu))

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            kind = "halos" if "COMPONENT" in entry else "blockages"
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                layout[kind].append([int(v) / dbu for v in rect])
    return layout


def read_macros(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size and kind:
                macros[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    return macros


# Every line of the report must belong to an entry, and every entry must
# have its capacity, usage and box, so that a changed format stops here
# instead of drawing an empty map
def read_report(path):
    entries = []
    entry = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            entry = {"direction": line.split(":", 1)[1].strip().split()[0]}
            entries.append(entry)
            continue
        if entry is None:
            fail(f"{path}:{number}: line outside an entry: {line[:60]}")
        if line.startswith("srcs:"):
            entry["nets"] = len(line.split()) - 1
        elif line.startswith("comment:"):
            found = re.search(r"capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)", line)
            if not found:
                fail(f"{path}:{number}: comment without capacity, usage and congestion")
            entry["capacity"], entry["usage"], entry["overflow"] = map(int, found.groups())
        elif line.startswith("bbox"):
            found = re.findall(r"-?\d+\.?\d*", line)
            if len(found) < 4:
                fail(f"{path}:{number}: bbox without four coordinates")
            entry["box"] = tuple(float(v) for v in found[:4])
        else:
            fail(f"{path}:{number}: line not understood: {line[:60]}")
    for index, entry in enumerate(entries, 1):
        missing = {"capacity", "box"} - entry.keys()
        if missing:
            fail(f"{path}: entry {index} lacks {', '.join(sorted(missing))}")
    return entries


# ============================================================================
# Drawing
# ============================================================================

# Layer number, fill, frame and stipple (0 solid, 1 hollow)
STYLES = {
    "die":       (1, "#ffffff", "#000000", 1),
    "blockage":  (2, "#e8f0ff", "#6b8fd6", 9),
    "halo":      (3, "#ffffff", "#a0a0a0", 1),
    "tile":      (4, "#c8c8c8", "#505050", 0),
    "cell":      (5, "#f4f4f4", "#b0b0b0", 0),
    "highlight": (6, "#5fa8ff", "#1c5fbf", 0),
    "pin":       (7, "#2a7d2a", "#2a7d2a", 0),
    "cluster":   (8, "#ffffff", "#d00000", 1),
    "label":     (9, "#000000", "#000000", 1),
}
RAMP = ["#ffe000", "#ffa000", "#ff5000", "#e00000", "#900000", "#500000"]


def centred(text, x, y):
    label = db.DText(text, x, y)
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    return label


def ramp_steps(maximum):
    steps = min(maximum, len(RAMP))
    colours = [RAMP[round(step * (len(RAMP) - 1) / max(steps - 1, 1))] for step in range(steps)]
    lows = [1 + round(step * (maximum - 1) / max(steps - 1, 1)) for step in range(steps)]
    return colours, lows


def clusters(boxes, gap):
    groups = []
    for box in sorted(boxes):
        for group in groups:
            if box[0] <= group[2] + gap and box[2] >= group[0] - gap \
                    and box[1] <= group[3] + gap and box[3] >= group[1] - gap:
                group[:] = [min(group[0], box[0]), min(group[1], box[1]),
                            max(group[2], box[2]), max(group[3], box[3])]
                break
        else:
            groups.append(list(box))
    return groups


def render(scene, frame, output, width):
    view = lay.LayoutView()
    text_size = frame.width() / 75
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("default-text-size", f"{text_size:.3f}"),
                       ("apply-text-trans", "true"), ("text-font", "0")):
        view.set_config(key, value)
    index = view.create_layout(True)
    target = view.cellview(index).layout()
    target.dbu = 0.001
    top = target.create_cell("map")

    def shapes(name):
        return top.shapes(target.layer(STYLES[name][0], 0))

    die = db.DBox(*scene["die"])
    outline = [die.p1, db.DPoint(die.right, die.bottom), die.p2, db.DPoint(die.left, die.top), die.p1]
    shapes("die").insert(db.DPath(outline, frame.width() / 1000))
    for box in scene["blockages"]:
        shapes("blockage").insert(db.DBox(*box))
    for box in scene["halos"]:
        shapes("halo").insert(db.DBox(*box))
    for box in scene["cells"]:
        shapes("cell").insert(db.DBox(*box))
    for box in scene["highlights"]:
        shapes("highlight").insert(db.DBox(*box))
    for name, box in scene["tiles"]:
        shapes("tile").insert(db.DBox(*box))
        shapes("label").insert(centred(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    pin = max(0.6, frame.width() / 400)
    for x, y in scene["pins"]:
        shapes("pin").insert(db.DBox(x - pin / 2, y - pin / 2, x + pin / 2, y + pin / 2))

    colours, lows = ramp_steps(scene["maximum"])
    for box, overflow in scene["gcells"].items():
        step = max(i for i, low in enumerate(lows) if overflow >= low)
        top.shapes(target.layer(20 + step, 0)).insert(db.DBox(*box))
    for group, overflow in scene["clusters"]:
        if db.DBox(*group).height() > frame.height() / 5:
            continue
        ring = db.DBox(*group).enlarged(frame.width() / 60, frame.width() / 60)
        shapes("cluster").insert(ring)
        shapes("label").insert(centred(f"{overflow}", ring.right + text_size * 1.5, ring.center().y))

    shapes("label").insert(centred(scene["title"], frame.center().x, frame.top - text_size))
    step_width = frame.width() / 10
    for step, (colour, low) in enumerate(zip(colours, lows)):
        left = frame.left + text_size + step * step_width
        bottom = frame.bottom + text_size * 0.5
        top.shapes(target.layer(20 + step, 0)).insert(db.DBox(left, bottom, left + text_size, bottom + text_size))
        shapes("label").insert(centred(f">= {low}", left + text_size * 3.2, bottom + text_size / 2))

    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.add_missing_layers()
    styles = {number: (fill, edge, stipple) for number, fill, edge, stipple in STYLES.values()}
    styles.update({20 + step: (colour, colour, 0) for step, colour in enumerate(colours)})
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        fill, edge, stipple = styles.get(properties.source_layer, ("#000000", "#000000", 1))
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(edge[1:], 16)
        properties.dither_pattern = stipple
        view.set_layer_properties(node, properties)
        node.next()

    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(str(output), width, height, 0, 0, 0, frame, False)


def build_scene(layout, macros, entries, draw_cells, highlight):
    scene = {"die": layout["die"], "blockages": layout["blockages"], "halos": layout["halos"],
             "tiles": [], "cells": [], "highlights": [],
             "pins": [(x, y) for name, x, y in layout["pins"]]}
    for name, master, x, y, orient in layout["components"]:
        if master not in macros:
            continue
        kind, w, h = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if kind == "BLOCK":
            scene["tiles"].append((name, box))
        elif highlight and re.search(highlight, name):
            scene["highlights"].append(box)
        elif draw_cells:
            scene["cells"].append(box)

    # Horizontal and vertical entries of one gcell add up to its overflow
    gcells = defaultdict(int)
    for entry in entries:
        gcells[entry["box"]] += entry["overflow"]
    scene["gcells"] = gcells
    scene["maximum"] = max(gcells.values(), default=1)
    scene["clusters"] = sorted(
        ((group, sum(v for b, v in gcells.items() if group[0] <= b[0] and b[2] <= group[2]
                     and group[1] <= b[1] and b[3] <= group[3]))
         for group in clusters(list(gcells), 3.0)),
        key=lambda item: -item[1])
    total = sum(entry["overflow"] for entry in entries)
    scene["title"] = (f"{len(gcells)} gcells over capacity, {total} tracks of overflow, "
                      f"at most {scene['maximum']} in one gcell")
    return scene


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the overflowing gcells of a global route.")
    parser.add_argument("def_file", help="layout as DEF (die, components, pins, blockages)")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the sizes of the blocks (and of the cells for --cells)")
    parser.add_argument("--cells", action="store_true", help="draw the placed standard cells too")
    parser.add_argument("--highlight", metavar="REGEX", help="instances drawn in blue")
    parser.add_argument("--width", type=int, default=2400, help="image width in pixels")
    parser.add_argument("--zoom", type=float, metavar="MARGIN",
                        help="also write OUTPUT_zoom.png, the worst cluster with MARGIN um around it")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.report, *arguments.lef]:
        if not Path(path).is_file():
            fail(f"{path}: no such file")
    if arguments.highlight:
        try:
            re.compile(arguments.highlight)
        except re.error as error:
            fail(f"--highlight: {error}")

    layout = read_def(arguments.def_file)
    macros = read_macros(arguments.lef)
    entries = read_report(arguments.report)
    scene = build_scene(layout, macros, entries, arguments.cells, arguments.highlight)
    if arguments.lef and not scene["tiles"]:
        fail("no component of the DEF is a block of the LEF files")
    if (arguments.cells or arguments.highlight) and not scene["cells"] + scene["highlights"]:
        fail("no placed standard cell of the DEF has a size in the LEF files")

    die = db.DBox(*layout["die"])
    margin = die.width() / 40
    frame = db.DBox(die.left - margin, die.bottom - 3 * margin, die.right + margin, die.top + 2 * margin)
    render(scene, frame, arguments.output, arguments.width)
    written = [arguments.output]

    if arguments.zoom is not None and scene["clusters"]:
        group = db.DBox(*scene["clusters"][0][0]).enlarged(arguments.zoom, arguments.zoom)
        margin = group.width() / 40
        frame = db.DBox(group.left, group.bottom - 3 * margin, group.right, group.top + 2 * margin)
        zoomed = str(Path(arguments.output).with_name(Path(arguments.output).stem + "_zoom.png"))
        render(scene, frame, zoomed, arguments.width)
        written.append(zoomed)

    total = sum(entry["overflow"] for entry in entries)
    print(f"{len(scene['tiles'])} blocks, {len(scene['cells']) + len(scene['highlights'])} cells "
          f"({len(scene['highlights'])} highlighted), {len(scene['pins'])} pins, "
          f"{len(scene['gcells'])} gcells with overflow, {total} tracks, "
          f"at most {scene['maximum']} in one gcell")
    for cluster, overflow in scene["clusters"]:
        print("cluster ({:.2f}, {:.2f}) ({:.2f}, {:.2f}): {} tracks".format(*cluster, overflow))
    for path in written:
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
