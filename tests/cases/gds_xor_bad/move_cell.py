#!/usr/bin/env python3
# Move the first spare inverter of a layout 0.216 um to the east, a base-layer change

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
for instance in top.each_inst():
    if instance.cell.name.startswith("INVx1_ASAP7_75t_L"):
        instance.transform(db.Trans(db.Vector(int(round(0.216 / layout.dbu)), 0)))
        print(f"moved one {instance.cell.name}")
        break
else:
    sys.exit("no INVx1_ASAP7_75t_L instance found")
layout.write(sys.argv[2])
