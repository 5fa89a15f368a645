# Design-rule check of a routed database in a session of its own
#
#   openroad -no_init -python flow/respin/check_route.py DB.odb REPORT.rpt BOXES.json [--start START.odb] [--threads 8]
#
# BOXES.json holds a list of [x0, y0, x1, y1] in database units. The detailed router builds its own copy
# of the design at its first command in a session and does not follow later edits of the database, so a
# check run after detailed_route in the same session judges the wiring as the router left it: a via
# appended to a net afterwards, or a blockage removed afterwards, is not seen. This script reads the
# database and runs the check before any other router command.
#
# With --start, the database that a change started from is checked over the same boxes in a second
# session, and a marker that it has too (same kind, nets and box) is left out: a change is judged by
# the markers it adds. The checker run bare reports markers that sign-off's routing check leaves out:
# on the whole base of the current flow, built from commit b38f72a, it gave 151, each an li1 spacing
# marker of a single net, where sign-off's routing check of that flow's base in the tenth release run
# found none. The report lists the markers kept; the last line of standard output is
# "check_route: N markers" (with ", M of the start database left out" where --start is given).

import argparse
import json
import os
import re
import subprocess
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="check_route.py")
parser.add_argument("database")
parser.add_argument("report")
parser.add_argument("boxes")
parser.add_argument("--start", help="database that the change started from")
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

with open(args.boxes) as handle:
    boxes = json.load(handle)
if not boxes:
    sys.exit("check_route: no box to check")


def check(database, name):
    """Markers of a database over the boxes, in this session, as the router's text blocks."""
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    design.evalTclString(f"set_thread_count {args.threads}")
    texts = []
    part = f"{args.report}.{name}.part"
    for x0, y0, x1, y1 in boxes:
        if os.path.exists(part):
            os.remove(part)
        design.evalTclString(f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {part}")
        if not os.path.exists(part):
            sys.exit(f"check_route: the check of box ({x0} {y0} {x1} {y1}) in {database} wrote no report")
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
                sys.exit(f"check_route: a marker in the check of {database} has no box: {marker}")
            if marker not in markers:
                markers.append(marker)
    return markers


if args.start:
    # The router keeps one design a session, so the start database is checked by this script again
    finished = subprocess.run(["openroad", "-no_init", "-python", os.path.abspath(__file__), args.start,
                               f"{args.report}.start", args.boxes, "--threads", str(args.threads)],
                              capture_output=True, text=True)
    lines = finished.stdout.strip().splitlines()
    said = re.fullmatch(r"check_route: (\d+) markers", lines[-1]) if lines else None
    if finished.returncode != 0 or said is None or not os.path.exists(f"{args.report}.start"):
        sys.exit(f"check_route: the check of {args.start} failed (exit code {finished.returncode}): "
                 f"{finished.stdout[-2000:]}{finished.stderr[-2000:]}")
    with open(f"{args.report}.start") as handle:
        known = [marker.strip() for marker in re.split(r"(?=violation type:)", handle.read()) if marker.strip()]
    if len(known) != int(said.group(1)):
        sys.exit(f"check_route: {len(known)} markers in {args.report}.start, the check said {said.group(1)}")
else:
    known = []
found = check(args.database, "db")
markers = [marker for marker in found if marker not in known]

with open(args.report, "w") as handle:
    handle.write("".join(marker + "\n" for marker in markers))
left_out = f", {len(found) - len(markers)} of the start database left out" if args.start else ""
print(f"check_route: {len(markers)} markers{left_out}", flush=True)
