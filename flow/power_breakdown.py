#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import collections
import json
import os
import re
import sys
import tomllib

PREFIX = "power-breakdown"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
CLASSES = ("clock", "sequential", "combinational", "macro")
SEQUENTIAL_CELLS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
CLOCK_PATH_CELLS = ("BUF", "INV", "HB", "CKINV")
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
DATAPATH_UNITS = ("g_lane[*].u_correction_lane", "g_update[*].u_stat_update", "u_overlap_update",
                  "u_event_resolver", "u_window_builder")
BEAT_VALID = "u_stage_control.stage_valid[2]"
GROUP_MIN_FLOPS = 64
IDLE_CHANGES = 0.01
DEFAULT_LEFS = ("lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
                "lef/asap7sc7p5t_28_R_1x_220121a.lef", "lef/fakeram7_256x256.lef", "lef/fakeram7_64x256.lef")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUP_LINE = re.compile(r"^GROUP (\w+) (\S+)$")
CLOCK_LINE = re.compile(r"^CLOCK (\S+) (\S+) (\d+)$")
INDEX = re.compile(r"\[\d+\]")


class InputError(Exception):
    pass


def say(text):
    print(f"{PREFIX}: {text}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# Readers

def read_instances(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} in the header")
        where = {column: header.index(column) for column in COLUMNS}
        for number_of_line, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number_of_line}: {len(fields)} fields where the header has {len(header)}")
            values = [number(fields[where[column]], f"{path}:{number_of_line}") for column in COLUMNS[2:]]
            internal, switching, leakage, total = values
            # A line cut inside a number still parses, so the parts must add up to the total.
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number_of_line}: the parts do not add up to total_w")
            rows[fields[where["instance"]]] = (fields[where["cell"]], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    closed = False
    with open(need(path)) as stream:
        for number_of_line, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                closed = True
                break
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path}:{number_of_line}: cannot read '{line[:80]}'")
            where = f"{path}:{number_of_line}"
            activity[plain(match[1])] = (number(match[2], where), number(match[3], where))
    # The file ends with the loop that applies the values, so a file without it was cut short.
    if not closed:
        raise InputError(f"{path}: ends before the loop that applies the activity")
    return activity


def read_groups(path):
    groups = {}
    clocks = []
    with open(need(path)) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if match := GROUP_LINE.match(line):
                groups[match[2]] = match[1]
            elif match := CLOCK_LINE.match(line):
                clocks.append((match[1], number(match[2], path), int(match[3])))
    if not groups or not clocks:
        raise InputError(f"{path}: no GROUP or CLOCK lines")
    return groups, clocks


def read_report(path):
    with open(need(path)) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return report.get("name", ""), figures


