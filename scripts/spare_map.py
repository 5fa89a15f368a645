# Spare pool picture: every spare cluster and lone flop of a placed database, marked on the floorplan
#
# Calling convention:
#   openroad -python -exit scripts/spare_map.py DB.odb OUT.png [--title TEXT]
# The data go to OUT.json beside the picture, which scripts/spare_render.py (klayout) then draws.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="spare_map.py")
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--title", default="")
parser.add_argument("--halo", type=float, default=20.0, help="macro halo in um where the database has none")
parser.add_argument("--keepout", type=float, default=200.0)
parser.add_argument("--register-clock", default="aclk")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
SPARE = re.compile(r"^spare_(\d+)_(nand2|nor2|inv|mux2|xor2|flop|tie)(?:_\d+)?$")


def box_um(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def clock_port(iterm, depth=64):
    """Port that drives a clock pin through buffers, inverters and clock gates, or None."""
    net = iterm.getNet()
    for _ in range(depth):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if source is None:
            return None
        inputs = [other for other in source.getInst().getITerms()
                  if other.isInputSignal() and other.getMTerm().getName() in ("A", "CLK", "GATE")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


die = box_um(block.getDieArea())
macros = []
clusters = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = box_um(inst.getBBox())
        halo = inst.getHalo()
        margins = [value / dbu for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] \
            if halo is not None else [args.halo] * 4
        macros.append({"box": box, "halo": [box[0] - margins[0], box[1] - margins[1],
                                            box[2] + margins[2], box[3] + margins[3]]})
        continue
    match = SPARE.match(inst.getName().replace("\\", ""))
    if match is None:
        continue
    entry = clusters.setdefault(match.group(1), {"cells": [], "clock": None})
    entry["cells"].append(box_um(inst.getBBox()))
    if match.group(2) == "flop":
        entry["flop"] = box_um(inst.getBBox())
        entry["register"] = clock_port(inst.findITerm("CLK")) == args.register_clock
    entry.setdefault("kinds", []).append(match.group(2))

# A cluster with a flop alone (and its tie cell) is a lone register-clock flop, and one without a flop
# a cluster of gates alone
lone = gates = 0
for entry in clusters.values():
    entry["lone"] = set(entry["kinds"]) <= {"flop", "tie"}
    entry["gates"] = "flop" not in entry["kinds"]
    lone += entry["lone"]
    gates += entry["gates"]
data = {"die": die, "keepout": [die[2] - args.keepout, die[3] - args.keepout, die[2], die[3]], "macros": macros,
        "clusters": list(clusters.values()),
        "title": args.title or f"{len(clusters) - lone - gates} spare clusters, {gates} of gates alone, "
                               f"{lone} lone flops"}
picture = Path(args.picture)
json_path = picture.with_suffix(".json")
json_path.write_text(json.dumps(data))
print(f"spare_map: {len(clusters) - lone - gates} clusters, {gates} of gates alone, {lone} lone flops -> {json_path}")
status = subprocess.call(["klayout", "-b", "-r", os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                             "spare_render.py"),
                          "-rd", f"data={json_path}", "-rd", f"picture={picture}"])
if status != 0 or not picture.exists():
    sys.exit(f"spare_map: klayout failed with status {status}")
