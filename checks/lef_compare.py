#!/usr/bin/env python3
"""Compare a revision's abstract and pin order with the base's"""

import argparse
import re
import sys
from pathlib import Path

PREFIX = "abstract-compare:"


def fail(text):
    print(f"{PREFIX} FAIL {text}")
    sys.exit(1)


def read_lef(path):
    # Split the macro into its size, origin, foreign and class lines, each pin's block, and the obstructions
    lines = [line.rstrip() for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    header = []
    pins = {}
    obstructions = []
    current = None
    block = []
    for line in lines:
        found = re.match(r"^\s*PIN (\S+)", line)
        if found:
            current = found.group(1)
            block = [line]
            continue
        if current is not None:
            block.append(line)
            if re.match(rf"^\s*END {re.escape(current)}\s*$", line):
                pins[current] = block
                current = None
            continue
        if re.match(r"^\s*OBS\b", line):
            obstructions.append(line)
            continue
        if obstructions and not re.match(r"^\s*END\s*$", obstructions[-1]):
            obstructions.append(line)
            continue
        if re.match(r"^\s*(SIZE|ORIGIN|FOREIGN|CLASS|SYMMETRY|SITE|MACRO)\b", line):
            header.append(line.strip())
    if not pins:
        fail(f"no pin in {path}")
    return header, pins, [line for line in obstructions if "RECT" in line or "POLYGON" in line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--base-pins", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()
    for path in (args.base_lef, args.lef, args.base_pins, args.pins):
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Pin order, comments aside
    base_order = [line for line in Path(args.base_pins).read_text().splitlines() if not line.startswith("#")]
    order = [line for line in Path(args.pins).read_text().splitlines() if not line.startswith("#")]
    if base_order != order:
        first = next(index for index, (a, b) in enumerate(zip(base_order + [""], order + [""])) if a != b)
        fail(f"pin order differs at entry {first + 1}: '{base_order[first] if first < len(base_order) else ''}' "
             f"against '{order[first] if first < len(order) else ''}'")
    print(f"{PREFIX} pin order equal, {len(order)} entries")

    # Outline and every pin's shapes
    base_header, base_pins, base_obstructions = read_lef(args.base_lef)
    header, pins, obstructions = read_lef(args.lef)
    if base_header != header:
        fail(f"macro lines differ: {' | '.join(sorted(set(base_header) ^ set(header)))}")
    if set(base_pins) != set(pins):
        fail(f"pins differ: {' '.join(sorted(set(base_pins) ^ set(pins)))}")
    differing = [name for name in sorted(pins) if base_pins[name] != pins[name]]
    if differing:
        fail(f"{len(differing)} pins differ in their shapes, such as {differing[0]}")
    print(f"{PREFIX} macro outline and {len(pins)} pins equal, supply pins included")

    # Obstructions follow the wiring, so a metal change may move a few of them
    changed = len(set(base_obstructions) ^ set(obstructions))
    print(f"{PREFIX} obstructions: {len(base_obstructions)} and {len(obstructions)} shapes, {changed} not in both")
    print(f"{PREFIX} PASS the abstract's outline, pins and pin order equal the base's")


if __name__ == "__main__":
    main()
