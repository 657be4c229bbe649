#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import os
import re
import sys
from pathlib import Path

# Targets of the floorplan
ASPECT = (1.25, 1.35)
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40
SHARE_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.015
TOP_LAYER = "M6"
MAX_SLVT_SHARE = 0.32
MAX_M6_STRAP_PITCH = 25.0
EDGE_TOLERANCE = 0.1

# Pin groups by edge
WEST = ("halo_w_in", "halo_w_out", "scan_in")
EAST = ("halo_e_out", "halo_e_in", "scan_out")
NORTH = ("evt_", "cnt_", "psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "prdata", "pready",
         "pslverr", "clk", "pclk", "rst_n", "presetn", "scan_en")
MACRO_COUNTS = {"fakeram7_256x256": 8, "fakeram7_64x256": 2}
PAIRS = (("halo_e_out", "halo_w_in", 14), ("halo_w_out", "halo_e_in", 14), ("scan_out", "scan_in", 8))

failures = []
pending = set()


def report(name, passed, detail):
    # A miss that signoff/pending lists stays open and does not fail the check
    key = name.replace(" ", "-")
    if not passed and key in pending:
        print(f"check_floorplan: OPEN {name}: {detail} (listed as {key} in the pending list)")
        return
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        found = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def overlaps(box, x1, y1, x2, y2, margin=0.0):
    return box[0] < x2 - margin and x1 + margin < box[2] and box[1] < y2 - margin and y1 + margin < box[3]


def microns(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


# Sessions stay open until the end, because a block dies with its design
sessions = []


def read_layout(tech_lefs, def_file):
    from openroad import Design, Tech
    tech = Tech()
    for lef in tech_lefs:
        tech.readLef(str(lef))
    design = Design(tech)
    design.readDef(str(def_file))
    sessions.append((tech, design))
    block = design.getBlock()
    if block is None or not block.getInsts():
        print(f"check_floorplan: FAIL inputs: no instance read from {def_file}")
        sys.stdout.flush()
        os._exit(1)
    return block


def wire_segments(wire, dbu):
    import odb
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    kind = decoder.next()
    while kind != odb.dbWireDecoder.END_DECODE:
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            previous = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0] / dbu, point[1] / dbu
            layer = decoder.getLayer()
            start = previous or (x, y)
            segments.append((layer.getName() if layer else "", (min(start[0], x), min(start[1], y),
                                                                 max(start[0], x), max(start[1], y))))
            previous = (x, y)
        elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            if layer is not None and previous is not None:
                segments.append((layer.getName(), (previous[0], previous[1], previous[0], previous[1])))
        kind = decoder.next()
    return segments


def layer_level(name):
    found = re.match(r"^M(\d+)$", name)
    return int(found.group(1)) if found else 99


