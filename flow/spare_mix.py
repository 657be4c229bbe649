#!/usr/bin/env python3
"""Spare-cell type mix from the synthesized netlist"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(?:L|SL|R)\s+(\S+)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
STORAGE = ("u_overlap_store", "u_apb_regfile.g_gain")


def family(master):
    return re.sub(r"x[0-9p]+(f)?$", "", master)


def read_netlist(path):
    cells = []
    current = None
    text = ""
    for line in open(path):
        match = CELL.match(line)
        if match:
            current = [match.group(1), match.group(2).lstrip("\\"), line]
            continue
        if current is not None:
            current[2] += line
            if ");" in line:
                master, name, body = current
                pins = {pin: net.strip() for pin, net in PIN.findall(body)}
                cells.append((master, name, pins))
                current = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cover", type=float, default=0.9, help="share of the gates that the chosen families cover")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit("spare-mix: FAIL no cells read from " + args.netlist)

    # Index drivers and loads
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append(index)

    # Give each gate the units of the first registers that it reaches
    sequential = [master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) for master, _, _ in cells]
    units = {}

    def reach(start):
        seen = set()
        found = set()
        stack = [start]
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            for pin, net in cells[index][2].items():
                if pin not in OUTPUT_PINS:
                    continue
                for load in loads.get(net, []):
                    if sequential[load]:
                        found.add(cells[load][1].split(".")[0])
                    elif load not in seen:
                        stack.append(load)
        return found

    counts = collections.Counter()
    excluded = 0
    for index, (master, name, pins) in enumerate(cells):
        if sequential[index] or master.startswith(("TIE", "BUF")):
            continue
        reached = reach(index)
        if reached and all(unit.startswith(STORAGE) or name.startswith(STORAGE) for unit in reached):
            excluded += 1
            continue
        counts[family(master)] += 1

    total = sum(counts.values())
    print(f"spare-mix: {total} gates of the control and datapath units, {excluded} of the storage arrays left out")
    covered = 0
    for name, count in counts.most_common():
        covered += count
        marker = "*" if covered - count < args.cover * total else " "
        print(f"spare-mix: {marker} {name:8s} {count:6d} {100.0 * count / total:5.1f}% {100.0 * covered / total:5.1f}%")


if __name__ == "__main__":
    main()
