#!/usr/bin/env python3
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--hold", action="append", default=[], help="input=value held during the check")
parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--findings", default="in/findings.txt")
parser.add_argument("--paired", action="store_true",
                    help="two netlists, register by register, with nothing held: in/golden.v and in/candidate.v")
args = parser.parse_args()

quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
if args.paired:
    print("\n".join([
        "input_paths:",
        "  - in/golden.v",
        "  - in/candidate.v",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "registers: paired",
        f"clock: {quoted(args.clock)}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]))
    raise SystemExit(0)

# An x, an undriven net or a full_case of the reference may take any value in the netlist.
loose = {"x", "undriven", "full_case", "parallel_case"}
kinds = set()
if os.path.exists(args.findings):
    with open(args.findings) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}

constants = ", ".join(item.replace("=", ": ") for item in args.hold)
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib)}",
    "mode: replace",
    f"golden_x: {'dont_care' if kinds & loose else 'free'}",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
    "control_rule: off",
    f"constants: {{{constants}}}",
    "hints: ['in/stages']",
    f"budget_wall_s: {args.budget}",
    f"threads: {args.threads}",
    "report_json: report.json",
]
print("\n".join(lines))
