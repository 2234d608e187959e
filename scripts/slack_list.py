#!/usr/bin/env python3
# ============================================================================
# slack_list.py : paths short of a slack margin, timed at two periods
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LISTING = "Worst path of each stage to each endpoint"
ROW = re.compile(r"^(.{34}) +(-?\d+\.\d) +(-?\d+\.\d)   (\S+) -> (\S+)$")


def read_listing(path: Path) -> dict:
    """Stage and endpoint to (path delay, slack, start) from a stage report."""
    rows = {}
    listing = False
    unparsed = []
    for line in path.read_text().splitlines():
        if line.startswith(LISTING):
            listing = True
            continue
        if not listing or not line.strip() or line.startswith("stage "):
            continue
        match = ROW.match(line)
        if not match:
            unparsed.append(line)
            continue
        stage, delay, slack, start, end = match.groups()
        rows[(stage.strip(), end)] = (float(delay), float(slack), start)
    if not listing:
        sys.exit(f"slack_list: FAIL, {path} has no endpoint listing")
    if unparsed:
        sys.exit(f"slack_list: FAIL, {len(unparsed)} unparsed lines in {path}, first: {unparsed[0]}")
    return rows


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=Path, help="stage report at the released period")
    parser.add_argument("--other", required=True, type=Path, help="stage report of the same layout at the new period")
    parser.add_argument("--margin", required=True, type=float, help="slack under which a path is listed, in ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    base = {key: row for key, row in read_listing(args.base).items() if row[1] < args.margin}
    other = read_listing(args.other)
    missing = [key for key in base if key not in other]
    if missing:
        sys.exit(f"slack_list: FAIL, {len(missing)} paths have no figure in {args.other}, "
                 f"first: {missing[0][0]} to {missing[0][1]}")

    stages = defaultdict(list)
    for (stage, end), (delay, slack, start) in base.items():
        stages[stage].append((slack, other[(stage, end)][1], delay, start, end))

    lines = [args.title, "",
             f"{len(base)} stage and endpoint pairs under {args.margin:g} ps at the released period, "
             f"{sum(1 for key in base if other[key][1] < 0)} of them failing at the new period", "",
             f"{'stage':34s} {'paths':>6s} {'worst':>8s} {'worst':>8s} {'failing':>8s}   worst path",
             f"{'':34s} {'':>6s} {'before':>8s} {'after':>8s} {'after':>8s}"]
    for stage, paths in sorted(stages.items(), key=lambda item: min(path[1] for path in item[1])):
        paths.sort(key=lambda path: path[1])
        worst_before = min(path[0] for path in paths)
        worst_after = paths[0][1]
        failing = sum(1 for path in paths if path[1] < 0)
        lines.append(f"{stage:34s} {len(paths):6d} {worst_before:8.1f} {worst_after:8.1f} {failing:8d}   "
                     f"{paths[0][3]} -> {paths[0][4]}")
    lines.append("")
    lines.append(f"{'stage':34s} {'before':>8s} {'after':>8s} {'path':>8s}   start -> end")
    for stage, paths in sorted(stages.items(), key=lambda item: min(path[1] for path in item[1])):
        for before, after, delay, start, end in paths:
            lines.append(f"{stage:34s} {before:8.1f} {after:8.1f} {delay:8.1f}   {start} -> {end}")
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
