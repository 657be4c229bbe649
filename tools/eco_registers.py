#!/usr/bin/env python3
"""Registers that differ between two synthesized netlists, found by eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"eco registers: FAIL {message}")
    sys.exit(1)


def write_job(folder, golden, candidate, libs, clocks, constants, threads, wall, report):
    lines = [
        "input_paths:",
        f"  - ['{golden}', 'in/boxes']",
        f"  - ['{candidate}', 'in/boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "registers: paired",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "control_rule: off",
        "search: points",
        "max_reported_differences: 256",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        f"report_json: '{report}.json'",
        f"log_file: '{report}.log'",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(item.replace("=", ": ") for item in constants) + "}")
    job = folder / f"{report}.yaml"
    job.write_text("\n".join(lines) + "\n")
    return job


def run_job(folder, job, name):
    print(f"eco registers: {name}")
    with open(folder / f"{job.stem}.out", "w") as handle:
        status = subprocess.run(["eqcheck", "--config", job.name], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=folder).returncode
    report = folder / f"{job.stem}.json"
    if not report.is_file():
        fail(f"{name}: no report (exit {status}), see {folder / (job.stem + '.out')}")
    data = json.loads(report.read_text())
    print(f"eco registers: {name}: {data.get('verdict')} (exit {status})")
    if status not in (0, 1, 2):
        fail(f"{name}: eqcheck could not compare (exit {status}): {data.get('why')}")
    return status, data


def instances(netlist):
    """Flip-flop instances of a gate netlist: name, cell and the text of the instance."""
    found = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(netlist):
        cell, name, body = match.groups()
        if "DFF" in cell or "SDF" in cell:
            found[name.lstrip("\\")] = (cell, dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body)))
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True)
parser.add_argument("--golden", required=True, help="netlist of the frozen design")
parser.add_argument("--candidate", required=True, help="netlist of the changed RTL")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=900)
parser.add_argument("--out", required=True, help="job folder, not behind a link")
parser.add_argument("-o", "--output", required=True, help="list of changed and added registers")
args = parser.parse_args()

# Prepare the job folder
# The checker refuses links and inputs in its own folder, so the inputs go one folder below.
folder = Path(os.path.realpath(args.out))
shutil.rmtree(folder, ignore_errors=True)
(folder / "in").mkdir(parents=True)
for item in (args.golden, args.candidate):
    if not Path(item).is_file():
        fail(f"missing input {item}")
shutil.copy(args.golden, folder / "in/golden.v")
shutil.copy(args.candidate, folder / "in/candidate.v")
(folder / "in/boxes").write_text("")

# Pair the registers by name and list those of the candidate alone
job = write_job(folder, "in/golden.v", "in/candidate.v", args.lib, args.clock, args.constant, args.threads,
                args.wall, "pairs")
status, data = run_job(folder, job, "pairing")
diagnosis = data.get("diagnosis") or {}
unmatched = diagnosis.get("unmatched") or []
removed = [item["register"] for item in unmatched if item.get("design") != "candidate"]
if removed:
    fail(f"registers of the golden alone: {', '.join(removed)}")
added = [item["register"] for item in unmatched if item.get("design") == "candidate"]

# Give each added register a placeholder in the golden, its data tied low
candidate = instances((folder / "in/candidate.v").read_text())
text = (folder / "in/golden.v").read_text()
placeholders = []
for name in added:
    if name not in candidate:
        fail(f"added register {name} is not a flip-flop of the candidate")
    cell, pins = candidate[name]
    clock = pins.get("CLK")
    if not clock:
        fail(f"added register {name} has no clock pin")
    placeholders.append(f"  {cell} \\{name}  (\n    .CLK({clock}),\n    .D(1'b0)\n  );\n")
end = text.rstrip().rfind("endmodule")
if end < 0:
    fail("the golden has no endmodule")
(folder / "in/golden_placeholders.v").write_text(text[:end] + "".join(placeholders) + text[end:])

# Compare every point under the pairs
job = write_job(folder, "in/golden_placeholders.v", "in/candidate.v", args.lib, args.clock, args.constant,
                args.threads, args.wall, "points")
status, data = run_job(folder, job, "points")
diagnosis = data.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
open_count = re.search(r"(\d+) are not decided", data.get("why") or "")
if status != 0 and (not open_count or open_count.group(1) != "0"):
    fail(f"points are left open: {data.get('why')}")
if diagnosis.get("unmatched"):
    fail("registers are still without partner: " + ", ".join(item["register"] for item in diagnosis["unmatched"]))
if diagnosis.get("failing_found", 0) != len(failing):
    fail(f"{diagnosis.get('failing_found')} points differ and only {len(failing)} are listed")
if status == 0 and failing:
    fail("the verdict is equivalent but points are listed as different")
if status != 0 and not failing:
    fail(f"no point is listed as different (exit {status}): {data.get('why')}")

# Each difference must lie at a register's data
changed = []
for point in failing:
    name = point.get("candidate") or ""
    if not name.endswith(":data") or name != point.get("golden"):
        fail(f"a difference outside register data: {point.get('golden')} against {name}")
    values = point.get("values") or []
    if len(values) != 2 or values[0] == values[1]:
        fail(f"{name} is listed without a counterexample")
    register = name[: -len(":data")]
    if register not in candidate:
        fail(f"{register} is not a flip-flop of the candidate")
    if register not in added:
        changed.append(register)

lines = [f"changed {name}" for name in sorted(changed)]
lines += [f"added {name} {candidate[name][1]['CLK']}" for name in sorted(added)]
Path(args.output).write_text("\n".join(lines) + "\n")
print(f"eco registers: {len(changed)} changed, {len(added)} added, written to {args.output}")
