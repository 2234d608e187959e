#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck job file and netlist copy
# ============================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="eqcheck's working folder; inputs go into its in/ folder")
parser.add_argument("--top", required=True)
parser.add_argument("--clock", nargs="+", required=True)
parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
parser.add_argument("--remove-port", nargs="*", default=[], metavar="PORT")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--findings", help="findings of gatesyn ref")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
args = parser.parse_args()

work = Path(args.work)
inputs = work / "in"
inputs.mkdir(parents=True, exist_ok=True)

# ============================================================================
# Findings of the reference
# ============================================================================

# An x, z or undriven net of the RTL would need golden_x: dont_care, which
# lets any value pass there, so such a reference is stopped for review
if args.findings:
    doubtful = [line.strip() for line in Path(args.findings).read_text().splitlines()
                if line.split()[:1] and line.split()[0] in ("x", "z", "undriven", "full_case", "parallel_case", "stop")]
    if doubtful:
        raise SystemExit("reference findings to review:\n  " + "\n  ".join(doubtful))

# ============================================================================
# Netlist without the removed outputs
# ============================================================================

# eqcheck refuses an output that the reference lacks, so each removed port
# stays in the copy as a plain wire that nothing reads
text = Path(args.netlist).read_text()
header, body = text.split(");", 1)
if not header.lstrip().startswith(f"module {args.top}"):
    raise SystemExit(f"{args.netlist} does not begin with module {args.top}")
for port in args.remove_port:
    header, found = re.subn(rf",\s*\\?{re.escape(port)}\b(?=\s*(,|$))", "", header)
    body, declared = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)",
                             r"\1wire\2", body, count=1, flags=re.M)
    if not found or not declared:
        raise SystemExit(f"output {port} not found in {args.netlist}")
(inputs / "net.v").write_text(header + ");" + body)

# ============================================================================
# Job
# ============================================================================

holds = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: {args.top}",
    f"verilog_design2_top: {args.top}",
    f"liberty_files: [{', '.join(args.libs)}]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: [{', '.join(args.clock)}]",
    f"constants: {{{holds}}}" if holds else None,
    "report_json: report.json",
    "log_file: eqcheck.log",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
]
(work / "job.yaml").write_text("\n".join(line for line in lines if line) + "\n")
