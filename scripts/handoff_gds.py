#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : cells of a level's GDS and its merged blocks
# ============================================================================

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top-cell", required=True)
parser.add_argument("--block", help="GDS of a hardened block that must be merged in")
parser.add_argument("--block-cell")
parser.add_argument("--instances", type=int, help="placements of the block in the top cell")
args = parser.parse_args()

problems = []


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"handoff_gds: FAIL, {path} not read: {error}")
        sys.exit(1)
    return layout


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# ============================================================================
# Top cell and empty cells
# ============================================================================

layout = read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top_cell]:
    problems.append(f"top cells {tops}, expected {args.top_cell}")

# A cell that the merge could not find is left as an empty name
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
for name in empty[:5]:
    problems.append(f"cell {name} is empty")

top = layout.cell(args.top_cell)
box = top.dbbox() if top else None
print(f"{args.gds}: {layout.cells()} cells, top {', '.join(tops)}"
      + (f", {box.width():g} x {box.height():g} um" if box else ""))

# ============================================================================
# Merged block
# ============================================================================

if args.block:
    block_layout = read(args.block)
    block_layers = layer_map(block_layout)
    layers = layer_map(layout)
    block = layout.cell(args.block_cell)
    if block is None:
        problems.append(f"no cell {args.block_cell}")
    elif top is not None:
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == args.block_cell)
        if args.instances is not None and placed != args.instances:
            problems.append(f"{placed} placements of {args.block_cell}, expected {args.instances}")
        print(f"  {placed} placements of {args.block_cell}, {block.dbbox().width():g} x "
              f"{block.dbbox().height():g} um")

    # Same geometry cell by cell, compared as merged regions on each layer
    compared = 0
    doubled = 0
    for cell in block_layout.each_cell():
        other = layout.cell(cell.name)
        if other is None:
            problems.append(f"cell {cell.name} of {args.block} is missing")
            continue
        if cell.child_instances() != other.child_instances():
            problems.append(f"cell {cell.name} has {other.child_instances()} instances, "
                            f"{cell.child_instances()} in {args.block}")
            continue
        shapes = 0
        other_shapes = 0
        for key, index in block_layers.items():
            own = kdb.Region(cell.shapes(index))
            merged = kdb.Region(other.shapes(layers[key])) if key in layers else kdb.Region()
            if not (own ^ merged).is_empty():
                problems.append(f"cell {cell.name} differs on layer {key[0]}/{key[1]}")
                break
            shapes += cell.shapes(index).size()
            other_shapes += other.shapes(layers[key]).size() if key in layers else 0
        else:
            compared += 1
            if other_shapes > shapes:
                doubled += 1
    print(f"  {compared} of the {block_layout.cells()} cells of {args.block} present with the same geometry")
    if doubled:
        print(f"  note: {doubled} of them hold more shapes than in the block GDS, over the same geometry")

if problems:
    for problem in problems:
        print(f"handoff_gds: {problem}")
    print(f"handoff_gds: FAIL, {len(problems)} problems in {args.gds}")
    sys.exit(1)