def read_macro_mw(path):
    with open(need(path), "rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    fixed = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict):
        raise InputError(f"{path}: no power.macro_mw table")
    return fixed


def read_lefs(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(need(path)) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def read_def(path):
    components = {}
    nets = {}
    port_directions = {}
    section = None
    connections = None
    port = None
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                if "DIRECTION" in words and port:
                    port_directions[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    connections = nets.setdefault(plain(words[1]), [])
                    words = words[2:]
                elif connections is None:
                    continue
                index = 0
                while index < len(words):
                    if words[index] == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise InputError(f"{path}: cannot read a connection in '{line.strip()[:80]}'")
                        owner = words[index + 1]
                        connections.append((None if owner == "PIN" else plain(owner), plain(words[index + 2])))
                        index += 4
                    else:
                        connections = None
                        break
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS")
    return components, nets, port_directions


# Netlist

class Netlist:
    def __init__(self, components, nets, port_directions, directions):
        self.components = components
        self.nets = nets
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        unknown = set()
        for net, connections in nets.items():
            for owner, pin in connections:
                if owner is None:
                    if port_directions.get(pin, "INPUT") == "INPUT":
                        self.driver[net] = (None, pin)
                    continue
                master = components.get(owner)
                if master is None:
                    raise InputError(f"net {net} connects {owner}, which is no component")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    unknown.add(master)
                    continue
                self.net_of[(owner, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))
        if unknown:
            raise InputError(f"no LEF pin direction for {', '.join(sorted(unknown)[:5])}")
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for (owner, pin), net in self.net_of.items():
            if self.driver.get(net) == (owner, pin):
                self.outputs[owner].append((pin, net))
            else:
                self.inputs[owner].append((pin, net))
        self.clock_roots = {}

    def clock_root(self, net):
        """The clock gate or port that a clock net comes from, through buffers and inverters."""
        path = []
        root = None
        while root is None:
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                root = ("port", pin) if pin else ("undriven", net)
            elif self.components[owner].startswith("ICG"):
                root = ("gate", owner)
            elif self.components[owner].startswith(CLOCK_PATH_CELLS) and self.inputs[owner]:
                net = self.inputs[owner][0][1]
            else:
                root = ("other", owner)
        for step in path:
            self.clock_roots[step] = root
        return root


# Classes

def our_class(name, master):
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("ICG"):
        return "clock"
    if "." not in name and (name.startswith("clkbuf_") or "_feeder_" in name or name.endswith("_buffer")):
        return "clock"
    if master.startswith(SEQUENTIAL_CELLS):
        return "sequential"
    return "combinational"


def role(name, master):
    if master.startswith("ICG"):
        return "clock gate"
    if "." not in name:
        if name.startswith("clkbuf_"):
            return "tree buffer"
        if "_feeder_" in name:
            return "feeder"
        if name.endswith("_buffer"):
            return "leaf or SRAM buffer"
        if re.fullmatch(r"hold\d+", name):
            return "hold buffer"
        if name.startswith("spare_"):
            return "spare"
    if master.startswith(PHYSICAL_CELLS):
        return "physical"
    return "logic"


def unit_of_name(name):
    levels = name.split(".")
    if len(levels) == 1:
        return None
    first = INDEX.sub("[*]", levels[0])
    if first.startswith("g_") and len(levels) > 2:
        return first + "." + INDEX.sub("[*]", levels[1])
    return first


def gate_stem(name):
    return re.sub(r"(\.u_clock_gate)?\.u_icg$", "", INDEX.sub("[*]", name))


def register_stem(name):
    stem = INDEX.sub("[*]", name.split("$")[0])
    while stem.endswith("[*]"):
        stem = stem[:-3]
    return stem


def assign_units(instances, roles, netlist):
    """Units by name, and for flattened logic the unit of the cells that it drives, else of those that drive it."""
    units = {}
    pending = []
    for name, (master, *_) in instances.items():
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
        elif roles[name] in ("tree buffer", "feeder", "leaf or SRAM buffer", "spare", "physical"):
            units[name] = "top"
        else:
            pending.append(name)
    pending.sort()

    def vote(name, towards_loads):
        votes = collections.Counter()
        if towards_loads:
            for _, net in netlist.outputs.get(name, []):
                for owner, _ in netlist.loads.get(net, []):
                    if owner in units:
                        votes[units[owner]] += 1
        else:
            for _, net in netlist.inputs.get(name, []):
                owner, _ = netlist.driver.get(net, (None, None))
                if owner in units:
                    votes[units[owner]] += 1
        if not votes:
            return None
        return max(sorted(votes), key=votes.get)

    # Assign in sweeps from the current state only, so that the result does not depend on order
    for towards_loads in (True, False):
        while pending:
            found = {name: unit for name in pending if (unit := vote(name, towards_loads))}
            if not found:
                break
            units.update(found)
            pending = [name for name in pending if name not in found]
    for name in pending:
        units[name] = "top"
    return units, len(pending)


def hold_kinds(instances, netlist):
    """Scan, SRAM or functional, by the first pin that a hold buffer serves through further hold buffers."""
    kinds = {}
    for name, (master, *_) in instances.items():
        if not re.fullmatch(r"hold\d+", name):
            continue
        pending = [name]
        first = None
        while pending and first is None:
            current = pending.pop(0)
            net = netlist.net_of.get((current, "Y"))
            if net is None:
                continue
            for owner, pin in netlist.loads.get(net, []):
                if re.fullmatch(r"hold\d+", owner):
                    pending.append(owner)
                elif first is None:
                    first = (owner, pin)
            if first is None and any(owner is None for owner, _ in netlist.nets[net]):
                first = (None, "port")
        if first is None:
            raise InputError(f"hold buffer {name} serves no pin")
        owner, pin = first
        load_master = netlist.components.get(owner, "") if owner else ""
        if load_master.startswith("fakeram"):
            kinds[name] = "sram"
        elif load_master.startswith("SDF") and pin == "SI":
            kinds[name] = "scan"
        else:
            kinds[name] = "functional"
    return kinds


# Tables

def table(title, headers, rows):
    print(title)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(headers, *cells)]
    print("  ".join(header.ljust(width) if index == 0 else header.rjust(width)
                    for index, (header, width) in enumerate(zip(headers, widths))))
    print("  ".join("-" * width for width in widths))
    for row in cells:
        print("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                        for index, (text, width) in enumerate(zip(row, widths))))
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(fraction):
    return f"{fraction * 100:.1f}"


class Run:
    def __init__(self, folder, def_file, lefs, limits):
        say(f"reading {folder}")
        self.name, self.figures = read_report(os.path.join(folder, "report.json"))
        self.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.groups, clocks = read_groups(os.path.join(folder, "power", "clocks.log"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.limits = limits or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", f"{self.name}.limits.toml")
        self.fixed_mw = read_macro_mw(self.limits)
        say(f"{len(self.instances)} instances, {len(self.activity)} activity values, {len(self.groups)} grouped instances")

        say(f"reading {def_file}")
        self.directions = read_lefs(lefs)
        components, nets, port_directions = read_def(def_file)
        if components.keys() != self.instances.keys():
            only_def = sorted(components.keys() - self.instances.keys())
            only_tsv = sorted(self.instances.keys() - components.keys())
            raise InputError(f"the DEF and instances.tsv differ: {len(only_def)} instances only in the DEF "
                             f"({', '.join(only_def[:3])}), {len(only_tsv)} only in instances.tsv ({', '.join(only_tsv[:3])})")
        self.netlist = Netlist(components, nets, port_directions, self.directions)
        say(f"{len(components)} components, {len(nets)} nets")

        # The main clock is the one with the most registers, at its rate in the workload
        self.clock_port = max(clocks, key=lambda clock: clock[2])[0]
        if self.clock_port not in self.activity or not self.activity[self.clock_port][0]:
            raise InputError(f"the activity file has no value for the clock port {self.clock_port}")
        self.clock_hz = self.activity[self.clock_port][0] / 2
        self.period_ns = min(period for port, period, _ in clocks if port == self.clock_port) * 1e9

        self.roles = {name: role(name, master) for name, (master, *_) in self.instances.items()}
        self.classes = {name: our_class(name, master) for name, (master, *_) in self.instances.items()}
        say("assigning flattened logic to units")
        self.units, unplaced = assign_units(self.instances, self.roles, self.netlist)
        say(f"{unplaced} cells reach no unit and count in top")

    def power(self, instance):
        return self.instances[instance][4]

    def pin(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise InputError(f"the activity file has no value for {key}")
        return self.activity[key]

    def output(self, instance):
        """Toggle rate and duty of a register's Q, from QN where that is its only output."""
        outputs = [pin for pin, direction in self.directions[self.netlist.components[instance]].items() if direction == "OUTPUT"]
        if not outputs:
            raise InputError(f"{instance} has no output pin")
        rate, duty = self.pin(instance, outputs[0])
        return rate, (1 - duty if outputs[0] == "QN" else duty)

    def clock_on(self, instance, pin="CLK"):
        return self.pin(instance, pin)[0] / (2 * self.clock_hz)

    def root(self, instance, pin="CLK"):
        if (instance, pin) not in self.netlist.net_of:
            return ("off the tree", None)
        return self.netlist.clock_root(self.netlist.net_of[(instance, pin)])

    def leaf_share(self, instance):
        """The power of the clock buffer that drives a register, shared out over that buffer's loads."""
        net = self.netlist.net_of[(instance, "CLK")]
        owner, _ = self.netlist.driver.get(net, (None, None))
        if owner is None or self.classes[owner] != "clock":
            return 0.0
        return self.power(owner) / len(self.netlist.loads[net])


def report_classes(run):
    fixed_total = 0.0
    liberty = 0.0
    check_class = {}
    for instance, (master, *_, total) in run.instances.items():
        group = "macro" if master.startswith("fakeram") else run.groups.get(instance, "combinational")
        if group not in CLASSES:
            raise InputError(f"clocks.log puts {instance} in the group {group}")
        check_class[instance] = group
        if master.startswith("fakeram"):
            if master not in run.fixed_mw:
                raise InputError(f"{run.limits}: no power.macro_mw for {master}")
            liberty += total
            fixed_total += run.fixed_mw[master] / 1e3
    ours = collections.Counter()
    theirs = collections.Counter()
    for instance, (*_, total) in run.instances.items():
        ours[run.classes[instance]] += total
        theirs[check_class[instance]] += total
    ours["macro"] += fixed_total
    theirs["macro"] += fixed_total
    figures = run.figures
    rows = [[group, mw(ours[group]), mw(theirs[group]), f"{figures[group + '_power_mw']:.3f}"] for group in CLASSES]
    rows.append(["macro, Liberty only", mw(liberty), mw(liberty), ""])
    rows.append(["macro, fixed macro_mw", mw(fixed_total), mw(fixed_total), ""])
    rows.append(["standard cells", mw(sum(ours[group] for group in CLASSES[:3])), mw(sum(theirs[group] for group in CLASSES[:3])),
                 f"{figures['power_mw'] - figures['macro_power_mw']:.3f}"])
    rows.append(["total", mw(sum(ours.values())), mw(sum(theirs.values())), f"{figures['power_mw']:.3f}"])
    table("Classes (mW): by cell name and kind, by the check's groups, and the check's figures",
          ["class", "by name", "check groups", "report.json"], rows)

    moved = collections.defaultdict(list)
    for instance in run.instances:
        if run.classes[instance] != check_class[instance]:
            moved[(run.classes[instance], check_class[instance])].append(instance)
    rows = [[f"{ours_} -> {theirs_}", len(names), mw(sum(map(run.power, names))), ", ".join(sorted(names)[:3])]
            for (ours_, theirs_), names in sorted(moved.items())]
    table("Instances whose class by name differs from the check's group",
          ["by name -> check", "cells", "mW", "examples"], rows or [["none", 0, mw(0), ""]])


def report_units(run):
    per_unit = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    for instance, (*_, total) in run.instances.items():
        per_unit[run.units[instance]][run.classes[instance]] += total
        cells[run.units[instance]] += 1
    rows = []
    for unit in sorted(per_unit, key=lambda unit: -sum(per_unit[unit].values())):
        rows.append([unit, cells[unit]] + [mw(per_unit[unit][group]) for group in CLASSES] + [mw(sum(per_unit[unit].values()))])
    rows.append(["all", len(run.instances)] + [mw(sum(per_unit[unit][group] for unit in per_unit)) for group in CLASSES]
                + [mw(sum(map(run.power, run.instances)))])
    table("Units by class (mW, macros at their Liberty power)", ["unit", "cells"] + list(CLASSES) + ["total"], rows)
    return per_unit


def report_srams(run):
    rows = []
    for instance in sorted(name for name, (master, *_) in run.instances.items() if master.startswith("fakeram")):
        master, *_, total = run.instances[instance]
        enable = run.pin(instance, "ce_in")[1]
        write = run.pin(instance, "we_in")[1]
        rows.append([instance, master.replace("fakeram7_", ""), mw(total), f"{total / run.clock_hz * 1e12:.3f}",
                     f"{total / (run.clock_hz * enable) * 1e12:.2f}" if enable else "no access",
                     pct(enable), pct(enable - write), pct(write), pct(run.clock_on(instance, "clk")), f"{run.fixed_mw[master]:.1f}"])
    table("SRAMs: Liberty power, energy per clock edge and per access, share of cycles with ce_in, reads, writes and clk running",
          ["instance", "size", "mW", "pJ/edge", "pJ/access", "ce_in %", "read %", "write %", "clk on %", "macro_mw"], rows)


def report_clock(run):
    say("sorting hold buffers and clock buffers")
    kinds = hold_kinds(run.instances, run.netlist)
    tree = ("tree buffer", "feeder", "leaf or SRAM buffer")

    def source_of(root):
        if root[0] == "gate":
            return gate_stem(root[1])
        return f"{root[1]} port" if root[0] == "port" else root[0]

    # Cells by role
    by_role = collections.defaultdict(list)
    for instance in run.instances:
        label = run.roles[instance]
        if label == "hold buffer":
            label = f"hold buffer, {kinds[instance]}"
        elif label in tree or label == "clock gate":
            pin = run.netlist.inputs[instance][0][0] if label in tree and run.netlist.inputs[instance] else "CLK"
            root = run.root(instance, pin)
            label += ", behind a clock gate" if root[0] == "gate" else f", from the {root[1]} port" if root[0] == "port" else f", {root[0]}"
        by_role[label].append(instance)
    order = sorted(label for label in by_role if label not in ("logic", "physical")) + ["logic", "physical"]
    table("Cells by role", ["role", "cells", "mW"],
          [[label, len(by_role[label]), mw(sum(map(run.power, by_role[label])))] for label in order if label in by_role])

    # Clock sources and what hangs behind them
    behind = collections.defaultdict(lambda: collections.defaultdict(list))
    for instance in run.instances:
        label = run.roles[instance]
        if run.classes[instance] == "macro":
            kind, pin = "SRAMs", "clk"
        elif label in tree:
            kind, pin = "buffers", run.netlist.inputs[instance][0][0] if run.netlist.inputs[instance] else None
        elif label == "clock gate":
            kind, pin = "gates", "CLK"
        elif run.classes[instance] == "sequential":
            kind, pin = "flops", "CLK"
        else:
            continue
        behind[source_of(run.root(instance, pin))][kind].append(instance)
    gates = collections.defaultdict(list)
    for instance in run.instances:
        if run.roles[instance] == "clock gate":
            gates[gate_stem(instance)].append(instance)
    rows = []
    for source in sorted(behind, key=lambda source: -sum(run.power(cell) for kind in ("buffers", "flops") for cell in behind[source][kind])):
        loads = behind[source]
        own = gates.get(source, [])
        rows.append([source, len(own) or "-", pct(sum(run.clock_on(gate, "GCLK") for gate in own) / len(own)) if own else "-",
                     mw(sum(map(run.power, own))) if own else "-", len(loads["buffers"]), mw(sum(map(run.power, loads["buffers"]))),
                     len(loads["flops"]), mw(sum(map(run.power, loads["flops"]))), len(loads["gates"]), len(loads["SRAMs"])])
    table("Clock sources: gates by name, the clock on % of their outputs, and the tree buffers, flops, gates and SRAMs behind them",
          ["source", "gates", "on %", "gate mW", "buffers", "buffer mW", "flops", "flop mW", "gates", "SRAMs"], rows)


def report_registers(run):
    say("tracing register clocks")
    stems = collections.defaultdict(list)
    for instance in run.instances:
        if run.classes[instance] == "sequential" and run.roles[instance] != "spare":
            stems[register_stem(instance)].append(instance)
    rows = []
    for stem, flops in sorted(stems.items(), key=lambda item: -sum(map(run.power, item[1]))):
        if len(flops) < GROUP_MIN_FLOPS:
            continue
        changes = [run.output(flop)[0] / run.clock_hz for flop in flops]
        gates = {run.root(flop)[1] for flop in flops if run.root(flop)[0] == "gate"}
        gated = sum(run.root(flop)[0] == "gate" for flop in flops)
        cover = "all" if gated == len(flops) else "none" if gated == 0 else f"{gated} of {len(flops)}"
        rows.append([stem, len(flops), mw(sum(map(run.power, flops))), mw(sum(map(run.leaf_share, flops))),
                     f"{sum(changes) / len(changes):.4f}", f"{max(changes):.4f}",
                     pct(sum(map(run.clock_on, flops)) / len(flops)), cover, len(gates)])
    table(f"Register groups of {GROUP_MIN_FLOPS} flops or more: power, share of the clock buffers that drive them, "
          "Q changes per clock edge (mean and largest bit), clock running and clock-gate cover",
          ["register", "flops", "mW", "leaf mW", "mean Q/edge", "max Q/edge", "clk on %", "gated", "gates"], rows)

    # Free-running flops
    free = [flop for flops in stems.values() for flop in flops if run.root(flop)[0] != "gate"]
    idle = [flop for flop in free if run.output(flop)[0] / run.clock_hz < IDLE_CHANGES]
    spares = [instance for instance in run.instances if run.roles[instance] == "spare" and run.classes[instance] == "sequential"]
    rows = [["on a free clock (no gate)", free], [f"of these, changing on under {IDLE_CHANGES:.0%} of edges", idle],
            ["spare flops", spares]]
    table("Flops clocked on every edge", ["flops", "count", "mW", "leaf mW"],
          [[label, len(flops), mw(sum(map(run.power, flops))), mw(sum(map(run.leaf_share, flops)))] for label, flops in rows])


def report_datapath(run, per_unit):
    valid = [instance for instance in run.instances if instance.startswith(BEAT_VALID + "$")]
    if len(valid) != 1:
        raise InputError(f"no single register {BEAT_VALID} in instances.tsv")
    beat_duty = run.output(valid[0])[1]
    members = collections.defaultdict(list)
    for instance in run.instances:
        if run.classes[instance] in ("sequential", "combinational"):
            members[run.units[instance]].append(instance)
    rows = []
    for unit in sorted(per_unit, key=lambda unit: -sum(per_unit[unit].values())):
        if unit == "top" or unit.startswith(("g_bank", "g_line")) or not members[unit]:
            continue
        toggles = [run.pin(instance, pin)[0] / run.clock_hz for instance in members[unit] for pin, _ in run.netlist.outputs.get(instance, [])]
        flops = [instance for instance in members[unit] if run.classes[instance] == "sequential"]
        mean = sum(toggles) / len(toggles)
        rows.append([unit + (" *" if unit in DATAPATH_UNITS else ""), len(toggles), f"{mean:.4f}", f"{mean / beat_duty:.4f}",
                     pct(sum(map(run.clock_on, flops)) / len(flops)) if flops else "-",
                     mw(per_unit[unit]["sequential"] + per_unit[unit]["combinational"])])
    print(f"Valid beats ({BEAT_VALID}): {pct(beat_duty)} % of cycles, {beat_duty * run.clock_hz / 1e6:.1f} M beats/s")
    print()
    table("Units: toggles per net per cycle and per valid beat, register clock running, and logic power (* datapath)",
          ["unit", "nets", "per cycle", "per beat", "clk on %", "seq+comb mW"], rows)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run, from its own per-instance report")
    parser.add_argument("folder", help="sign-off output folder that holds power/ and activity/")
    parser.add_argument("def_file", help="routed DEF of the same layout")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's cells and both SRAMs)")
    parser.add_argument("--limits", help="limits file with power.macro_mw (default: the configuration's own)")
    args = parser.parse_args()

    run = Run(args.folder, args.def_file, args.lef or [os.path.join(args.platform, lef) for lef in DEFAULT_LEFS], args.limits)
    print(f"Power breakdown of {run.name}: {run.clock_port} at {run.clock_hz / 1e9:.4g} GHz in the workload "
          f"({run.period_ns:.4g} ns in the mode), {len(run.instances)} instances")
    print()
    report_classes(run)
    per_unit = report_units(run)
    report_srams(run)
    report_clock(run)
    report_registers(run)
    report_datapath(run, per_unit)
    say("done")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"{PREFIX}: FAIL {error}", file=sys.stderr)
        sys.exit(1)
