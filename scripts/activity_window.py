#!/usr/bin/env python3
# ============================================================================
# activity_window.py : SAIF activity between two stop times
# ============================================================================

"""Subtract the SAIF of a run stopped at the window's start from the SAIF of
the same run stopped at its end. Both runs replay the same case with the
same seed, so every count up to the start is the same in both, and the
difference is the activity inside the window alone."""

from __future__ import annotations

import argparse
import re
import sys

TIMES = ("T0", "T1", "TZ", "TX", "TB", "TC")
FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")


def fail(message: str) -> None:
    print(f"activity-window: FAIL, {message}")
    sys.exit(1)


def subtract(line_end: str, line_start: str, where: int) -> str:
    """A net line of the end file less the same line of the start file."""
    fields_end = FIELD.findall(line_end)
    fields_start = FIELD.findall(line_start)
    if [name for name, _ in fields_end] != [name for name, _ in fields_start]:
        fail(f"line {where}: fields differ")
    if FIELD.sub("", line_end) != FIELD.sub("", line_start):
        fail(f"line {where}: nets differ ({line_end.strip()[:60]})")

    values = {}
    for (name, end), (_, start) in zip(fields_end, fields_start):
        value = int(end) - int(start)
        if value < 0:
            fail(f"line {where}: {name} falls from {start} to {end}")
        values[name] = value

    return FIELD.sub(lambda match: f"({match.group(1)} {values[match.group(1)]})", line_end)


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="SAIF of the run stopped at the window's start")
    parser.add_argument("--end", required=True, help="SAIF of the run stopped at the window's end")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep", required=True,
                        help="instance path whose subtree is written, as the new top (a/b/dut)")
    args = parser.parse_args()
    keep = args.keep.split("/")

    nets = 0
    toggles = 0
    duration = None
    path = []
    kept = False
    found = False
    with open(args.start) as start, open(args.end) as end, open(args.out, "w") as out:
        out.write(f"// Written by scripts/activity_window.py from {args.end} less {args.start}\n")
        for where, (line_end, line_start) in enumerate(zip(end, start, strict=True), start=1):
            text = line_end.strip()

            # Header
            match_end = DURATION.match(line_end)
            if match_end:
                match_start = DURATION.match(line_start)
                if not match_start:
                    fail(f"line {where}: DURATION in one file only")
                duration = int(match_end.group(1)) - int(match_start.group(1))
                if duration <= 0:
                    fail(f"the window is {duration} time units long")
                out.write(f"(DURATION {duration})\n")
                continue
            if not path and not text.startswith("(INSTANCE") and text != ")":
                out.write(line_end)
                continue

            # Instance tree, of which the kept subtree alone is written
            if text.startswith("(INSTANCE"):
                path.append(text.split()[1])
                if path == keep:
                    kept = True
                    found = True
                    out.write(" (INSTANCE " + keep[-1] + "\n")
                    continue
            elif text.startswith("(NET") or text.startswith("(PORT"):
                path.append(None)
            elif text == ")":
                if not path:
                    out.write(line_end)
                    continue
                closing = path.pop()
                if kept and closing is not None and path == keep[:-1]:
                    kept = False
                    out.write(" )\n")
                    continue

            if not kept:
                continue
            if "(TC " in line_end:
                line_end = subtract(line_end, line_start, where)
                nets += 1
                toggles += int(re.search(r"\(TC (\d+)\)", line_end).group(1))
            elif line_end != line_start:
                fail(f"line {where}: the files differ outside their counts")
            out.write(line_end)

    if duration is None or not found or nets == 0:
        fail(f"no DURATION, no instance {args.keep} or no nets")
    print(f"activity-window: {nets} nets under {args.keep}, {toggles} toggles in {duration} time units")


if __name__ == "__main__":
    main()
