#!/usr/bin/env python3
# ============================================================================
# handoff_timing_compare.py : port slacks of a timing model against its layout
# ============================================================================

import argparse
import math
import re
import sys

# The resets' worst paths, and in func the scan inputs' too, end at registers
# under set_max_delay -ignore_clock_latency, which a model's arcs, counted
# from its clock pins, cannot carry
BOUND = "bounded by set_max_delay -ignore_clock_latency, which the model's arcs cannot carry"

# Port groups: name, direction, pattern, and the reason for a group that is
# not judged
GROUPS = [
    ("operand inputs", "input", r"op[ab]_data\[\d+\]", None),
    ("command inputs", "input", r"cmd_\w+(\[\d+\])?", None),
    ("register inputs", "input", r"reg_(?!clk$|rst_n$)\w+(\[\d+\])?", None),
    ("result outputs", "output", r"res_\w+(\[\d+\])?", None),
    ("command outputs", "output", r"cmd_(ready|err)", None),
    ("register outputs", "output", r"reg_\w+(\[\d+\])?", None),
    ("scan outputs", "output", r"scan_out\[\d+\]", None),
    ("reset inputs", "input", r"(reg_)?rst_n", BOUND),
    ("scan inputs", "input", r"scan_\w+(\[\d+\])?", BOUND),
]

CLOCKS = {"clk", "reg_clk"}

ARCS = {"input": ("setup", "hold"), "output": ("clock-to-output late", "clock-to-output early")}


