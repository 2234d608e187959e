#!/usr/bin/env python3
# ============================================================================
# reset_edge_points.py : rows and verdicts of the reset edge simulation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Cases of the bench, the window group each is stepped over and the edges
CASES = [("core", "core", [None]), ("reg", "reg", [1, 2])]

# ============================================================================
# Rows
# ============================================================================


def read_windows(path):
    windows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 8 and re.fullmatch(r"-?\d+", fields[6]) and re.fullmatch(r"-?\d+", fields[7]):
            windows[fields[0]] = (int(fields[6]), int(fields[7]))
    return windows


def rows(args):
    windows = read_windows(args.window)
    for case, group, edges in CASES:
        if group not in windows:
            sys.exit(f"reset-edge: no window for the {group} group in {args.window}")
        low, high = windows[group]
        for edge in edges:
            for offset in range(low, high + 1, args.step):
                edge_arg = f" +edge={edge}" if edge else ""
                print(f"+case={case}{edge_arg} +offset_ps={offset}")


# ============================================================================
# Verdicts
# ============================================================================


def point_name(row):
    case = re.search(r"\+case=(\w+)", row).group(1)
    edge = re.search(r"\+edge=(\d+)", row)
    offset = int(re.search(r"\+offset_ps=(-?\d+)", row).group(1))
    name = f"core offset {offset} ps" if case == "core" else f"reg edge {edge.group(1)} offset {offset} ps"
    return case, (edge.group(1) if edge else ""), offset, name


def violations(path, words):
    if not path.exists():
        return None, None
    lines = [line for line in path.read_text().splitlines()[1:] if line.strip()]
    at_word = [line for line in lines if any(word in line.split("\t")[1] for word in words)]
    return len(lines), len(at_word)


# The simulator's line on the annotation, which must have matched every cell
# and read the whole file
def annotation(path):
    text = path.read_text() if path.exists() else ""
    line = re.search(r"^\[sdf\] .*$", text, re.M)
    if not line:
        return None, "no annotation"
    matched = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)", line.group(0))
    errors = re.search(r"parse errors (\d+)", line.group(0))
    if not matched or not errors or matched.group(1) != matched.group(2) or int(errors.group(1)):
        return line.group(0), "annotation incomplete"
    return line.group(0), ""


def verdict(args):
    words = {}
    for entry in args.words:
        case, patterns = entry.split("=", 1)
        words[case] = patterns.split(",")

    wanted = Path(args.rows).read_text().splitlines()
    records = {}
    batch = Path(args.points)
    if (batch / "records.txt").exists():
        for line in (batch / "records.txt").read_text().splitlines():
            index, _, record = line.partition(" ")
            records[int(index)] = record
    ran = {}
    if (batch / "rows.txt").exists():
        for line in (batch / "rows.txt").read_text().splitlines():
            index, _, row = line.partition(" ")
            ran[int(index)] = row.strip()

    results = []
    references = set()
    summary = ""
    for index, row in enumerate(wanted):
        case, edge, offset, name = point_name(row)
        stdout = batch / "rows" / str(index) / "stdout"
        text = stdout.read_text() if stdout.exists() else ""
        outcome = re.search(rf"^RESET-EDGE {re.escape(name)}: (.*)$", text, re.M)
        passed = re.search(rf"^RESET-EDGE PASS {re.escape(name)}$", text, re.M)
        error = re.search(r"^RESET-EDGE ERROR .*$", text, re.M)
        for reference in re.findall(r"^RESET-EDGE reference: (.*)$", text, re.M):
            references.add(reference)
        total, at_word = violations(batch / "rows" / str(index) / "files" / "tchk.txt", words[case])
        annotated, fault = annotation(batch / "rows" / str(index) / "stderr")
        if annotated and not summary:
            summary = annotated

        record = records.get(index, "no record")
        complete = False
        if ran.get(index) != row:
            state, detail = "FAIL", "did not run"
        elif record != "V EXIT status=0":
            state, detail = "FAIL", f"{record}; {error.group(0) if error else 'no verdict'}"
        elif not outcome or total is None or fault:
            state, detail = "FAIL", fault or "no outcome or no timing check report"
        else:
            complete = True
            state = "PASS" if passed and at_word == 0 else "FAIL"
            detail = f"{outcome.group(1)}; {total} timing violations, {at_word} at the word's registers"
        results.append((case, edge, offset, state, complete, f"{args.corner:5s} {name:32s} {state}  {detail}"))

    Path(args.out).write_text("".join(line + "\n" for *_, line in results))
    Path(args.out).with_name("annotation.txt").write_text(summary.replace("; ", "\n  ") + "\n")

    # Summary, failing points as runs of neighbouring offsets
    failed = 0
    print(f"reset-edge-sim {args.corner}: {len(results)} points, step {args.step} ps, points in {args.out}")
    for reference in sorted(references):
        print(f"  reference: {reference}")
    if len(references) > 1:
        print("  FAIL: the points saw different reference results")
        failed += 1
    for case, _, edges in CASES:
        for edge in edges:
            points = [r for r in results if r[0] == case and r[1] == (str(edge) if edge else "")]
            bad = [r for r in points if r[3] == "FAIL"]
            failed += len(bad)
            label = f"{case} edge {edge}" if edge else case
            span = f"{points[0][2]} to {points[-1][2]} ps" if points else "no points"
            print(f"  {label:12s} {span:20s} {len(points) - len(bad):4d} passed, {len(bad):4d} failed")
            runs = []
            for r in bad:
                if runs and r[2] - runs[-1][1] == args.step:
                    runs[-1][1] = r[2]
                else:
                    runs.append([r[2], r[2]])
            for low, high in runs:
                print(f"    failed from {low} to {high} ps")
    for *_, complete, line in results:
        if not complete:
            print(f"  {line}")
    return 1 if failed else 0


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

rows_parser = commands.add_parser("rows", help="batch rows of every point of the windows")
rows_parser.add_argument("--window", required=True)
rows_parser.add_argument("--step", type=int, required=True)

verdict_parser = commands.add_parser("verdict", help="one line per point and a summary")
verdict_parser.add_argument("--corner", required=True)
verdict_parser.add_argument("--rows", required=True)
verdict_parser.add_argument("--points", required=True, help="the batch's output folder")
verdict_parser.add_argument("--words", nargs="+", required=True, metavar="CASE=PATTERN,...")
verdict_parser.add_argument("--step", type=int, required=True)
verdict_parser.add_argument("--out", required=True)

args = parser.parse_args()
if args.command == "rows":
    rows(args)
else:
    sys.exit(verdict(args))
