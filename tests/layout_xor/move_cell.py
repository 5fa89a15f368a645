#!/usr/bin/env python3
# Copy of a GDS with one standard cell moved

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="ppmd")
parser.add_argument("--sites", type=int, default=3)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"move_cell: {args.source} has no cell {args.top}")

# Pick the logic cell nearest the middle of the die, so that the choice is the same on every run
middle = top.bbox().center()
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sky130_fd_sc_hd__") or any(word in name for word in ("tap", "fill", "decap")):
        continue
    offset = instance.bbox().center() - middle
    candidates.append((abs(offset.x) + abs(offset.y), instance.bbox().left, instance.bbox().bottom, instance))
if not candidates:
    sys.exit(f"move_cell: {args.top} has no standard cell")
_, _, _, instance = min(candidates, key=lambda item: item[:3])

# Move it east by whole sites of 0.46 um
step = int(round(0.46 / layout.dbu)) * args.sites
box = instance.bbox()
instance.transform(db.Trans(db.Vector(step, 0)))
print(f"move_cell: {instance.cell.name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um "
      f"moved east by {args.sites} sites ({step * layout.dbu:.2f} um)")

layout.write(args.target)
print(f"move_cell: wrote {args.target}")
