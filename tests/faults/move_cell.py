#!/usr/bin/env python3
# Move one cell of a GDS

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Move the first standard cell of a GDS by one site in place")
parser.add_argument("--gds", required=True)
parser.add_argument("--dx-um", type=float, default=0.054)
args = parser.parse_args()

# Find the first placed standard cell of the top
layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
for instance in top.each_inst():
    name = instance.cell.name
    if name.endswith("_ASAP7_75t_R") and not name.startswith(("TAP", "FILLER", "DECAP")):
        break
else:
    print("move_cell: no standard cell found")
    sys.exit(1)

# Shift it and write the file back
instance.transform(kdb.DTrans(args.dx_um, 0.0))
layout.write(args.gds)
print(f"move_cell: moved one {name} by {args.dx_um} um in {args.gds}")
