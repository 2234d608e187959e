#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT share of the cells of a layout or netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# ASAP7 cell names end in _SL (SLVT), _L (LVT) or _R (RVT)
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Taps, fill and decaps carry no logic and are not cells here
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# ============================================================================
# Readers
# ============================================================================


def read_def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL no COMPONENTS section in {path}")
    return [match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)]


def read_netlist_masters(path):
    modules = netlist.read_verilog(path)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top modules ({', '.join(tops)})")

    # Modules of the netlist count through their instances
    def masters(name):
        result = []
        for cell, _, _ in modules[name].instances:
            result += masters(cell) if cell in modules else [cell]
        return result

    return masters(tops[0])


def read_masters(path):
    if re.search(r"\.def(\.gz)?$", path):
        return read_def_masters(path)
    return read_netlist_masters(path)


# ============================================================================
# Count
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("design", help="DEF or gate-level netlist")
parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                    help="hardened block placed in the design, counted once for each instance")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
args = parser.parse_args()

blocks = {}
for entry in args.block:
    name, _, path = entry.partition("=")
    blocks[name] = Counter(read_masters(path))

counts = Counter()
physical = 0
unknown = Counter()
for master, number in Counter(read_masters(args.design)).items():
    inside = blocks.get(master, Counter({master: 1}))
    for cell, each in inside.items():
        if PHYSICAL.match(cell):
            physical += number * each
            continue
        flavour = CELL.search(cell)
        if flavour:
            counts[FLAVOURS[flavour.group(1)]] += number * each
        else:
            unknown[cell] += number * each

if unknown:
    print(f"FAIL cells of no known flavour: {', '.join(sorted(unknown)[:8])}")
    sys.exit(1)

cells = sum(counts.values())
if cells == 0:
    print(f"FAIL no cells found in {args.design}")
    sys.exit(1)

share = 100.0 * counts["SLVT"] / cells
for flavour in ("SLVT", "LVT", "RVT"):
    print(f"{flavour:<6} {counts[flavour]:>9} {100.0 * counts[flavour] / cells:6.1f}%")
print(f"{'cells':<6} {cells:>9}  (taps, fill and decaps left out: {physical})")

verdict = "PASS" if share <= args.limit else "FAIL"
print(f"{verdict} SLVT share {share:.1f}% of {cells} cells, limit {args.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
