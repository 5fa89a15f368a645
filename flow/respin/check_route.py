# Design-rule check of a routed database in a session of its own
#
#   openroad -no_init -python flow/respin/check_route.py DB.odb REPORT.rpt BOXES.json [--threads 8]
#
# BOXES.json holds a list of [x0, y0, x1, y1] in database units. The detailed router builds its own copy
# of the design at its first command in a session and does not follow later edits of the database, so a
# check run after detailed_route in the same session judges the wiring as the router left it: a via
# appended to a net afterwards, or a blockage removed afterwards, is not seen. This script reads the
# database and runs the check before any other router command. The report is the router's marker list,
# one file for all boxes; the last line of standard output is "check_route: N markers".

import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="check_route.py")
parser.add_argument("database")
parser.add_argument("report")
parser.add_argument("boxes")
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

with open(args.boxes) as handle:
    boxes = json.load(handle)
if not boxes:
    sys.exit("check_route: no box to check")

tech = Tech()
design = Design(tech)
design.readDb(args.database)
design.evalTclString(f"set_thread_count {args.threads}")

texts = []
part = f"{args.report}.part"
for x0, y0, x1, y1 in boxes:
    if os.path.exists(part):
        os.remove(part)
    design.evalTclString(f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {part}")
    if not os.path.exists(part):
        sys.exit(f"check_route: the check of box ({x0} {y0} {x1} {y1}) wrote no report")
    with open(part) as handle:
        texts.append(handle.read())
    os.remove(part)

# A marker on the edge between two boxes is reported by both; keep one
markers = []
for text in texts:
    for marker in re.split(r"(?=violation type:)", text):
        marker = marker.strip()
        if not marker:
            continue
        if not re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", marker):
            sys.exit(f"check_route: a marker has no box: {marker}")
        if marker not in markers:
            markers.append(marker)
with open(args.report, "w") as handle:
    handle.write("".join(marker + "\n" for marker in markers))
print(f"check_route: {len(markers)} markers", flush=True)
