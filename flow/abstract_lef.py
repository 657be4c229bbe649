#!/usr/bin/env python3
"""L-shaped LEF abstract and pin order file"""

import argparse
import re
import sys

TOLERANCE = 0.0005


def fail(message):
    print(f"abstract: FAIL {message}")
    sys.exit(1)


def read_outline(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    try:
        die = [float(value) for value in values["DIE_AREA"]]
        notch = float(values["NOTCH_WIDTH"][0]), float(values["NOTCH_HEIGHT"][0])
    except (KeyError, ValueError, IndexError):
        fail(f"{path} lacks DIE_AREA, NOTCH_WIDTH or NOTCH_HEIGHT")
    return die[2] - die[0], die[3] - die[1], notch


def read_layer_types(path):
    """Type of every layer, in the technology's order from the bottom"""
    types = {}
    layer = None
    for line in open(path):
        start = re.match(r"LAYER\s+(\S+)", line)
        if start and layer is None:
            layer = start.group(1)
        elif layer and line.split()[:1] == ["TYPE"]:
            types[layer] = line.split()[1]
        elif layer and line.split()[:2] == ["END", layer]:
            layer = None
    return types


def cut_notch(box, notch_width, notch_height):
    """Parts of a rectangle outside the notch, which spans (0, 0) to the notch's corner"""
    x1, y1, x2, y2 = box
    if x1 >= notch_width - TOLERANCE or y1 >= notch_height - TOLERANCE:
        return [box]
    parts = []
    if x2 > notch_width + TOLERANCE:
        parts.append((notch_width, y1, x2, y2))
    if y2 > notch_height + TOLERANCE:
        parts.append((x1, notch_height, min(x2, notch_width), y2))
    return parts


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="abstract as the layout tool wrote it")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer types")
    parser.add_argument("--outline", required=True, help="outline settings with DIE_AREA and the notch")
    parser.add_argument("--source", required=True, help="layout that the abstract was written from")
    parser.add_argument("--lef", required=True, help="L-shaped abstract to write")
    parser.add_argument("--pin-order", required=True, help="pin order file to write")
    parser.add_argument("--top-layer", required=True, help="highest routing layer that the block may use")
    args = parser.parse_args()

    width, height, (notch_width, notch_height) = read_outline(args.outline)
    layer_types = read_layer_types(args.tech)
    routing = [name for name, kind in layer_types.items() if kind == "ROUTING"]
    if args.top_layer not in routing:
        fail(f"{args.top_layer} is no routing layer of {args.tech}")
    above = routing[routing.index(args.top_layer) + 1:]
    print(f"abstract: outline {number(width)} x {number(height)} um, notch {number(notch_width)} x {number(notch_height)} um")

    # Trace the L counterclockwise from the notch's lower right corner
    outline = [(notch_width, 0), (width, 0), (width, height), (0, height), (0, notch_height), (notch_width, notch_height)]

    # Rewrite the macro: pins as they are, obstructions cut to the L on routing and cut layers
    output = []
    pins = {}
    directions = {}
    power_pins = set()
    pin = None
    section = None
    layer = None
    size_seen = False
    obstructions = {}
    dropped_layers = set()
    cut_shapes = 0
    deepest = 0.0
    for line in open(args.raw):
        words = line.split()
        if not words or words[0].startswith("#"):
            if not words or section is None:
                output.append(line)
            continue
        keyword = words[0]
        if keyword == "POLYGON":
            fail(f"polygon in {pin or 'OBS'}: the abstract holds rectangles only")
        if keyword == "SIZE":
            size_seen = True
            if abs(float(words[1]) - width) > TOLERANCE or abs(float(words[3]) - height) > TOLERANCE:
                fail(f"SIZE {words[1]} BY {words[3]} differs from the outline")
        if keyword == "PIN" and section is None:
            pin = words[1]
            section = "pin"
            pins[pin] = []
        elif section == "pin" and words[:2] == ["END", pin]:
            section = None
        elif section == "pin" and keyword == "USE" and words[1] in ("POWER", "GROUND"):
            power_pins.add(pin)
        elif section == "pin" and keyword == "DIRECTION":
            directions[pin] = words[1].lower()
        elif section == "pin" and keyword == "LAYER":
            layer = words[1]
        elif section == "pin" and keyword == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if box[0] < notch_width - TOLERANCE and box[1] < notch_height - TOLERANCE:
                fail(f"pin {pin} has a shape inside the notch on {layer}")
            pins[pin].append((layer, box))
        elif keyword == "OBS" and section is None:
            section = "obs"
            layer = None
            continue
        elif section == "obs" and keyword == "END":
            section = None
            output.append("  OBS\n")
            output.append("    LAYER OVERLAP ;\n")
            output.append("      POLYGON " + " ".join(number(value) for point in outline for value in point) + " ;\n")
            for name, boxes in obstructions.items():
                output.append(f"    LAYER {name} ;\n")
                output.extend("      RECT " + " ".join(number(value) for value in box) + " ;\n" for box in boxes)
        elif section == "obs" and keyword == "LAYER":
            layer = words[1]
            if layer not in layer_types:
                fail(f"obstruction on {layer}, which the technology LEF does not define")
            continue
        elif section == "obs" and keyword == "RECT":
            if layer_types[layer] not in ("ROUTING", "CUT"):
                dropped_layers.add(layer)
                continue
            box = tuple(float(value) for value in words[1:5])
            parts = cut_notch(box, notch_width, notch_height)
            if parts != [box]:
                cut_shapes += 1
                deepest = max(deepest, min(notch_height - box[1], notch_width - box[0]))
            if parts:
                obstructions.setdefault(layer, []).extend(parts)
            continue
        elif section == "obs":
            fail(f"unexpected line in OBS: {line.strip()}")
        output.append(line)

    if not size_seen:
        fail("the abstract has no SIZE")
    if not any(line.strip() == "LAYER OVERLAP ;" for line in output):
        fail("the abstract has no OBS section to hold the outline")
    shapes_above = sorted({layer for shapes in pins.values() for layer, _ in shapes if layer in above} |
                          {layer for layer in obstructions if layer in above})
    if shapes_above:
        fail(f"shapes above {args.top_layer} on {', '.join(shapes_above)}")
    undirected = sorted(name for name in pins if name not in power_pins and directions.get(name) not in ("input", "output"))
    if undirected:
        fail(f"pins without an input or output direction: {', '.join(undirected)}")
    empty = sorted(name for name, shapes in pins.items() if not shapes)
    if empty:
        fail(f"pins without shapes: {', '.join(empty)}")
    signal_pins = {name: shapes for name, shapes in pins.items() if name not in power_pins}
    print(f"abstract: {len(signal_pins)} signal pins, {len(power_pins)} supply pins")
    print(f"abstract: cut {cut_shapes} obstructions at the notch edges, which reached up to {number(deepest)} um into it")
    print(f"abstract: outline polygon on OVERLAP, obstructions on {', '.join(obstructions)}, none above {args.top_layer}")
    if dropped_layers:
        print(f"abstract: dropped obstructions on {', '.join(sorted(dropped_layers))}, which hold no wires")

    # Sort the signal pins by edge and offset
    edges = {}
    for name, shapes in signal_pins.items():
        x1 = min(box[0] for _, box in shapes)
        y1 = min(box[1] for _, box in shapes)
        x2 = max(box[2] for _, box in shapes)
        y2 = max(box[3] for _, box in shapes)
        if abs(x1) < TOLERANCE:
            edge, offset = "west", (y1 + y2) / 2
        elif abs(x2 - width) < TOLERANCE:
            edge, offset = "east", (y1 + y2) / 2
        elif abs(y2 - height) < TOLERANCE:
            edge, offset = "north", (x1 + x2) / 2
        elif abs(y1) < TOLERANCE:
            edge, offset = "south", (x1 + x2) / 2
        elif abs(y1 - notch_height) < TOLERANCE and x2 <= notch_width + TOLERANCE:
            edge, offset = "notch_north", (x1 + x2) / 2
        elif abs(x1 - notch_width) < TOLERANCE and y2 <= notch_height + TOLERANCE:
            edge, offset = "notch_east", (y1 + y2) / 2
        else:
            fail(f"pin {name} lies on no edge of the outline")
        edges.setdefault(edge, []).append((offset, name))

    # Write the L-shaped abstract
    with open(args.lef, "w") as lef:
        lef.write(f"# Generated by flow/abstract_lef.py from the layout abstract of {args.source}\n")
        lef.write(f"# The outline is an L. SIZE gives the {number(width)} x {number(height)} um bounding box, and the\n")
        lef.write("# polygon on the OVERLAP layer gives the L itself, so that a placer can use the southwest notch\n")
        lef.write(f"# (x below {number(notch_width)} um, y below {number(notch_height)} um). The notch holds no pin and no routing\n")
        lef.write("# obstruction. Read a technology LEF that defines a layer OVERLAP of TYPE OVERLAP first,\n")
        lef.write("# because a reader drops the polygon otherwise and the notch is then blocked.\n")
        lef.writelines(line for line in output if not line.startswith("# generated-by"))
    print(f"abstract: L-shaped abstract in {args.lef}")

    # Write the pin order file
    with open(args.pin_order, "w") as order_file:
        order_file.write(f"# Generated by flow/abstract_lef.py from {args.lef}\n")
        order_file.write("# One pin a line: edge, order, pin name, direction, offset in um.\n")
        order_file.write("# The edges are west, east, north and south of the bounding box, and notch_north and notch_east,\n")
        order_file.write("# the upper and the east edge of the southwest notch.\n")
        order_file.write("# Order counts from 1 along each edge, from south to north on west and east edges and from\n")
        order_file.write("# west to east on the others.\n")
        order_file.write("# The offset is the pin centre measured from the lower left corner of the bounding box, y on\n")
        order_file.write("# west and east edges and x on the others.\n")
        for edge in ("west", "east", "north", "south", "notch_north", "notch_east"):
            for order, (offset, name) in enumerate(sorted(edges.get(edge, [])), start=1):
                order_file.write(f"{edge} {order} {name} {directions.get(name, 'unknown')} {offset:.3f}\n")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in edges.items())
    print(f"abstract: pin order in {args.pin_order} ({counts})")
    print("abstract: not checked: antenna data, which the abstract lacks, and the offsets of abutted pins, "
          "which the floorplan check covers")


if __name__ == "__main__":
    main()