def check_settings(settings, config):
    # Outline shares and grid settings
    width = float(settings["DIE_AREA"].split()[2])
    height = float(settings["DIE_AREA"].split()[3])
    notch_width = float(settings["NOTCH_WIDTH"])
    notch_height = float(settings["NOTCH_HEIGHT"])
    aspect = width / height
    report("outline aspect", ASPECT[0] <= aspect <= ASPECT[1], f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1")
    width_share = notch_width / width
    height_share = notch_height / height
    report("notch shares",
           abs(width_share - NOTCH_WIDTH_SHARE) <= SHARE_TOLERANCE and
           abs(height_share - NOTCH_HEIGHT_SHARE) <= SHARE_TOLERANCE,
           f"{100 * width_share:.1f}% of the width, {100 * height_share:.1f}% of the height")
    layer = config.get("MAX_ROUTING_LAYER", "")
    report("routing layer setting", layer_level(layer) <= layer_level(TOP_LAYER), f"MAX_ROUTING_LAYER {layer or 'unset'}")
    pitch = float(config.get("M6_STRAP_PITCH", "inf"))
    report("M6 strap setting", pitch <= MAX_M6_STRAP_PITCH, f"M6_STRAP_PITCH {pitch} um")
    return width, height, notch_width, notch_height


def check_utilization(block, dbu, l_area):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = (cells + macros) / l_area
    return cells, macros, utilization


def check_notch(block, dbu, notch_width, notch_height, routed):
    # Rows and cells
    rows = [row.getName() for row in block.getRows()
            if overlaps(microns(row.getBBox(), dbu), 0, 0, notch_width, notch_height)]
    report("notch rows", not rows, f"{len(rows)} rows reach into the notch")
    cells = [inst.getName() for inst in block.getInsts()
             if overlaps(microns(inst.getBBox(), dbu), 0, 0, notch_width, notch_height)]
    report("notch cells", not cells, f"{len(cells)} cells reach into the notch" + (f", such as {cells[0]}" if cells else ""))

    # Supply and signal shapes, beyond the rails that lie on the notch edge
    supply = []
    signal = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    box = (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)
                    if overlaps(box, 0, 0, notch_width, notch_height, EDGE_TOLERANCE):
                        supply.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_segments(wire, dbu):
                if overlaps(box, 0, 0, notch_width, notch_height, EDGE_TOLERANCE):
                    signal.append(net.getName())
    report("notch supply", not supply, f"{len(supply)} supply shapes in the notch")
    report("notch signals", not signal, f"{len(signal)} signal shapes in the notch")

    # Blockages that keep the later stages out
    # A routed layout needs none, and the final DEF leaves them out: its notch is held to the
    # rows, cells and shapes above instead.
    if routed:
        print("check_floorplan: SKIP notch blockages: a routed layout needs none; its notch is checked for rows, cells and shapes")
        return
    placement = any(blockage.getBBox().xMin() <= 0 and blockage.getBBox().yMin() <= 0 and
                    blockage.getBBox().xMax() >= round(notch_width * dbu) and
                    blockage.getBBox().yMax() >= round(notch_height * dbu)
                    for blockage in block.getBlockages())
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().xMin() <= 0 and obstruction.getBBox().yMin() <= 0 and
               obstruction.getBBox().xMax() >= round((notch_width - EDGE_TOLERANCE) * dbu) and
               obstruction.getBBox().yMax() >= round((notch_height - EDGE_TOLERANCE) * dbu)}
    routing = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    open_layers = [name for name in routing if name not in blocked]
    report("notch blockages", placement and not open_layers,
           ("placement blocked" if placement else "no placement blockage") +
           (f", no routing obstruction on {' '.join(open_layers)}" if open_layers else ", every routing layer obstructed"))


