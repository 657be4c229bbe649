#!/usr/bin/env python3
# Power feed points from the M6 straps

import argparse
import math
import re
from pathlib import Path

ORDINALS = {2: "second", 3: "third", 4: "fourth"}


def read_straps(def_path, layer):
    """Return, for each supply net, its straps on the layer as (y, x_low, x_high) in microns."""
    units = 1000
    straps = {}
    net = None
    in_special = False
    for line in Path(def_path).read_text().splitlines():
        line = line.strip()
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("SPECIALNETS"):
            in_special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        match = re.match(r"-\s+(\S+)", line)
        if match:
            net = match.group(1)
            continue
        match = re.search(rf"\b{layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (\S+) \)", line)
        if match and net:
            x1, y1, x2 = (int(match.group(i)) for i in (1, 2, 3))
            straps.setdefault(net, []).append((y1 / units, min(x1, x2) / units, max(x1, x2) / units))
    return straps


def pick_rows(straps, step):
    """Keep every step-th strap row of a net and the highest, within each run of rows of equal extent."""
    extents = {}
    for y, x_low, x_high in straps:
        extents.setdefault(y, set()).add((x_low, x_high))
    runs = []
    for y in sorted(extents):
        if runs and extents[runs[-1][-1]] == extents[y]:
            runs[-1].append(y)
        else:
            runs.append([y])
    kept = []
    for run in runs:
        kept.extend(run[::step])
        if kept[-1] != run[-1]:
            kept.append(run[-1])
    return kept


def stack_columns(all_straps, pitch):
    """Split the width at every strap end and spread columns evenly over each part, at most pitch apart
    and half of that from its ends, so that straps of different lengths share their columns."""
    edges = sorted({x for _, x_low, x_high in all_straps for x in (x_low, x_high)})
    columns = []
    for start, end in zip(edges, edges[1:]):
        count = max(1, math.ceil((end - start) / pitch - 1e-9))
        step = (end - start) / count
        columns.extend(start + step * (index + 0.5) for index in range(count))
    return columns


def stack_points(strap, columns, track):
    """Place the stacks of one strap on the common columns, each centred on the nearest landing track."""
    y, x_low, x_high = strap
    pitch, offset = track
    return [(offset + pitch * round((x - offset) / pitch), y) for x in columns if x_low < x < x_high]


def blocked_tracks(columns, track, landing, spacing, wire):
    """Count the landing layer's tracks on which a minimum wire would come closer than spacing to a landing."""
    pitch, offset = track
    reach = landing / 2 + spacing + wire / 2
    blocked = set()
    for x in columns:
        first = math.ceil((x - reach - offset) / pitch + 1e-9)
        last = math.floor((x + reach - offset) / pitch - 1e-9)
        blocked.update(range(first, last + 1))
    return len(blocked)


def main():
    parser = argparse.ArgumentParser(description="Write the chip's feed points on the block's M6 straps.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--strap-step", type=int, default=1,
                        help="feed every n-th strap of each net, from the lowest, and the highest, "
                             "within each run of straps of equal extent")
    parser.add_argument("--stack-pitch", type=float, default=25.0,
                        help="largest distance in um between via stacks along a strap")
    parser.add_argument("--landing-track", type=float, nargs=2, default=[0.064, 0.016], metavar=("PITCH", "OFFSET"),
                        help="M7 track pitch and offset in um, on which each stack is centred")
    parser.add_argument("--landing-width", type=float, default=0.288, help="M7 landing width of a stack in um")
    parser.add_argument("--landing-spacing", type=float, nargs=2, default=[0.072, 0.032], metavar=("SPACING", "WIRE"),
                        help="M7 spacing to a landing and the minimum M7 wire width in um")
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    for net in args.nets:
        if net not in straps:
            raise SystemExit(f"power sources: no {args.layer} straps of {net} in {args.def_file}")
    columns = stack_columns([strap for net in args.nets for strap in straps[net]], args.stack_pitch)

    if args.strap_step == 1:
        pattern = "every strap"
    else:
        ordinal = ORDINALS.get(args.strap_step, f"{args.strap_step}th")
        pattern = f"every {ordinal} strap of each run of equal extent and its highest"
    pattern += f", stacks at most {args.stack_pitch:g} um apart"
    lines = [
        f"# generated by flow/power_sources.py from {Path(args.def_file).name}: chip via stacks on the block's "
        f"{args.layer} straps, {pattern}",
        f"# options: --strap-step {args.strap_step} --stack-pitch {args.stack_pitch:g}",
        "[power]",
    ]
    used_columns = set()
    for net in args.nets:
        rows = pick_rows(straps[net], args.strap_step)
        points = []
        for y in rows:
            for strap in sorted(strap for strap in straps[net] if strap[0] == y):
                points.extend(stack_points(strap, columns, args.landing_track))
        used_columns.update(round(x, 3) for x, _ in points)
        print(f"power sources: {net} fed at {len(points)} points on {len(rows)} "
              f"of {len({y for y, _, _ in straps[net]})} strap rows")
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    tracks = blocked_tracks(sorted(used_columns), args.landing_track, args.landing_width, *args.landing_spacing)
    print(f"power sources: stacks stand in {len(used_columns)} columns and take {tracks} M7 tracks")
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
