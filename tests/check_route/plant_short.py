# Deliberate test fault: a copy of a routed database with one via onto li1 appended to a net's wire
# at another net's pin, for tests/check_route/run.sh
#
#   openroad -no_init -python tests/check_route/plant_short.py ROUTED.odb BAD.odb BOXES.json
#
# BOXES.json gets one box of 6 um around the planted via, for flow/respin/check_route.py.

import json
import sys

import odb
from openroad import Design, Tech

source, bad, boxes = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
tech_db = design.getDb().getTech()
via = next((v for v in tech_db.getVias() if v.getName() == "L1M1_PR"), None)
if via is None:
    sys.exit("plant_short: the technology has no via L1M1_PR")

# The first signal net, in name order, with a routed wire and a pin of a standard cell, and the
# routed net of another such pin
nets = sorted((net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None),
              key=lambda net: net.getName())
victim = next(net for net in nets
              if any(not iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()))
pin = next(iterm for iterm in victim.getITerms() if not iterm.getInst().getMaster().isBlock())
aggressor = next(net for net in nets if net.getId() != victim.getId())
found, x, y = pin.getAvgXY()
if not found:
    sys.exit(f"plant_short: pin {pin.getName()} has no shape")
encoder = odb.dbWireEncoder()
encoder.append(aggressor.getWire())
encoder.newPath(tech_db.findLayer("li1"), "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(via)
encoder.addPoint(x + 300, y)
encoder.end()
design.writeDb(bad)
with open(boxes, "w") as handle:
    json.dump([[x - 3000, y - 3000, x + 3000, y + 3000]], handle)
print(f"plant_short: via {via.getName()} of {aggressor.getName()} on pin {pin.getName()} of {victim.getName()} "
      f"at ({x / 1000:.3f}, {y / 1000:.3f})", flush=True)
