#!/usr/bin/env python3
"""Equivalence of two RTL variants with gatesyn and eqcheck."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOOLS = Path(__file__).resolve().parent


def fail(name, message):
    print(f"prove {name}: FAIL {message}")
    sys.exit(1)


def run(name, step, command, log, cwd=None):
    print(f"prove {name}: {step}")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        tail = log.read_text().splitlines()[-5:]
        print("\n".join(tail))
        fail(name, f"{step} ended with exit {status}, see {log}")


def apply_patches(name, files, patches, folder):
    """Copy the files that the patches change into folder and return the changed file list."""
    if not patches:
        return list(files)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    changed = {}
    for patch in patches:
        targets = [line.split()[1][2:] for line in Path(patch).read_text().splitlines() if line.startswith("+++ ")]
        if not targets:
            fail(name, f"{patch} names no file")
        for target in targets:
            source = next((item for item in files if os.path.normpath(item) == os.path.normpath(target)), None)
            if source is None:
                fail(name, f"{patch} changes {target}, which is not among the files of its side")
            copy = folder / target
            copy.parent.mkdir(parents=True, exist_ok=True)
            if target not in changed:
                shutil.copy(source, copy)
            changed[target] = copy
        command = ["patch", "-s", "-p1", "-d", str(folder), "-i", str(Path(patch).resolve())]
        status = subprocess.run(command).returncode
        if status != 0:
            fail(name, f"{patch} does not apply")
    return [str(changed.get(os.path.normpath(item), item)) for item in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, help="job folder, not behind a link")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="RTL files of the golden")
    parser.add_argument("--candidate", nargs="+", required=True, help="RTL files of the candidate")
    parser.add_argument("--patch", action="append", default=[], help="patch on copies of the candidate's files")
    parser.add_argument("--golden-patch", action="append", default=[], help="patch on copies of the golden's files")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--memory-bits", type=int, help="largest memory that synthesis builds from flops")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--expect", choices=("equivalent", "different"), default="equivalent")
    args = parser.parse_args()
    name = args.name

    # Prepare the job folder
    # The checker refuses links and inputs in its own folder, so the inputs go one folder below.
    out = Path(os.path.realpath(args.out))
    shutil.rmtree(out, ignore_errors=True)
    (out / "in").mkdir(parents=True)
    for item in args.golden + args.candidate + args.patch + args.golden_patch:
        if not Path(item).is_file():
            fail(name, f"missing input {item}")
    golden = apply_patches(name, args.golden, args.golden_patch, out / "golden")
    candidate = apply_patches(name, args.candidate, args.patch, out / "candidate")
    libs = [arg for lib in args.lib for arg in ("--lib", lib)]

    # Write the golden's reference
    reference = ["gatesyn", "ref", "--top", args.top, *libs, "-o", str(out / "in/golden.v"),
                 "--findings", str(out / "in/golden.findings"), *golden]
    run(name, "golden reference", reference, out / "golden.log")

    # Synthesize the candidate with its stages, every register kept in its own polarity
    # An SRAM model taken into the proof is a memory of flops, over the synthesis limit for memories.
    memory = ["--mem-max-bits", str(args.memory_bits)] if args.memory_bits else []
    synthesis = ["gatesyn", "--top", args.top, *libs, "--threads", str(args.threads), "--same-polarity",
                 "--registers", "keep", "--stages", str(out / "in/stages"), "-o", str(out / "in/candidate.v"),
                 *memory, *candidate]
    run(name, "candidate synthesis", synthesis, out / "candidate.log")

    # Write the job
    job = [sys.executable, str(TOOLS / "eqcheck_job.py"), "--top", args.top, "--reference", "in/golden.v",
           "--netlist", "in/candidate.v", "--stages", "in/stages", "--findings", "in/golden.findings",
           *[arg for clock in args.clock for arg in ("--clock", clock)],
           *[arg for reset in args.reset for arg in ("--reset", reset)],
           *[arg for constant in args.constant for arg in ("--constant", constant)],
           *libs, "--threads", str(args.threads), "--wall", str(args.wall), "-o", "eqcheck.yaml"]
    run(name, "job file", job, out / "job.log", cwd=out)

    # Compare
    print(f"prove {name}: eqcheck, {args.threads} threads, budget {args.wall} s")
    start = time.time()
    with open(out / "eqcheck.out", "w") as handle:
        status = subprocess.run(["eqcheck", "--config", "eqcheck.yaml"], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=out).returncode
    elapsed = time.time() - start
    verdict = [line for line in (out / "eqcheck.out").read_text().splitlines() if "Verdict:" in line]
    if not verdict:
        fail(name, f"eqcheck gave no verdict (exit {status}), see {out / 'eqcheck.out'}")
    line = verdict[-1].split("[eqcheck] ", 1)[-1]
    print(f"prove {name}: {line[:400]}")
    report = out / "eqcheck.json"
    if report.is_file():
        resources = json.loads(report.read_text()).get("resources") or {}
        print(f"prove {name}: wall {resources.get('wall_s', elapsed):.0f} s, cpu {resources.get('cpu_s', 0):.0f} s")
    else:
        print(f"prove {name}: wall {elapsed:.0f} s")

    # Judge
    if args.expect == "equivalent":
        if status != 0:
            fail(name, f"not proved (exit {status})")
        print(f"prove {name}: PASS equivalent")
    else:
        if status != 1:
            fail(name, f"the different variant was not refused (exit {status})")
        print(f"prove {name}: PASS refused as expected")


if __name__ == "__main__":
    main()
