#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and part-load power against full rate
# ============================================================================

from __future__ import annotations

import argparse
import json
import re
import sys
from pathlib import Path

# Ratio of each case to the full-rate workload, at most
RATIO_TARGETS = {"idle": 0.15, "quarter_load": 0.40}
FULL_RATE = "workload"

# Sign-off's full-rate figure, at most this far above the reference
SIGNOFF_MARGIN = 0.01

# Annotated share of the leaf pins, at least
ANNOTATED_MIN = 0.95

PENDING_FILES = (Path("signoff/pending"), Path("tb/pending"))


def read_report(path: Path) -> dict[str, float]:
    figures = {}
    if not path.is_file():
        return figures
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+)\s+(-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def pending_keys() -> dict[str, str]:
    keys = {}
    for path in PENDING_FILES:
        if not path.is_file():
            continue
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys[fields[0]] = fields[1] if len(fields) > 1 else ""
    return keys


def pairs(values: list[str]) -> dict[str, str]:
    result = {}
    for value in values:
        key, _, item = value.partition("=")
        if not item:
            raise SystemExit(f"power-ratios: '{value}' is not PERIOD=VALUE")
        result[key] = item
    return result


def main() -> None:
    parser = argparse.ArgumentParser(description="Power ratios of the workloads.")
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--reference", nargs="+", default=[], help="PERIOD=MW of sign-off at full rate")
    parser.add_argument("--signoff", action="append", default=[], help="PERIOD=report.json")
    args = parser.parse_args()

    pending = pending_keys()
    failures = []
    lines = []

    def judge(key: str, figure: float | None, limit: float, text: str) -> None:
        if figure is None:
            verdict = "FAIL"
        elif figure <= limit:
            verdict = "pass"
        else:
            verdict = "open" if key in pending else "FAIL"
        shown = "missing" if figure is None else f"{figure:.4f}"
        lines.append(f"{key:<28} {shown:>10} {limit:>10.4f}  {verdict:<5} {text}")
        if verdict == "FAIL":
            failures.append(key)

    # Figures of every run
    lines.append(f"{'run':<22} {'window_ns':>10} {'power_mw':>10} {'tiles_mw':>10} {'top_mw':>10} {'annotated':>10}")
    power = {}
    for period in args.periods:
        for case in args.cases:
            run = f"{case}_{period}"
            figures = read_report(args.dir / run / "power.rpt")
            window = (args.dir / run / "window.txt")
            span = None
            if window.is_file():
                start, end = (float(value) for value in window.read_text().split())
                span = end - start
            if "power_mw" not in figures or not figures.get("pins"):
                lines.append(f"{run:<22} no power report")
                failures.append(run)
                continue
            share = figures["pins_annotated"] / figures["pins"]
            power[run] = figures["power_mw"]
            lines.append(f"{run:<22} {span or 0:>10.1f} {figures['power_mw']:>10.3f} {figures['tiles_mw']:>10.3f} "
                         f"{figures['top_mw']:>10.3f} {share:>10.4f}")
            if share < ANNOTATED_MIN:
                lines.append(f"{run}: only {share:.1%} of the pins have simulated activity")
                failures.append(run)

    # Targets
    lines.append("")
    lines.append(f"{'target':<28} {'figure':>10} {'limit':>10}  verdict")
    for period in args.periods:
        full = power.get(f"{FULL_RATE}_{period}")
        for case, limit in RATIO_TARGETS.items():
            if case not in args.cases:
                continue
            part = power.get(f"{case}_{period}")
            ratio = part / full if part is not None and full else None
            judge(f"power_{case}_ratio_{period}", ratio, limit, f"{case} / {FULL_RATE} at {period} ps")

    references = pairs(args.reference)
    for period, path in pairs(args.signoff).items():
        figure = None
        try:
            figure = json.loads(Path(path).read_text())["figures"]["power_mw"]
        except (OSError, KeyError, ValueError):
            lines.append(f"sign-off power at {period} ps: {path} could not be read")
        reference = float(references[period])
        limit = reference * (1.0 + SIGNOFF_MARGIN)
        judge(f"power_signoff_{period}", figure, limit, f"sign-off's full rate against {reference} mW")

    report = "\n".join(lines)
    print(report)
    (args.dir / "summary.txt").write_text(report + "\n")
    opens = [line.split()[0] for line in lines if "  open " in line]
    if failures:
        print(f"power-ratios: FAIL ({', '.join(failures)})")
        sys.exit(1)
    if opens:
        print(f"power-ratios: OPEN, listed in the pending list ({', '.join(opens)})")
        return
    print("power-ratios: pass")


if __name__ == "__main__":
    main()
