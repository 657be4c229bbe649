#!/usr/bin/env python3
# Clock tree report

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from runner import CheckError, main_guard, require_files, run, say  # noqa: E402

PREFIX = "clock-report"
CLOCKS = ("clk", "pclk")
INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
SRAM_LEAD_PS = (20.0, 40.0)
# The SRAM lead is judged at the corner of the timing targets; the others are reported
SRAM_LEAD_CORNER = "SS"

NUMBER = r"-?\d+(?:\.\d+)?"
FIGURES = rf"count=(?P<count>\d+) min=(?P<min>{NUMBER}) mean=(?P<mean>{NUMBER}) max=(?P<max>{NUMBER}) spread=(?P<spread>{NUMBER})"
CORNER_LINES = {
    "parasitics": re.compile(r"parasitics (?P<source>SPEF|placement estimate)"),
    "clock": re.compile(rf"clock (?P<clock>\w+) {FIGURES} macros=(?P<macros>\d+) leaves=(?P<leaves>\d+) port_leaves=(?P<port>[01])"),
    "sram": re.compile(rf"sram (?P<name>\S+) arrival=(?P<arrival>{NUMBER}) {FIGURES}"),
    "sram_slack": re.compile(rf"sram_slack (?P<name>\S+) setup=(?P<setup>{NUMBER}) hold=(?P<hold>{NUMBER})"),
    "port": re.compile(rf"port (?P<edge>west|east) (?P<clock>\w+) {FIGURES} leaves=(?P<leaves>\d+) offset=(?P<offset>{NUMBER})"),
    "error": re.compile(r"error (?P<text>.+)"),
    "done": re.compile(r"done"),
}
STAGE_LINE = re.compile(r"stage (?P<stage>\S+) hold_buffers=(?P<hold>\d+) scan=(?P<scan>\d+) sram=(?P<sram>\d+) "
                        r"functional=(?P<functional>\d+) cells=(?P<cells>\d+)")


def parse(lines, prefix, patterns):
    """Every line of the script must match one of its forms; anything else fails the check."""
    records = []
    for line in lines:
        if not line.startswith(prefix):
            continue
        text = line[len(prefix):]
        for kind, pattern in patterns.items():
            match = pattern.fullmatch(text)
            if match:
                records.append((kind, match.groupdict()))
                break
        else:
            raise CheckError(f"unparsed line: {line}")
    return records


def run_corner(arguments, corner, libraries, spef):
    environment = {
        "LIB_FILES": libraries,
        "LAYOUT_FILE": arguments.layout,
        "LEF_FILES": " ".join(arguments.lef),
        "SDC_FILE": arguments.sdc,
        "RC_FILE": arguments.rc_file,
        "CORNER": corner,
        "SPEF_FILE": spef or "",
    }
    log = os.path.join(arguments.out, f"corner_{corner}.log")
    status, lines = run(f"{arguments.pnr} checks/clock_report.tcl", log, arguments.timeout, PREFIX, environment)
    if status != 0:
        raise CheckError(f"corner {corner}: the layout tool ended with exit status {status}, see {log}")
    records = parse(lines, f"{PREFIX}: {corner} ", CORNER_LINES)
    if not records or records[-1][0] != "done":
        raise CheckError(f"corner {corner}: the report stopped early, see {log}")
    return records


def run_stage(arguments, stage, path):
    environment = {"LAYOUT_FILE": path, "LEF_FILES": " ".join(arguments.lef), "STAGE": stage}
    log = os.path.join(arguments.out, f"stage_{stage}.log")
    status, lines = run(f"{arguments.pnr} checks/hold_buffers.tcl", log, arguments.timeout, PREFIX, environment)
    if status != 0:
        raise CheckError(f"stage {stage}: the layout tool ended with exit status {status}, see {log}")
    records = parse(lines, f"{PREFIX}: ", {"stage": STAGE_LINE})
    if len(records) != 1 or records[0][1]["stage"] != stage:
        raise CheckError(f"stage {stage}: no hold buffer count, see {log}")
    return {key: int(value) for key, value in records[0][1].items() if key != "stage"}


