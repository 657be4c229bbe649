#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from runner import CheckError, main_guard, require_files, run, say  # noqa: E402

PREFIX = "handoff-views"
TOLERANCE = 0.0005
TIMEOUT_S = 900
SLACK_LIMIT_PS = 0.5
EDGES = ("west", "east", "north", "south", "notch_north", "notch_east")
SIGNOFF_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "source ")
MESSAGE = re.compile(r"warning|error", re.IGNORECASE)
MODE_NOTES = {"func": "Functional mode", "shift": "Scan shift mode"}


def read_outline(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    try:
        die = [float(value) for value in values["DIE_AREA"]]
        return die[2] - die[0], die[3] - die[1], float(values["NOTCH_WIDTH"][0]), float(values["NOTCH_HEIGHT"][0])
    except (KeyError, ValueError, IndexError):
        raise CheckError(f"{path} lacks DIE_AREA, NOTCH_WIDTH or NOTCH_HEIGHT")


def read_lef(path, design):
    """Signal pins {name: (direction, [(layer, box)])}, supply pins, obstructions [(layer, box)] and SIZE"""
    pins = {}
    supplies = set()
    obstructions = []
    size = None
    macro = pin = section = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif keyword == "SIZE":
            size = float(words[1]), float(words[3])
        elif keyword == "PIN" and section is None:
            pin, section = words[1], "pin"
            pins[pin] = [None, []]
        elif section == "pin" and words[:2] == ["END", pin]:
            section = None
        elif section == "pin" and keyword == "DIRECTION":
            pins[pin][0] = words[1].lower()
        elif section == "pin" and keyword == "USE" and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif keyword == "OBS" and section is None:
            section = "obs"
        elif section == "obs" and keyword == "END":
            section = None
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section == "pin":
            pins[pin][1].append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "RECT" and section == "obs":
            obstructions.append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "POLYGON" and section == "obs":
            values = [float(value) for value in words[1:]]
            obstructions.append((layer, list(zip(values[0::2], values[1::2]))))
    if size is None:
        raise CheckError(f"{path} has no macro {design} with a SIZE")
    signals = {name: (direction, shapes) for name, (direction, shapes) in pins.items() if name not in supplies}
    return signals, supplies, obstructions, size


def read_liberty(path, design):
    """Ports {name: (direction, range or None)}, supply pins, library name and library comment of the model"""
    bus_types = {}
    library = {}
    ports = {}
    supplies = set()
    stack = []
    opener = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
    for line in text.splitlines():
        code = line.strip()
        match = opener.match(code)
        if match:
            stack.append([match.group(1), match.group(2), {}])
            continue
        if code.startswith("}"):
            if not stack:
                raise CheckError(f"{path} closes a group that is not open")
            group, name, attributes = stack.pop()
            parents = [entry[0] for entry in stack]
            if group == "library" and not parents:
                library = {"name": name, "comment": attributes.get("comment", "")}
            elif group == "type" and parents == ["library"]:
                bus_types[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            elif group == "cell" and name != design:
                raise CheckError(f"{path} models cell {name}, not {design}")
            elif group == "pg_pin" and parents == ["library", "cell"]:
                supplies.add(name)
            elif group in ("pin", "bus") and parents == ["library", "cell"]:
                if "direction" not in attributes:
                    raise CheckError(f"{path}: {group} {name} has no direction")
                bits = bus_types.get(attributes.get("bus_type")) if group == "bus" else None
                if group == "bus" and bits is None:
                    raise CheckError(f"{path}: bus {name} has no known bus_type")
                ports[name] = (attributes["direction"], bits)
            continue
        match = attribute.match(code)
        if match and stack:
            stack[-1][2][match.group(1)] = match.group(2).strip()
    if stack:
        raise CheckError(f"{path} ends inside group {stack[-1][0]}")
    if not library:
        raise CheckError(f"{path} has no library group")
    return ports, supplies, library["name"], library["comment"]


def read_netlist(path, design):
    """Ports {name: (direction, range or None)} of the top module"""
    ports = {}
    inside = False
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    for line in open(path):
        if re.match(rf"\s*module\s+{re.escape(design)}\b", line):
            inside = True
        elif inside and re.match(r"\s*endmodule", line):
            break
        elif inside:
            match = declaration.match(line)
            if match:
                bits = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                for name in match.group(4).split(","):
                    ports[name.strip()] = (match.group(1), bits)
    if not ports:
        raise CheckError(f"{path} has no module {design} with ports")
    return ports


def read_pin_order(path):
    """Pins [(edge, order, name, direction, offset)]"""
    pins = []
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[0] not in EDGES:
            raise CheckError(f"{path}:{number}: expected edge, order, name, direction and offset")
        pins.append((words[0], int(words[1]), words[2], words[3], float(words[4])))
    return pins


def group_bits(bits):
    """Ports {name: (direction, range or None)} from bit names with their directions"""
    grouped = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append((index, direction))
    ports = {}
    for base, entries in grouped.items():
        directions = sorted({direction for _, direction in entries})
        direction = directions[0] if len(directions) == 1 else "/".join(directions)
        indices = sorted(index for index, _ in entries if index is not None)
        if not indices:
            ports[base] = (direction, None)
        elif len(indices) != len(entries) or indices != list(range(indices[0], indices[-1] + 1)):
            ports[base] = (direction, "gaps")
        else:
            ports[base] = (direction, (indices[-1], indices[0]))
    return ports


def describe(port):
    direction, bits = port
    if bits is None:
        return direction
    if bits == "gaps":
        return f"{direction} with missing bits"
    return f"{direction} [{bits[0]}:{bits[1]}]"


def width(bits):
    return None if bits is None or bits == "gaps" else abs(bits[0] - bits[1]) + 1


def compare_ports(reference, view, label):
    """Failures of one view against the netlist's ports"""
    failures = []
    for name in sorted(set(reference) | set(view)):
        if name not in view:
            failures.append(f"{label} lacks port {name}")
        elif name not in reference:
            failures.append(f"{label} has port {name}, which the netlist lacks")
        elif view[name][0] != reference[name][0] or width(view[name][1]) != width(reference[name][1]) \
                or (view[name][1] is None) != (reference[name][1] is None):
            failures.append(f"{label} port {name} is {describe(view[name])}, the netlist's {describe(reference[name])}")
    return failures


def on_edge(edge, box, outline):
    """Whether a pin's bounding box touches the stated edge from inside the L"""
    x1, y1, x2, y2 = box
    width_, height, notch_width, notch_height = outline
    inside = x1 > -TOLERANCE and y1 > -TOLERANCE and x2 < width_ + TOLERANCE and y2 < height + TOLERANCE
    in_notch = x1 < notch_width - TOLERANCE and y1 < notch_height - TOLERANCE
    if not inside or in_notch:
        return False
    if edge == "west":
        return abs(x1) < TOLERANCE and y1 > notch_height - TOLERANCE
    if edge == "east":
        return abs(x2 - width_) < TOLERANCE
    if edge == "north":
        return abs(y2 - height) < TOLERANCE
    if edge == "south":
        return abs(y1) < TOLERANCE and x1 > notch_width - TOLERANCE
    if edge == "notch_north":
        return abs(y1 - notch_height) < TOLERANCE and x2 < notch_width + TOLERANCE
    return abs(x1 - notch_width) < TOLERANCE and y2 < notch_height + TOLERANCE


def check_edges(lef_pins, order, outline):
    failures = []
    by_edge = {}
    for edge, position, name, direction, offset in order:
        by_edge.setdefault(edge, []).append((position, offset, name))
        if name not in lef_pins:
            continue
        shapes = lef_pins[name][1]
        if not shapes:
            failures.append(f"LEF pin {name} has no shape")
            continue
        box = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
               max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
        if not on_edge(edge, box, outline):
            failures.append(f"LEF pin {name} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) "
                            f"does not lie on the {edge} edge that the pin order file states")
            continue
        centre = (box[1] + box[3]) / 2 if edge in ("west", "east", "notch_east") else (box[0] + box[2]) / 2
        if abs(centre - offset) > 0.001:
            failures.append(f"pin {name} is listed at {offset:.3f} um, its LEF shape is centred at {centre:.3f} um")

    # Orders count up along each edge with the offsets
    for edge, entries in by_edge.items():
        entries.sort()
        if [position for position, _, _ in entries] != list(range(1, len(entries) + 1)):
            failures.append(f"the {edge} edge's orders do not count from 1 without gaps")
        offsets = [offset for _, offset, _ in entries]
        if offsets != sorted(offsets):
            failures.append(f"the {edge} edge's orders do not follow the offsets")
    return failures, {edge: len(entries) for edge, entries in by_edge.items()}


def check_obstructions(obstructions, outline):
    """Failures of the outline polygon and of obstructions in the notch"""
    failures = []
    width_, height, notch_width, notch_height = outline
    expected = {(notch_width, 0), (width_, 0), (width_, height), (0, height), (0, notch_height), (notch_width, notch_height)}
    polygons = [shape for layer, shape in obstructions if layer == "OVERLAP" and isinstance(shape, list)]
    if len(polygons) != 1:
        failures.append(f"the LEF has {len(polygons)} polygons on OVERLAP, not one")
    elif {(round(x, 3), round(y, 3)) for x, y in polygons[0]} != {(round(x, 3), round(y, 3)) for x, y in expected} \
            or len(polygons[0]) != 6:
        failures.append(f"the OVERLAP polygon {polygons[0]} is not the L of the outline")
    for layer, shape in obstructions:
        if isinstance(shape, list) or layer == "OVERLAP":
            continue
        x1, y1, x2, y2 = shape
        if x1 < notch_width - TOLERANCE and y1 < notch_height - TOLERANCE:
            failures.append(f"obstruction on {layer} at ({x1}, {y1}) reaches into the notch")
    return failures


def probe_def(path, design, lef_size, outline, site, cell):
    """A layout with the block at the origin and one probe cell in the notch and one in the block"""
    row_height, site_width = 270, 54
    width_, height = (round(value * 1000) for value in lef_size)
    rows = height // row_height
    sites = width_ // site_width
    _, _, notch_width, notch_height = outline
    probes = {"u_notch_probe": (notch_width / 2, notch_height / 2), "u_block_probe": (width_ / 2000, height * 0.75 / 1000)}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN handoff_probe ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width_} {height} ) ;"]
    for row in range(rows):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW row_{row} {site} 0 {row * row_height} {orient} DO {sites} BY 1 STEP {site_width} 0 ;")
    lines.append(f"COMPONENTS {1 + len(probes)} ;")
    lines.append(f"- u_block {design} + FIXED ( 0 0 ) N ;")
    for name, (x, y) in probes.items():
        row = int(y * 1000) // row_height
        orient = "FS" if row % 2 else "N"
        lines.append(f"- {name} {cell} + PLACED ( {int(x * 1000) // site_width * site_width} {row * row_height} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def session_messages(lines, start, end, allowed):
    """Whether both markers came, the warning and error lines between them, and those before
    the start that no allowed pattern covers"""
    found = []
    state = "before"
    for line in lines:
        if line.startswith(f"{PREFIX}: {start}"):
            state = "inside"
        elif line.startswith(f"{PREFIX}: {end}") and state == "inside":
            state = "after"
        elif MESSAGE.search(line) and not line.startswith(f"{PREFIX}:"):
            if state == "inside" or (state == "before" and not any(pattern.search(line) for pattern in allowed)):
                found.append(line.strip())
    return state == "after", found


def main():
    parser = argparse.ArgumentParser(description="Consistency of the hand-off views")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--outline", required=True, help="outline settings with DIE_AREA and the notch")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--cell-lef", required=True, help="cell LEF that holds the probe cell")
    parser.add_argument("--probe-cell", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "LIBS"),
                        help="corner name and its cell and SRAM libraries")
    parser.add_argument("--mode", action="append", required=True, help="constraint mode")
    parser.add_argument("--openroad", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--sta", required=True, help="command that runs an OpenSTA script")
    parser.add_argument("--lef", help="abstract to check in place of the folder's")
    parser.add_argument("--pins", help="pin order file to check in place of the folder's")
    parser.add_argument("--model", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="Liberty model to check in place of the folder's")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="constraints to check in place of the folder's")
    parser.add_argument("--signoff-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="sign-off constraints of a mode, for the budget comparison")
    parser.add_argument("--budget-corner", action="append", default=[], help="corner of the budget comparison")
    parser.add_argument("--parts", default="ports edges lef sdc budgets",
                        help="parts to run, of ports, edges, lef, sdc and budgets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body():
        design = args.design
        parts = set(re.split(r"[\s,]+", args.parts.strip()))
        if not parts or parts - {"ports", "edges", "lef", "sdc", "budgets"}:
            raise CheckError(f"unknown parts in {args.parts}")
        os.makedirs(args.out, exist_ok=True)
        view = lambda suffix: os.path.join(args.views, design + suffix)  # noqa: E731
        lef_path = args.lef or view(".lef")
        pins_path = args.pins or view(".pins")
        netlist_path = view(".v")
        corners = [name for name, _ in args.corner]
        sdc_paths = {f"{mode}_{corner}": view(f"_{mode}_{corner}.sdc") for mode in args.mode for corner in corners}
        for entry in args.sdc:
            key, _, path = entry.partition("=")
            if key not in sdc_paths:
                raise CheckError(f"--sdc names {key}, which is no mode and corner of the run")
            sdc_paths[key] = path
        models = {(mode, corner): view(f"_{mode}_{corner}.lib") for mode in args.mode for corner in corners}
        for entry in args.model:
            key, _, path = entry.partition("=")
            mode, _, corner = key.rpartition("_")
            if (mode, corner) not in models:
                raise CheckError(f"--model names {key}, which is no mode and corner of the run")
            models[(mode, corner)] = path
        spefs = {corner: view(f"_{corner}.spef") for corner in corners}
        signoff_sdcs = dict(entry.partition("=")[::2] for entry in args.signoff_sdc)
        if "budgets" in parts and set(signoff_sdcs) != set(args.mode):
            raise CheckError("the budget comparison needs --signoff-sdc for every mode")
        require_files([lef_path, pins_path, netlist_path, args.outline, args.tech_lef, args.cell_lef]
                      + list(models.values()) + list(sdc_paths.values())
                      + (list(spefs.values()) + list(signoff_sdcs.values()) if "budgets" in parts else []))
        failures = []

        outline = read_outline(args.outline)
        lef_pins, lef_supplies, obstructions, lef_size = read_lef(lef_path, design)
        order = read_pin_order(pins_path)
        say(PREFIX, f"read {len(lef_pins)} signal pins from {lef_path} and {len(order)} from {pins_path}")

        # Ports of the LEF, the Liberty models, the netlist and the pin order file
        if "ports" in parts:
            netlist = read_netlist(netlist_path, design)
            views = {"LEF": group_bits({name: direction for name, (direction, _) in lef_pins.items()}),
                     "pin order file": group_bits({name: direction for _, _, name, direction, _ in order})}
            for (mode, corner), path in models.items():
                label = f"{mode} {corner} Liberty"
                ports, supplies, library, comment = read_liberty(path, design)
                views[label] = ports
                if supplies != lef_supplies:
                    failures.append(f"{label} supplies {sorted(supplies)} differ from the LEF's {sorted(lef_supplies)}")
                if library != f"{design}_{mode}_{corner}":
                    failures.append(f"{label} {path} is library {library}, not {design}_{mode}_{corner}")
                notes = [note for note in MODE_NOTES.values() if comment.startswith(note)]
                if notes != [MODE_NOTES.get(mode)]:
                    failures.append(f"{label} comment does not begin with \"{MODE_NOTES.get(mode)}\": "
                                    f"{comment[:60] or 'no comment'}")
            listed = [name for _, _, name, _, _ in order]
            if len(listed) != len(set(listed)):
                failures.append("the pin order file lists a pin twice")
            for label, ports in views.items():
                found = compare_ports(netlist, ports, label)
                failures += found
                say(PREFIX, f"ports of the {label}: {'match' if not found else f'{len(found)} differences'}")
            bits = sum(width(bits) or 1 for _, bits in netlist.values())
            say(PREFIX, f"the netlist has {len(netlist)} ports, {bits} bits")

        # Pins on their stated edges, and the outline in the abstract
        if "edges" in parts:
            found, counts = check_edges(lef_pins, order, outline)
            found += check_obstructions(obstructions, outline)
            failures += found
            say(PREFIX, "pins by edge: " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in EDGES)
                + (", all on their edges" if not found else f", {len(found)} failures"))

        # The abstract as OpenROAD reads and places it
        if "lef" in parts:
            tech_path = os.path.join(args.out, "tech_overlap.lef")
            with open(args.tech_lef) as source, open(tech_path, "w") as copy:
                text = source.read()
                if "END LIBRARY" not in text:
                    raise CheckError(f"{args.tech_lef} has no END LIBRARY")
                if not re.search(r"^\s*TYPE\s+OVERLAP\s*;", text, re.MULTILINE):
                    text = text.replace("END LIBRARY", "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nEND LIBRARY", 1)
                copy.write(text)
            probe_path = os.path.join(args.out, "probe.def")
            probe_def(probe_path, design, lef_size, outline, "asap7sc7p5t", args.probe_cell)
            status, lines = run(shlex.split(args.openroad) + [os.path.join(os.path.dirname(__file__), "handoff_lef.tcl")],
                                os.path.join(args.out, "lef.log"), TIMEOUT_S, PREFIX,
                                {"HANDOFF_TECH_LEF": tech_path, "HANDOFF_CELL_LEF": args.cell_lef,
                                 "HANDOFF_LEF": lef_path, "HANDOFF_DEF": probe_path, "DESIGN_NAME": design,
                                 "HANDOFF_NOTCH": f"{outline[2]} {outline[3]}"})
            complete, messages = session_messages(lines, "reading the abstract", "abstract read", [])
            if status != 0 or not complete or not any(line.startswith(f"{PREFIX}: rows left") for line in lines):
                failures.append(f"the OpenROAD session on the abstract ended early, with exit status {status}")
            failures += [f"reading the abstract: {line}" for line in messages]
            flagged = {match.group(1) for line in lines for match in [re.match(r"\s*(\w+) \(\S+\) overlaps u_block", line)]
                       if match}
            if "u_block_probe" not in flagged:
                failures.append("the placer let a cell overlap the block above the notch")
            if "u_notch_probe" in flagged:
                failures.append("the placer sees the notch as part of the block")
            rows = [line.split()[-1] for line in lines if line.startswith(f"{PREFIX}: rows left")]
            say(PREFIX, "the detailed placer " + ("refuses" if "u_notch_probe" in flagged else "accepts")
                + " a cell in the notch and " + ("refuses" if "u_block_probe" in flagged else "accepts")
                + f" one above it; cut_rows leaves {rows[0] if rows else 'no count of'} rows in the notch")
            areas = [float(match.group(1)) for line in lines
                     for match in [re.match(rf"{PREFIX}: overlap area ([\d.]+) um2 in 1 polygon", line)] if match]
            l_area = outline[0] * outline[1] - outline[2] * outline[3]
            if not areas:
                failures.append("OpenROAD kept no single outline polygon on OVERLAP")
            elif abs(areas[0] - l_area) > 0.01:
                failures.append(f"OpenROAD reads an outline of {areas[0]:.3f} um2 on OVERLAP, the L has {l_area:.3f} um2")

        # Each hand-off SDC in a fresh timing session with the netlist and the corner's libraries
        if "sdc" in parts:
            libraries = dict(args.corner)
            kit_files = re.compile("|".join(re.escape(path) for libs in libraries.values() for path in libs.split()))
            for key, path in sorted(sdc_paths.items()):
                text = open(path).read()
                leftovers = [word.strip() for word in SIGNOFF_WORDS if word in text]
                if leftovers:
                    failures.append(f"{os.path.basename(path)} still uses {', '.join(leftovers)}")
                corner = key.rsplit("_", 1)[1]
                status, lines = run(shlex.split(args.sta) + [os.path.join(os.path.dirname(__file__), "handoff_sdc.tcl")],
                                    os.path.join(args.out, f"sdc_{key}.log"), TIMEOUT_S, PREFIX,
                                    {"HANDOFF_LIBS": libraries[corner], "HANDOFF_NETLIST": netlist_path,
                                     "HANDOFF_SDC": path, "DESIGN_NAME": design})
                complete, messages = session_messages(lines, "libraries read", "constraints read", [kit_files])
                if status != 0 or not complete:
                    failures.append(f"{os.path.basename(path)}: the timing session ended with exit status {status}"
                                    + ("" if complete else " before the constraints were read"))
                failures += [f"{os.path.basename(path)}: {line}" for line in messages]
                skipped = sum(1 for line in lines if MESSAGE.search(line) and kit_files.search(line))
                say(PREFIX, f"{os.path.basename(path)} read with {len(messages)} warnings or errors"
                    + (f" ({skipped} warnings of the kit's own libraries are not counted)" if skipped else ""))

        # Port slacks of each hand-off SDC against those of the sign-off constraints
        if "budgets" in parts:
            libraries = dict(args.corner)
            budget_corners = args.budget_corner or corners
            if set(budget_corners) - set(corners):
                raise CheckError(f"budget corners {' '.join(budget_corners)} are not all corners of the run")
            for key, path in sorted(sdc_paths.items()):
                mode, corner = key.rsplit("_", 1)
                if corner not in budget_corners:
                    continue
                slacks = {}
                for label, constraints in (("signoff", signoff_sdcs[mode]), ("handoff", path)):
                    slack_path = os.path.join(args.out, f"slack_{label}_{key}.txt")
                    status, lines = run(shlex.split(args.sta) + [os.path.join(os.path.dirname(__file__), "handoff_slack.tcl")],
                                        os.path.join(args.out, f"slack_{label}_{key}.log"), TIMEOUT_S, PREFIX,
                                        {"HANDOFF_LIBS": libraries[corner], "HANDOFF_NETLIST": netlist_path,
                                         "HANDOFF_SPEF": spefs[corner], "HANDOFF_SDC": constraints,
                                         "HANDOFF_SLACKS": slack_path, "DESIGN_NAME": design})
                    if status != 0 or not any(line.startswith(f"{PREFIX}: ") and "port slacks written" in line
                                              for line in lines):
                        raise CheckError(f"the {label} timing session of {key} ended with exit status {status}")
                    slacks[label] = {tuple(line.split()[:2]): float(line.split()[2]) for line in open(slack_path)}
                signoff, handoff = slacks["signoff"], slacks["handoff"]
                unmatched = sorted(set(signoff) ^ set(handoff))
                for port, side in unmatched:
                    failures.append(f"{key}: {port} has {side} paths under {'the sign-off' if (port, side) in signoff else 'the hand-off'}"
                                    " constraints only")
                common = set(signoff) & set(handoff)
                worst = max((abs(handoff[entry] - signoff[entry]), entry) for entry in common) if common else (0.0, None)
                if worst[0] > SLACK_LIMIT_PS:
                    failures.append(f"{key}: {worst[1][0]} {worst[1][1]} slack {handoff[worst[1]]:.2f} ps against the sign-off "
                                    f"constraints' {signoff[worst[1]]:.2f} ps")
                say(PREFIX, f"{key}: {len(common)} port slacks within {worst[0]:.2f} ps of the sign-off constraints, "
                    f"{len(unmatched)} unmatched")

        for failure in failures:
            say(PREFIX, f"FAIL {failure}")
        if failures:
            raise CheckError(f"{len(failures)} failures in the views of {args.views}")
        say(PREFIX, f"PASS {', '.join(sorted(parts))}")

    main_guard(PREFIX, body)


if __name__ == "__main__":
    main()
