#!/usr/bin/env python3
"""Parasitics of the nets that join the two copies of the pair"""

import argparse
import re
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
EAST_NODE_OFFSET = 1000000
JUNCTION_NODE = 999999


def fail(message):
    print(f"pair-timing: FAIL {message}", flush=True)
    sys.exit(1)


def read_pair(path):
    """Each bit of a pair net with its top port, if any, and the copy ports that it joins"""
    text = open(path).read()
    widths = {}
    directions = {}
    for kind, high, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M):
        widths[name] = int(high) + 1 if high else 0
        if kind != "wire":
            directions[name] = "I" if kind == "input" else "O"
    nets = {}
    for instance, body in re.findall(r"^\s*\w+\s+(u_\w+)\s*\((.*?)\);", text, re.M | re.S):
        for port, net in re.findall(r"\.(\w+)\(([^)]*)\)", body):
            if not net or "'" in net:
                continue
            if net not in widths:
                fail(f"{path}: {instance}.{port} is joined to {net}, which is not declared")
            bits = [""] if widths[net] == 0 else [f"[{bit}]" for bit in range(widths[net])]
            for bit in bits:
                entry = nets.setdefault(net + bit, {"port": net + bit if net in directions else None,
                                                    "direction": directions.get(net), "copies": []})
                entry["copies"].append((instance, port + bit))
    if not nets:
        fail(f"{path} joins no nets")
    return nets


def unit(words, table, path):
    scale, name = float(words[1]), words[2].upper()
    if name not in table:
        fail(f"{path}: unknown unit {name}")
    return scale * table[name]


def read_port_nets(path, copy_path):
    """The copy's nets that reach one of its ports, as {port: net}, with values in pF and ohm

    The copy is written to copy_path without the nets that hold nothing but a port, because the
    timer refuses such a net of an instance whose port stays open in the pair.
    """
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    current = None
    block = []
    dropped = 0
    with open(path) as spef, open(copy_path, "w") as copy:
        for line in spef:
            words = line.split()
            if current is not None:
                block.append(line)
            elif not words or not words[0] == "*D_NET":
                copy.write(line)
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*C_UNIT":
                cap_scale = unit(words, CAP_UNITS, path)
            elif keyword == "*R_UNIT":
                res_scale = unit(words, RES_UNITS, path)
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                current = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": [], "ports": []}
                block = [line]
                section = "conn"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword[1:].lower()
            elif keyword == "*END":
                if current and current["ports"]:
                    for port in current["ports"]:
                        nets[port] = current
                if current and current["ports"] and not current["conn"]:
                    dropped += 1
                else:
                    copy.writelines(block)
                current = None
                section = None
            elif section == "map":
                names[keyword] = words[1]
            elif section == "conn" and current is not None:
                if keyword == "*P":
                    current["ports"].append(words[1])
                elif keyword == "*I":
                    current["conn"].append(words[1:])
                else:
                    fail(f"{path}: unparsed connection {line.strip()}")
            elif section == "cap" and current is not None:
                current["cap"].append(words[1:])
            elif section == "res" and current is not None:
                current["res"].append(words[1:])
    if current is not None:
        fail(f"{path} ends inside net {current['name']}")
    print(f"pair-timing: {copy_path} without {dropped} nets that hold only a port", flush=True)
    if cap_scale is None or res_scale is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT")

    def resolve(token):
        head, colon, tail = token.partition(":")
        return names.get(head, head) + colon + tail

    for net in nets.values():
        net["name"] = resolve(net["name"])
        net["total"] *= cap_scale
        net["conn"] = [[resolve(entry[0])] + entry[1:] for entry in net["conn"]]
        net["cap"] = [[resolve(word) for word in entry[:-1]] + [float(entry[-1]) * cap_scale] for entry in net["cap"]]
        net["res"] = [[resolve(word) for word in entry[:-1]] + [float(entry[-1]) * res_scale] for entry in net["res"]]
    return nets


def stitch(top_net, entry, copies):
    """One D_NET for a pair net, each copy's part renamed into it and joined at the abutted pins"""
    junction = entry["port"] or f"{top_net}:{JUNCTION_NODE}"
    connections = []
    caps = {}
    resistors = []
    total = 0.0
    for instance, port in entry["copies"]:
        net = copies[instance].get(port)
        if net is None:
            fail(f"the parasitics of {instance} have no net at port {port}")
        offset = EAST_NODE_OFFSET if instance == "u_east" else 0

        def rename(node, net=net, instance=instance, offset=offset):
            if node in net["ports"]:
                return junction
            head, _, tail = node.rpartition(":")
            if head == net["name"] and tail.isdigit():
                return f"{top_net}:{int(tail) + offset}"
            return f"{instance}/{node}" if head else None

        total += net["total"]
        for words in net["conn"]:
            connections.append([rename(words[0])] + words[1:])
        for words in net["cap"]:
            node = rename(words[0])
            if node is None:
                fail(f"unknown node {words[0]} in net {net['name']} of {instance}")
            # Couplings count as capacitance to ground, as the timer counts them.
            caps[node] = caps.get(node, 0.0) + words[-1]
        for words in net["res"]:
            ends = [rename(word) for word in words[:2]]
            if None in ends:
                fail(f"unknown node in a resistor of net {net['name']} of {instance}")
            resistors.append(ends + [words[-1]])

    lines = [f"*D_NET {top_net} {total:.6g}", "*CONN"]
    if entry["port"]:
        lines.append(f"*P {entry['port']} {entry['direction']}")
    lines += ["*I " + " ".join(words) for words in connections]
    lines.append("*CAP")
    lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps.items(), start=1)]
    lines.append("*RES")
    lines += [f"{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors, start=1)]
    lines += ["*END", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", required=True, help="netlist of the pair")
    parser.add_argument("--west", required=True, help="parasitics of the west copy")
    parser.add_argument("--east", required=True, help="parasitics of the east copy")
    parser.add_argument("-o", "--output", required=True, help="prefix of the three files to write")
    args = parser.parse_args()

    nets = read_pair(args.pair)
    copies = {"u_west": read_port_nets(args.west, f"{args.output}_west.spef"),
              "u_east": read_port_nets(args.east, f"{args.output}_east.spef")}
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "lambarene_ecp_pair"', '*PROGRAM "checks/pair_timing.py"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for top_net, entry in sorted(nets.items()):
        lines += stitch(top_net, entry, copies)
    joins = f"{args.output}_joins.spef"
    with open(joins, "w") as spef:
        spef.write("\n".join(lines))
    joined = sum(1 for entry in nets.values() if len(entry["copies"]) > 1)
    print(f"pair-timing: {joins} with {len(nets)} pair nets, {joined} of them joining both copies", flush=True)


if __name__ == "__main__":
    main()
