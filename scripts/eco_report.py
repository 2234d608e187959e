#!/usr/bin/env python3
# ============================================================================
# eco_report.py : cells and nets an ECO changed, from two DEFs
# ============================================================================

import argparse
import fnmatch
import re
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REGISTER = re.compile(r"^(DFF|SDF)")


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    return text[start.end():end.start()]


def read_def(path):
    text = Path(path).read_text()
    components = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS")):
        place = PLACE.search(match.group(3))
        components[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    nets = {}
    for block in re.split(r"\n\s*-\s+", "\n" + section(text, "NETS"))[1:]:
        name, _, body = block.partition(" ")
        head, _, routing = body.partition("+ ROUTED")
        pins = frozenset(CONNECTION.findall(head.split("+")[0]))
        segments = frozenset(" ".join(part.split()) for part in routing.rstrip().rstrip(";").split("NEW"))
        nets[name] = (pins, segments if routing else frozenset())
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--changed", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--fill", required=True, help="filler masters, as the flow's FILL_CELLS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fill_patterns = args.fill.split()

    def kind(master):
        if any(fnmatch.fnmatch(master, pattern) for pattern in fill_patterns):
            return "filler"
        return "register" if REGISTER.match(master) else "logic"

    old_cells, old_nets = read_def(args.released)
    new_cells, new_nets = read_def(args.changed)

    added = Counter(kind(new_cells[name][0]) for name in new_cells.keys() - old_cells.keys())
    removed = Counter(kind(old_cells[name][0]) for name in old_cells.keys() - new_cells.keys())
    kept = old_cells.keys() & new_cells.keys()
    moved = sorted(name for name in kept if old_cells[name][1] != new_cells[name][1])
    resized = sorted(name for name in kept if old_cells[name][0] != new_cells[name][0])

    common = old_nets.keys() & new_nets.keys()
    rewired = sorted(name for name in common if old_nets[name][0] != new_nets[name][0])
    rerouted = sorted(name for name in common if old_nets[name][1] != new_nets[name][1])
    bystanders = sorted(set(rerouted) - set(rewired))

    lines = [f"Changes of {Path(args.changed).name} against the released {Path(args.released).name}", ""]
    lines.append("Cells, by kind")
    lines.append(f"  {'kind':<10} {'added':>8} {'removed':>8}")
    for name in ("logic", "register", "filler"):
        lines.append(f"  {name:<10} {added[name]:>8} {removed[name]:>8}")
    lines.append(f"  {'moved':<10} {len(moved):>8}")
    lines.append(f"  {'resized':<10} {len(resized):>8}")
    lines.append("")
    lines.append("Nets")
    lines.append(f"  {'added':<34} {len(new_nets.keys() - old_nets.keys()):>8}")
    lines.append(f"  {'removed':<34} {len(old_nets.keys() - new_nets.keys()):>8}")
    lines.append(f"  {'kept, with other pins':<34} {len(rewired):>8}")
    lines.append(f"  {'kept, routed anew':<34} {len(rerouted):>8}")
    lines.append(f"  {'routed anew with the same pins':<34} {len(bystanders):>8}")
    for title, names in (("Released cells moved", moved), ("Released cells resized", resized),
                         ("Nets routed anew with the same pins", bystanders)):
        if names:
            lines.append("")
            lines.append(title)
            lines += [f"  {name}" for name in names]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:18]))


if __name__ == "__main__":
    main()
