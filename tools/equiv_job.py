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
parser.add_argument("--accept-x", action="store_true", help="list x findings instead of stopping on them")
parser.add_argument("--tie-box-input", nargs="*", default=[], metavar="MODULE.PIN")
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
# lets any value pass there, so such a reference is stopped for review. The
# job keeps golden_x: free, under which the netlist must agree for every
# value of an x, so --accept-x only lists them.
if args.findings:
    stopping = ("x", "z", "undriven", "full_case", "parallel_case", "stop")
    findings = [line.strip() for line in Path(args.findings).read_text().splitlines() if line.split()[:1]]
    if args.accept_x:
        for line in findings:
            if line.split()[0] == "x":
                print(f"reference finding kept under golden_x: free: {line}")
        stopping = stopping[1:]
    doubtful = [line for line in findings if line.split()[0] in stopping]
    if doubtful:
        raise SystemExit("reference findings to review:\n  " + "\n  ".join(doubtful))

# ============================================================================
# Netlist without the removed outputs
# ============================================================================

# eqcheck refuses an output that the reference lacks, so each removed port
# stays in the copy as a plain wire that nothing reads
text = Path(args.netlist).read_text()
lines = text.splitlines(keepends=True)
while lines and lines[0].lstrip().startswith("//"):
    lines.pop(0)
text = "".join(lines)
header, body = text.split(");", 1)
if not header.lstrip().startswith(f"module {args.top}"):
    raise SystemExit(f"{args.netlist} does not begin with module {args.top}")
for port in args.remove_port:
    header, found = re.subn(rf",\s*\\?{re.escape(port)}\b(?=\s*(,|$))", "", header)
    body, declared = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)",
                             r"\1wire\2", body, count=1, flags=re.M)
    if not found or not declared:
        raise SystemExit(f"output {port} not found in {args.netlist}")

# Box inputs that only the layout connects, such as a partition's scan
# inputs that the RTL ties low, are tied low in the copy as well
boxes = (inputs / "ref.v.boxes").read_text() if args.tie_box_input else ""
for tie in args.tie_box_input:
    module, pin = tie.split(".")
    box = re.search(rf"^module {re.escape(module)}\(.*?^endmodule", boxes, flags=re.S | re.M)
    width = re.search(rf"^\s*input\s+(\[(\d+):(\d+)\]\s+)?{re.escape(pin)};", box.group(0), flags=re.M) if box else None
    if not width:
        raise SystemExit(f"input {pin} of box {module} not found in the reference")
    bits = abs(int(width.group(2)) - int(width.group(3))) + 1 if width.group(1) else 1
    instance = rf"(^\s*{re.escape(module)}\s+\S+\s*\((?:(?!\);).)*?\.{re.escape(pin)}\()((?:[^()]|\([^()]*\))*)(\))"
    body, tied = re.subn(instance, rf"\g<1>{bits}'b{'0' * bits}\3", body, flags=re.S | re.M)
    if not tied:
        raise SystemExit(f"no instance of {module} connects {pin} in {args.netlist}")
    print(f"{tie} tied low in {tied} instances")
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
    # Glitch and crossing rules stop at a second clock, and sign-off's
    # crossing check covers the crossings
    "control_rule: off" if len(args.clock) > 1 else None,
    f"constants: {{{holds}}}" if holds else None,
    "report_json: report.json",
    "log_file: eqcheck.log",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
]
(work / "job.yaml").write_text("\n".join(line for line in lines if line) + "\n")