def read_figures(path):
    figures = {}
    with open(path) as file:
        header = file.readline().split()
        if header[:4] != ["port", "direction", "setup_ps", "hold_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, start=2):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            port, direction, setup, hold = fields
            figures[port] = (direction, float(setup), float(hold))
    if not figures:
        raise ValueError(f"{path}: no ports")
    return figures


def difference(layout, model):
    """Model less layout, 0 where both are unconstrained, None where only one is"""
    if math.isinf(layout) and math.isinf(model):
        return 0.0
    if math.isinf(layout) or math.isinf(model):
        return None
    return model - layout


def group_of(port, direction):
    for name, group_direction, pattern, reason in GROUPS:
        if direction == group_direction and re.fullmatch(pattern, port):
            return name, reason
    return None, None


def fmt(value, width=9):
    if value is None:
        return f"{'n/a':>{width}}"
    if math.isinf(value):
        return f"{'none':>{width}}"
    return f"{value:{width}.1f}"


def compare(corner, layout, model, limit):
    """Rows by group: direction, ports, worst layout setup and hold, largest differences; and findings"""
    findings = []
    for port in sorted(set(layout) ^ set(model)):
        findings.append(f"{corner}: port {port} is timed on one side only")
    rows = {}
    for port in sorted(set(layout) & set(model)):
        if port in CLOCKS:
            continue
        direction = layout[port][0]
        group, reason = group_of(port, direction)
        if group is None:
            findings.append(f"{corner}: port {port} belongs to no group")
            continue
        row = rows.setdefault(group, {"direction": direction, "ports": 0,
                                      "worst": [math.inf, math.inf], "largest": [0.0, 0.0]})
        row["ports"] += 1
        for side in (0, 1):
            value = layout[port][side + 1]
            row["worst"][side] = min(row["worst"][side], value)
            gap = difference(value, model[port][side + 1])
            if gap is None:
                if reason is None:
                    findings.append(f"{corner}: {port} {ARCS[direction][side]} is constrained on one side only")
                continue
            if abs(gap) > abs(row["largest"][side]):
                row["largest"][side] = gap
            if reason is None and abs(gap) > limit:
                findings.append(f"{corner}: {port} {ARCS[direction][side]} differs by {gap:.1f} ps")
    return rows, findings


def table(rows, names):
    lines = [f"  {'group':<20} {'ports':>5}   {'layout setup':>12} {'hold':>9}   "
             f"{'difference setup':>16} {'hold':>9}"]
    for name in names:
        row = rows[name]
        lines.append(f"  {name:<20} {row['ports']:>5}   {fmt(row['worst'][0], 12)} {fmt(row['worst'][1])}   "
                     f"{fmt(row['largest'][0], 16)} {fmt(row['largest'][1])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Port slacks of a timing model against its layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER:LAYOUT_FIGURES:MODEL_FIGURES[:OPEN_TIMER_FIGURES]")
    parser.add_argument("--limit", type=float, required=True, help="largest difference, ps")
    parser.add_argument("--command", required=True, help="the command that runs the check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        f"Timing model check of {args.design}",
        "",
        "Each port's worst slack in ps under the hand-off constraints of mode func without",
        "set_driving_cell, as the model was written, on the routed layout (final database and",
        "SPEF, timed by the router) and on one instance of the model (timed by the open timer).",
        "Each reference pin is written out as its clock arrival at the corner, since the model",
        "has no registers. A difference is the model's slack less the layout's, the largest of",
        f"each group, and the limit is {args.limit:.1f} ps. Made by: {args.command}",
    ]
    findings = []
    summary = {}
    open_rows = {}
    judged = [name for name, _, _, reason in GROUPS if reason is None]
    unjudged = [(name, reason) for name, _, _, reason in GROUPS if reason is not None]
    for entry in args.corner:
        parts = entry.split(":")
        if len(parts) not in (3, 4):
            parser.error(f"--corner {entry}")
        corner = parts[0]
        try:
            layout = read_figures(parts[1])
            model = read_figures(parts[2])
            open_timer = read_figures(parts[3]) if len(parts) == 4 else None
        except (OSError, ValueError) as error:
            findings.append(f"{corner}: {error}")
            continue
        rows, found = compare(corner, layout, model, args.limit)
        findings += found
        for name in judged:
            if name not in rows:
                findings.append(f"{corner}: no port of the {name}")
        lines += ["", corner, ""] + table(rows, [name for name in judged if name in rows])
        lines += ["", "  Not judged:"] + [f"  {name}: {reason}" for name, reason in unjudged]
        lines += [""] + table(rows, [name for name, _ in unjudged if name in rows])
        for name in judged:
            if name in rows:
                row = rows[name]
                for side in (0, 1):
                    key = (corner, ARCS[row["direction"]][side])
                    if abs(row["largest"][side]) >= abs(summary.get(key, 0.0)):
                        summary[key] = row["largest"][side]
        if open_timer is not None:
            open_rows[corner], found = compare(corner, open_timer, model, args.limit)
            findings += [f"open timer, {finding}" for finding in found]

    lines += ["", "Largest difference by corner and arc, judged groups", ""]
    lines.append(f"  {'corner':<8} {'arc':<24} {'ps':>7}")
    for (corner, arc), gap in summary.items():
        lines.append(f"  {corner:<8} {arc:<24} {gap:7.1f}")

    if open_rows:
        lines += ["", "The same model against the layout timed by the open timer, which sign-off runs,",
                  "judged groups with the same limit", "",
                  "  A negative difference means the model is the more cautious.", ""]
        lines.append(f"  {'corner':<8} {'group':<20} {'difference setup':>16} {'hold':>9}")
        for corner, rows in open_rows.items():
            for name in judged:
                if name in rows:
                    row = rows[name]
                    lines.append(f"  {corner:<8} {name:<20} {fmt(row['largest'][0], 16)} {fmt(row['largest'][1])}")

    lines.append("")
    for finding in findings[:20]:
        lines.append(f"FAIL {finding}")
    if len(findings) > 20:
        lines.append(f"FAIL and {len(findings) - 20} more")
    verdict = f"MODEL-CHECK FAIL: {len(findings)} findings" if findings else "MODEL-CHECK PASS"
    lines.append(verdict)

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