def pin_boxes(block, dbu):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(box.getTechLayer().getName(), microns(box, dbu)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = boxes
    return pins


def check_pins(block, dbu, width, height, notch_width, notch_height):
    pins = pin_boxes(block, dbu)
    unplaced = [name for name, boxes in pins.items() if not boxes]
    report("pins placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)} ports have a pin")

    # Edges by group
    wrong = []
    for name, boxes in pins.items():
        if not boxes:
            continue
        layer, (x1, y1, x2, y2) = boxes[0]
        on_west = abs(x1) <= EDGE_TOLERANCE and notch_height <= y1 and y2 <= height
        on_east = abs(x2 - width) <= EDGE_TOLERANCE and notch_height <= y1 and y2 <= height
        on_north = abs(y2 - height) <= EDGE_TOLERANCE
        on_notch = (abs(x1 - notch_width) <= EDGE_TOLERANCE and y2 <= notch_height) or \
                   (abs(y1 - notch_height) <= EDGE_TOLERANCE and x2 <= notch_width)
        if name.startswith(WEST):
            placed = on_west
        elif name.startswith(EAST):
            placed = on_east
        elif name.startswith("pix_"):
            placed = on_notch
        elif name.startswith(NORTH):
            placed = on_north
        else:
            placed = False
        if not placed:
            wrong.append(name)
    report("pin sides", not wrong, f"{len(wrong)} pins off their edge" + (f", such as {wrong[0]}" if wrong else ""))

    # Abutted pins at the same offset
    apart = []
    for east_name, west_name, count in PAIRS:
        for bit in range(count):
            first = pins.get(f"{east_name}[{bit}]")
            second = pins.get(f"{west_name}[{bit}]")
            if not first or not second:
                apart.append(f"{east_name}[{bit}]")
                continue
            if abs((first[0][1][1] + first[0][1][3]) - (second[0][1][1] + second[0][1][3])) > 0.001 or \
               first[0][0] != second[0][0]:
                apart.append(f"{east_name}[{bit}]")
    report("pin offsets", not apart,
           f"{len(apart)} east pins off the offset of their west partner" + (f", such as {apart[0]}" if apart else ""))


def check_macros(block, dbu, width, height, notch_width, notch_height, masters):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_master = {name: [inst for inst in macros if inst.getMaster().getName() == name] for name in masters}
    counts = {name: len(insts) for name, insts in by_master.items()}
    report("macro count", counts == MACRO_COUNTS, ", ".join(f"{count} {name}" for name, count in counts.items()))
    turned = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MY")]
    report("macro orientation", not turned, f"{len(turned)} macros in another orientation than R0 or MY")
    misplaced = []
    boxes = []
    for inst in macros:
        box = microns(inst.getBBox(), dbu)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            misplaced.append(f"{inst.getName()} not fixed")
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            misplaced.append(f"{inst.getName()} outside the die")
        if overlaps(box, 0, 0, notch_width, notch_height):
            misplaced.append(f"{inst.getName()} in the notch")
        for other, other_box in boxes:
            if overlaps(box, *other_box):
                misplaced.append(f"{inst.getName()} over {other}")
        boxes.append((inst.getName(), box))
    report("macro placement", not misplaced, f"{len(misplaced)} faults" + (f", such as {misplaced[0]}" if misplaced else ""))


def check_scan(block):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    report("scan flops", not plain and scan > 0,
           f"{scan} scan flops, {len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))


def clock_root(net):
    # Follow a clock pin back through buffers, inverters and gates to its port
    for _ in range(32):
        if net is None:
            return ""
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return ""
        master = driver.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        if not re.match(r"^(BUF|INV|HB|CKINV|ICG)", master):
            return ""
        net = driver.findITerm(pin).getNet()
    return ""


def tied(net):
    # A net that only a tie cell drives
    if net is None:
        return False
    drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].startswith("TIE")


def check_spares(block, dbu, config, chains):
    # Expected contents of a clk group and of the pclk group
    cells = config.get("SPARE_GROUP_CELLS", "").split()
    expected = {}
    for name, count in zip(cells[0::2], cells[1::2]):
        expected[name] = int(count)
    flop_master = config.get("SPARE_FLOP", "")
    group_flops = int(config.get("SPARE_GROUP_FLOPS", "0"))
    pclk_flops = int(config.get("SPARE_PCLK_FLOPS", "0"))
    reach = float(config.get("SPARE_REACH", "0"))
    if not expected or not flop_master or not reach:
        report("spare settings", False, "SPARE_GROUP_CELLS, SPARE_FLOP or SPARE_REACH missing from the settings")
        return

    # Gather the groups
    groups = {}
    for inst in block.getInsts():
        found = re.match(r"^(spare_(?:[0-9]+|pclk))_", inst.getName())
        if found:
            groups.setdefault(found.group(1), []).append(inst)
    clk_groups = sorted(name for name in groups if name != "spare_pclk")

    # Count by type and clock
    wrong = []
    flops = {"clk": 0, "pclk": 0}
    for name, members in groups.items():
        counts = {}
        for inst in members:
            counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
        want = dict(expected) if name != "spare_pclk" else {}
        want[flop_master] = group_flops if name != "spare_pclk" else pclk_flops
        want["TIELOx1_ASAP7_75t_L"] = 1
        want["TIEHIx1_ASAP7_75t_L"] = 1
        if counts != want:
            wrong.append(name)
        for inst in members:
            if inst.getMaster().getName() == flop_master:
                root = clock_root(inst.findITerm("CLK").getNet())
                domain = "pclk" if name == "spare_pclk" else "clk"
                if root != domain:
                    wrong.append(f"{inst.getName()} clocked from '{root}'")
                else:
                    flops[domain] += 1
    report("spare groups", bool(clk_groups) and "spare_pclk" in groups and not wrong,
           f"{len(clk_groups)} clk groups and {1 if 'spare_pclk' in groups else 0} pclk group, "
           f"{flops['clk']} flops on clk and {flops['pclk']} on pclk" + (f", {len(wrong)} faults such as {wrong[0]}" if wrong else ""))

    # Every register within reach of a clk group
    centres = []
    for name in clk_groups:
        boxes = [inst.getBBox() for inst in groups[name]]
        centres.append((sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes) / dbu,
                        sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes) / dbu))
    farthest = 0.0
    far_name = ""
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.getName().startswith("ICG") or inst.getName().startswith("spare_"):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if distance > farthest:
            farthest = distance
            far_name = inst.getName()
    report("spare reach", farthest <= reach + 2.0,
           f"farthest register {farthest:.1f} um from a group ({far_name}), reach {reach:.0f} um and 2 um of legalization")

    # Inputs tied
    loose = []
    for members in groups.values():
        for inst in members:
            master = inst.getMaster().getName()
            if master.startswith("TIE"):
                continue
            pins = ["D"] if master == flop_master else \
                   [iterm.getMTerm().getName() for iterm in inst.getITerms()
                    if iterm.isInputSignal() and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
            if all(tied(inst.findITerm(pin).getNet()) for pin in pins):
                continue
            loose.append(f"{inst.getName()}")
    report("spare ties", not loose, f"{len(loose)} spares with an input that no tie cell holds" +
           (f", such as {loose[0]}" if loose else ""))

    # Flops on their chains: clk spares on chains 0 to 6, pclk spares on chain 7
    if chains is None:
        return
    placed_on = {}
    for line in Path(chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and not line.startswith("#"):
            placed_on[fields[2]] = int(fields[0])
    off = []
    for name, members in groups.items():
        for inst in members:
            if inst.getMaster().getName() != flop_master:
                continue
            chain = placed_on.get(inst.getName())
            if chain is None or (chain == 7) != (name == "spare_pclk") or inst.findITerm("SI").getNet() is None:
                off.append(f"{inst.getName()} on chain {chain}")
    report("spare chains", not off, f"{len(off)} spare flops off their domain's chains" + (f", such as {off[0]}" if off else ""))


def check_thresholds(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report("SLVT share", share <= MAX_SLVT_SHARE, f"{100 * share:.1f}% of {len(cells)} cells")


def check_layers(block, dbu):
    high = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if layer_level(box.getTechLayer().getName()) > layer_level(TOP_LAYER):
                    high.add(f"pin {bterm.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = [shape.getTechLayer()] if not shape.isVia() else []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    if via is not None:
                        layers = [via.getTopLayer()]
                for layer in layers:
                    if layer is not None and layer_level(layer.getName()) > layer_level(TOP_LAYER):
                        high.add(f"supply {net.getName()} on {layer.getName()}")
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_segments(wire, dbu):
                if layer_level(layer) > layer_level(TOP_LAYER):
                    high.add(f"signal {net.getName()} on {layer}")
    report("routing layers", not high, f"{len(high)} shapes above {TOP_LAYER}" + (f", such as {sorted(high)[0]}" if high else ""))


def check_straps(block, dbu, width, height):
    # M6 straps of each supply at most MAX_M6_STRAP_PITCH apart, across the whole height
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        centers = set()
        if net is not None:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getName() == "M6" and \
                       shape.getDX() > shape.getDY() and shape.getDX() / dbu > 0.5 * width:
                        centers.add(round((shape.yMin() + shape.yMax()) / 2 / dbu, 3))
        edges = sorted(centers)
        gaps = [b - a for a, b in zip([0.0] + edges, edges + [height])]
        widest = max(gaps) if edges else height
        report(f"M6 straps {net_name}", bool(edges) and widest <= MAX_M6_STRAP_PITCH,
               f"{len(edges)} straps, widest gap {widest:.2f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true", help="the layout is routed, so the notch needs no blockages")
    parser.add_argument("--pending", help="list of open items, one key at the start of each line")
    parser.add_argument("--chains", help="scan chain listing: chain, order and instance on each line")
    args = parser.parse_args()

    # Inputs
    platform = Path(args.platform)
    lefs = [platform / "lef/asap7_tech_1x_201209.lef", platform / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
            platform / "lef/asap7sc7p5t_28_SL_1x_220121a.lef"] + [platform / f"lef/{name}.lef" for name in args.macros]
    inputs = lefs + [Path(args.placed), Path(args.floorplan), Path(args.outline), Path(args.config)] + \
             ([Path(args.chains)] if args.chains else [])
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"check_floorplan: FAIL inputs: missing {', '.join(missing)}")
        return 1

    # Open items
    if args.pending:
        if not Path(args.pending).is_file():
            print(f"check_floorplan: FAIL inputs: missing {args.pending}")
            return 1
        for line in Path(args.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])

    # Settings
    print(f"check_floorplan: reading {args.outline} and {args.config}")
    settings = read_settings(args.outline)
    config = read_settings(args.config)
    for key in ("DIE_AREA", "NOTCH_WIDTH", "NOTCH_HEIGHT", "OUTLINE_UTILIZATION"):
        if key not in settings:
            print(f"check_floorplan: FAIL inputs: {key} missing from {args.outline}")
            return 1
    width, height, notch_width, notch_height = check_settings(settings, config)
    l_area = width * height - notch_width * notch_height
    target = float(settings["OUTLINE_UTILIZATION"])

    # Starting utilization on the floorplan
    print(f"check_floorplan: reading {args.floorplan}")
    floorplan = read_layout(lefs, args.floorplan)
    dbu = floorplan.getDbUnitsPerMicron()
    die = microns(floorplan.getDieArea(), dbu)
    report("die", abs(die[2] - width) < 0.001 and abs(die[3] - height) < 0.001,
           f"{die[2]:.3f} x {die[3]:.3f} um against the outline's {width:.3f} x {height:.3f}")
    cells, macros, utilization = check_utilization(floorplan, dbu, l_area)
    report("starting utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% of {l_area:.0f} um2 inside the L ({cells:.0f} um2 cells, {macros:.0f} um2 macros)")
    check_straps(floorplan, dbu, width, height)

    # Placed design
    print(f"check_floorplan: reading {args.placed}")
    placed = read_layout(lefs, args.placed)
    cells, macros, utilization = check_utilization(placed, dbu, l_area)
    print(f"check_floorplan: placed utilization {100 * utilization:.1f}% inside the L ({cells:.0f} um2 cells)")
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                     for inst in placed.getInsts() if inst.getName().startswith("spare_"))
    start_cells, start_macros, start_utilization = check_utilization(floorplan, dbu, l_area)
    print(f"check_floorplan: starting utilization {100 * start_utilization:.1f}% without the spares and "
          f"{100 * (start_utilization + spare_area / l_area):.1f}% with them ({spare_area:.1f} um2 of spares, "
          f"{100 * spare_area / start_cells:.2f}% of the starting cell area)")
    check_notch(placed, dbu, notch_width, notch_height, args.routed)
    check_pins(placed, dbu, width, height, notch_width, notch_height)
    check_macros(placed, dbu, width, height, notch_width, notch_height, args.macros)
    check_scan(placed)
    check_spares(placed, dbu, config, args.chains)
    check_thresholds(placed)
    check_layers(placed, dbu)

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
