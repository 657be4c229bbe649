#!/usr/bin/env python3
"""Job file for eqcheck: synthesized netlist against the RTL reference."""

import argparse
import sys
from pathlib import Path

# Findings of the reference that let x stand for any value
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference, relative to the job's folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the job's folder")
    parser.add_argument("--stages", required=True, help="stages folder, relative to the job's folder")
    parser.add_argument("--findings", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="port that is low in reset")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the findings of the reference
    findings = Path(args.findings)
    if not findings.is_file():
        sys.exit(f"eqcheck job: no findings file {findings}")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        sys.exit(f"eqcheck job: the reference was not written, see {findings}")
    golden_x = "dont_care" if kinds & set(X_FINDINGS) else "free"
    print(f"eqcheck job: golden_x {golden_x} from {findings.name}")

    # Write the job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    resets = ", ".join(f"{name}: 0" for name in args.reset)
    lines = [
        "input_paths:",
        f"  - ['{args.reference}', '{args.reference}.boxes']",
        f"  - ['{args.netlist}', '{args.reference}.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"hints: {quoted([args.stages])}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'eqcheck.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if resets:
        lines.append(f"reset: {{{resets}}}")
        lines.append("reset_cycles: 4")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"eqcheck job: wrote {args.output}")


if __name__ == "__main__":
    main()
