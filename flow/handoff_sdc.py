#!/usr/bin/env python3
"""Hand-off constraints of one mode and corner, with the port budgets as plain numbers"""

import argparse
import re
import sys

MODE_NAMES = {"func": "functional", "shift": "scan shift"}
SIGNOFF_WORDS = ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "{*}$")
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    print(f"handoff-sdc: FAIL {message}")
    sys.exit(1)


def read_arrivals(path):
    """Stage, database and {clock: (mean, early, late, reference register)} in ps, as the layout session measured them"""
    stage = database = None
    clocks = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "stage":
            stage = words[1]
        elif words[0] == "database":
            database = words[1]
        elif words[0] == "clock" and len(words) == 10 and words[2:9:2] == ["mean", "early", "late", "reference"]:
            clocks[words[1]] = (float(words[3]), float(words[5]), float(words[7]), words[9])
        else:
            fail(f"{path}: unexpected line: {line.strip()}")
    if stage is None or database is None or not clocks:
        fail(f"{path} lacks the stage, the database or the clocks")
    return stage, database, clocks


def number(value):
    text = f"{value:.1f}"
    return "0" if text in ("0.0", "-0.0") else text.rstrip("0").rstrip(".")


def groups_of(lines):
    """Blank-line separated groups of lines"""
    groups = [[]]
    for line in lines:
        if line.strip():
            groups[-1].append(line)
        elif groups[-1]:
            groups.append([])
    return [group for group in groups if group]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="sign-off constraints of the mode")
    parser.add_argument("--arrivals", required=True, help="mean clock arrivals written by the views session")
    parser.add_argument("--mode", required=True, choices=sorted(MODE_NAMES))
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    stage, database, arrivals = read_arrivals(args.arrivals)
    propagated = stage != "placed"
    lines = [line.rstrip("\n") for line in open(args.sdc)]
    if not lines or not lines[0].startswith("#"):
        fail(f"{args.sdc} has no title line")
    title = lines[0]

    # Find the clock handles and the plain number variables
    handles = {}
    numbers = {}
    for line in lines[1:]:
        match = re.match(r"\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", line)
        if match:
            if match.group(2) not in arrivals:
                fail(f"no measured arrival for clock {match.group(2)}")
            handles[match.group(1)] = match.group(2)
        match = re.match(rf"\s*set\s+(\w+)\s+({NUMBER})\s*$", line)
        if match:
            numbers[match.group(1)] = float(match.group(2))
    if not handles:
        fail(f"{args.sdc} takes no clock from at_mean_arrival")

    # Rewrite the port delays against the clock port
    used_numbers = set()
    rewritten = []
    delays = 0
    for line in lines[1:]:
        words = line.split()
        if words[:1] in (["set_input_delay"], ["set_output_delay"]) and len(words) > 1 and words[1].startswith("{*}$"):
            handle = words[1][4:]
            if handle not in handles or len(words) < 5 or words[2] not in ("-max", "-min"):
                fail(f"can't rewrite: {line.strip()}")
            value = words[3]
            if value.startswith("$"):
                if value[1:] not in numbers:
                    fail(f"unknown budget {value} in: {line.strip()}")
                used_numbers.add(value[1:])
                budget = numbers[value[1:]]
            elif re.fullmatch(NUMBER, value):
                budget = float(value)
            else:
                fail(f"budget is no number in: {line.strip()}")
            clock = handles[handle]
            _, early, late, _ = arrivals[clock]
            offset = late if words[2] == "-max" else early
            delay = budget + offset if words[0] == "set_input_delay" else budget - offset
            indent = line[:len(line) - len(line.lstrip())]
            rewritten.append(f"{indent}{words[0]} -clock {clock} {words[2]} {number(delay)} {' '.join(words[4:])}")
            delays += 1
        elif words[:1] == ["source"] and "/opt/signoff" in line:
            rewritten.append(None)
        elif re.match(r"\s*set\s+\w+\s+\[at_mean_arrival", line):
            rewritten.append(None)
        else:
            rewritten.append(line)

    # Drop the budget variables that only the delays used
    for name in used_numbers:
        pattern = re.compile(rf"\${name}\b")
        if not any(line is not None and pattern.search(line) for line in rewritten):
            rewritten = [None if line is not None and re.match(rf"\s*set\s+{name}\s+{NUMBER}\s*$", line) else line
                         for line in rewritten]

    # Drop groups left with their comments only
    kept = []
    for group in groups_of([line if line is not None else "\0" for line in rewritten]):
        lines_left = [line for line in group if line != "\0"]
        had_commands = any(not line.lstrip().startswith("#") for line in group if line != "\0")
        removed = any(line == "\0" for line in group)
        if removed and not had_commands:
            continue
        kept.append(lines_left)

    leftover = [line for group in kept for line in group if any(word in line for word in SIGNOFF_WORDS)]
    if leftover:
        fail(f"still needs the sign-off procedures: {leftover[0].strip()}")

    # Time the routed tree, after the clock definitions
    if propagated:
        clock_group = next((index for index, group in enumerate(kept)
                            if any(line.startswith("create_clock") for line in group)), None)
        if clock_group is None:
            fail(f"{args.sdc} creates no clock")
        kept.insert(clock_group + 1, ["# Routed clock tree", "set_propagated_clock [all_clocks]"])

    # Write the header and the constraints
    corner = args.corner.upper()
    header = [
        f"{title}, hand-off constraints at {corner}",
        f"# Generated by flow/handoff_sdc.py from {args.sdc} and the clock arrivals of",
        f"# {database} at {corner}. Regenerate it with make rather than editing it.",
        "#",
        "# Clock latency convention",
        "# Every port budget counts from the mean clock arrival at the block's rising-edge",
        "# registers (clock gates and SRAMs left out), each register's arrival taken midway",
        "# between its early and its late arrival. The sign-off timing refers the budgets to the",
        "# register nearest that mean, at its late arrival for -max and its early arrival for",
        "# -min, under the derates below.",
    ]
    if propagated:
        header += [
            "# With propagated clocks a port delay counts from the edge at the clock port, so each",
            "# delay below is its budget shifted by that register's arrival. Input delays add it and",
            "# output delays subtract it. The arrivals measured at this corner are:",
        ]
        for clock, (mean, early, late, reference) in sorted(arrivals.items()):
            header.append(f"#   {clock}: mean {number(mean)} ps, {reference} early {number(early)} ps, late {number(late)} ps")
        clock, (_, early, late, _) = sorted(arrivals.items())[0]
        header += [
            f"# For example, an input budget of 500 ps on {clock} stands below as -max {number(500 + late)}, and an",
            f"# output budget of 500 ps as -max {number(500 - late)}. A minimum of 0 stands as {number(early)} on inputs and",
            f"# {number(-early)} on outputs. Time the block with its SPEF of this corner, because the figures hold",
            "# for the routed clock tree only.",
        ]
    else:
        header += [
            "# The database has no clock tree yet, so the clocks are ideal, the arrivals are 0 and",
            "# the delays below are the budgets themselves.",
        ]
    with open(args.output, "w") as output:
        output.write("\n".join(header) + "\n")
        for group in kept:
            output.write("\n" + "\n".join(group) + "\n")
    print(f"handoff-sdc: {MODE_NAMES[args.mode]} mode at {corner}, {delays} port delays against "
          + ", ".join(f"{clock} {number(early)} to {number(late)} ps" for clock, (_, early, late, _) in sorted(arrivals.items()))
          + f", in {args.output}")


if __name__ == "__main__":
    main()
