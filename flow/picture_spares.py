#!/usr/bin/env python3
"""Circles round the spare groups, as drawing commands for the layout picture"""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--resolution", type=float, required=True, help="microns a pixel of the picture")
parser.add_argument("--radius", type=float, default=6.0, help="circle radius in microns")
args = parser.parse_args()

# Read the die and the spare cells' places
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
groups = defaultdict(list)
for name, x, y in re.findall(r"^\s*- (spare_(?:\d+|pclk))_\S+ \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    groups[name].append((int(x), int(y)))
if not groups:
    sys.exit("picture-spares: no spare cells in " + args.def_file)

# One circle a group, at its mean place
radius = args.radius / args.resolution
for name, places in sorted(groups.items()):
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    column = (x - die[0]) / units / args.resolution
    row = (die[3] - y) / units / args.resolution
    print(f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}")
print(f"picture-spares: {len(groups)} groups", file=sys.stderr)