def judge_corner(corner, records):
    """Hold one corner's figures to the targets, and return the report rows and the misses."""
    rows = []
    misses = []
    clocks = {}
    srams = 0
    ports = 0
    for kind, fields in records:
        if kind == "error":
            misses.append(f"{corner}: {fields['text']}")
        elif kind == "clock":
            clocks[fields["clock"]] = fields
            insertion = float(fields["max"])
            skew = float(fields["spread"])
            rows.append(f"{corner:4} {fields['clock']:5} sinks {fields['count']:>6} (SRAM {fields['macros']:>2})  "
                        f"insertion {float(fields['min']):7.1f} {float(fields['mean']):7.1f} {insertion:7.1f}  skew {skew:6.1f}")
            if fields["port"] == "1":
                misses.append(f"{corner} {fields['clock']}: sinks hang on the clock port, so there is no clock tree")
            if insertion > INSERTION_MAX_PS:
                misses.append(f"{corner} {fields['clock']}: insertion {insertion:.1f} ps over {INSERTION_MAX_PS:.0f}")
            if skew > SKEW_MAX_PS:
                misses.append(f"{corner} {fields['clock']}: skew {skew:.1f} ps over {SKEW_MAX_PS:.0f}")
        elif kind == "sram":
            srams += 1
            low, high = float(fields["min"]), float(fields["max"])
            rows.append(f"{corner:4} SRAM {fields['name']:36} lead over {fields['count']:>4} registers "
                        f"{low:6.1f} {float(fields['mean']):6.1f} {high:6.1f}")
            if corner == SRAM_LEAD_CORNER and (low < SRAM_LEAD_PS[0] or high > SRAM_LEAD_PS[1]):
                misses.append(f"{corner} {fields['name']}: lead {low:.1f} to {high:.1f} ps, outside "
                              f"{SRAM_LEAD_PS[0]:.0f} to {SRAM_LEAD_PS[1]:.0f}")
        elif kind == "sram_slack":
            rows.append(f"{corner:4} SRAM {fields['name']:36} input slack setup {float(fields['setup']):7.1f} "
                        f"hold {float(fields['hold']):7.1f}")
        elif kind == "port":
            ports += 1
            rows.append(f"{corner:4} {fields['edge']:4} ports {fields['clock']:5} {fields['count']:>3} registers on "
                        f"{fields['leaves']:>2} leaves  spread {float(fields['spread']):6.1f}  "
                        f"mean {float(fields['offset']):+6.1f} from the clock's")

    # A figure that was not produced fails like a missed target
    for clock in CLOCKS:
        if clock not in clocks:
            misses.append(f"{corner} {clock}: no insertion or skew figure")
    if srams == 0:
        misses.append(f"{corner}: no SRAM lead figure")
    if ports == 0:
        misses.append(f"{corner}: no port register figure")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of a layout against the specification's targets")
    parser.add_argument("--pnr", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc-file", required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBRARIES"), required=True)
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("NAME", "LAYOUT"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # Check every input before the first run
    spefs = dict(arguments.spef)
    libraries = [library for _, names in arguments.corner for library in names.split()]
    require_files([arguments.layout, arguments.sdc, arguments.rc_file] + arguments.lef + libraries +
                  list(spefs.values()) + [path for _, path in arguments.stage])
    for name, names in arguments.corner:
        if not names.split():
            raise CheckError(f"corner {name} has no libraries")
    if SRAM_LEAD_CORNER not in [name for name, _ in arguments.corner]:
        raise CheckError(f"no {SRAM_LEAD_CORNER} corner to judge the SRAM leads at")
    if not arguments.stage:
        raise CheckError("no flow stages to count hold buffers in")
    os.makedirs(arguments.out, exist_ok=True)

    # Figures of each corner
    rows = []
    misses = []
    for corner, names in arguments.corner:
        say(PREFIX, f"corner {corner} on {arguments.layout}")
        corner_rows, corner_misses = judge_corner(corner, run_corner(arguments, corner, names, spefs.get(corner)))
        rows += corner_rows
        misses += corner_misses

    # Hold buffers at each stage
    for stage, path in arguments.stage:
        counts = run_stage(arguments, stage, path)
        rows.append(f"stage {stage:10} hold buffers {counts['hold']:>6} of {counts['cells']} cells: "
                    f"{counts['scan']} on scan inputs, {counts['sram']} on SRAM inputs, {counts['functional']} functional")

    # Write the report and the verdict
    report = os.path.join(arguments.out, "report.txt")
    with open(report, "w") as handle:
        handle.write(f"Clock tree of {arguments.layout}\n")
        handle.write(f"Targets: insertion at most {INSERTION_MAX_PS:.0f} ps, skew at most {SKEW_MAX_PS:.0f} ps, "
                     f"SRAM clock {SRAM_LEAD_PS[0]:.0f} to {SRAM_LEAD_PS[1]:.0f} ps ahead of its registers at "
                     f"{SRAM_LEAD_CORNER}\n\n")
        handle.write("\n".join(rows) + "\n")
        if misses:
            handle.write("\nMissed:\n" + "\n".join(misses) + "\n")
    for row in rows:
        say(PREFIX, row)
    for miss in misses:
        say(PREFIX, f"FAIL {miss}")
    if misses:
        raise CheckError(f"{len(misses)} targets missed or figures missing, see {report}")
    say(PREFIX, f"PASS every target met, see {report}")


if __name__ == "__main__":
    main_guard(PREFIX, main)
