# Detailed route of a spare-cell change, one round

import argparse
import bisect
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco import GRID, cell_li1, covered, li1_vias, plain, via_shapes, wire_signature  # noqa: E402

# Calling convention (from Eco.route, once a round):
#   openroad -no_init -python flow/respin/route.py WORK.odb START.odb STATE.json --label eco1 --reports DIR
# WORK.odb is routed in place. STATE.json carries the touched nets, the fixes that the last round asked
# for, the results, and whether another round is needed. OpenROAD's Python ends every sys.exit with
# code 1, so the state file, not the exit code, says so.
parser = argparse.ArgumentParser(prog="route.py")
parser.add_argument("database")
parser.add_argument("start", help="database that the change started from")
parser.add_argument("state")
parser.add_argument("--label", required=True)
parser.add_argument("--reports", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

with open(args.state) as handle:
    state = json.load(handle)
state["rounds"] = state.get("rounds", 0) + 1
label = f"{args.label}: round {state['rounds']}"

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
tech_db = design.getDb().getTech()
start_tech = Tech()
start_design = Design(start_tech)
start_design.readDb(args.start)
start = start_design.getBlock()


def tcl(command):
    design.evalTclString(command)


def marker_centres(text):
    """Centres in database units of the markers of a design-rule report."""
    centres = []
    for box in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in box)
        centres.append(((x0 + x1) // 2, (y0 + y1) // 2))
    return centres


def count(command):
    text = design.evalTclString(command)
    if not re.fullmatch(r"\d+", text or ""):
        sys.exit(f"{label}: {command} gave '{text}'")
    return int(text)


tcl(f"set_thread_count {args.threads}")
tcl("set_routing_layers -signal met1-met4 -clock met3-met4")

# Block each new li1 access that the last round found outside its pin with a small met1 blockage,
# so that the router takes another access point of the pin
met1 = tech_db.findLayer("met1")
blockages = [odb.dbObstruction_create(block, met1, x - 10, y - 10, x + 10, y + 10) for x, y in state.get("blocked", [])]
for name in state.get("reroute", []):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    print(f"{label}: {plain(name)} routed again", flush=True)

# Route each net that broke an antenna rule again along a comb of guides. Each pin climbs from li1 to
# met4 in its own gcell, met4 runs along the pin's column to a bus row at least one row clear of every
# pin's, and a met3 bus along that row joins the columns. No diode may be added, and this way a gate sees only its own
# gcell's metal up to met3: the met3 bus touches no pin below met4, and at met4 every gate is joined
# to the driver's diffusion. (A first comb with met3 runs along the pins' rows broke the met3 rule on
# a gate far from the trunk.) The global router is not used here: in a fresh session its incremental
# mode leaves such a net's guides as they were.
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()


def gcell(x, y):
    return bisect.bisect_right(grid_x, x) - 1, bisect.bisect_right(grid_y, y) - 1


def gcell_box(column0, line0, column1, line1):
    x1 = grid_x[column1 + 1] if column1 + 1 < len(grid_x) else die.xMax()
    y1 = grid_y[line1 + 1] if line1 + 1 < len(grid_y) else die.yMax()
    return odb.Rect(grid_x[column0], grid_y[line0], x1, y1)


def comb_guides(net):
    layers = {name: tech_db.findLayer(name) for name in ("li1", "met1", "met2", "met3", "met4")}
    cells = sorted({gcell(*iterm.getAvgXY()[1:]) for iterm in net.getITerms()})
    columns = [column for column, _ in cells]
    lines = sorted(line for _, line in cells)
    taken = set(lines)
    middle = lines[len(lines) // 2]
    # A guide that touches another on its layer joins it, so the bus keeps a gcell row clear of every pin's
    bus = min((line for line in range(max(0, lines[0] - 3), min(len(grid_y), lines[-1] + 4))
               if all(abs(line - taken_line) >= 2 for taken_line in taken)),
              key=lambda line: (abs(line - middle), line))
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    for column, line in cells:
        for lower, upper in (("li1", "met1"), ("met1", "met2"), ("met2", "met3"), ("met3", "met4")):
            odb.dbGuide_create(net, layers[lower], layers[upper], gcell_box(column, line, column, line), False)
        odb.dbGuide_create(net, layers["met4"], layers["met4"],
                           gcell_box(column, min(line, bus), column, max(line, bus)), False)
        odb.dbGuide_create(net, layers["met3"], layers["met4"], gcell_box(column, bus, column, bus), False)
    odb.dbGuide_create(net, layers["met3"], layers["met3"], gcell_box(min(columns), bus, max(columns), bus), False)
    step = (grid_x[1] - grid_x[0]) / block.getDbUnitsPerMicron()
    return len(cells), (max(columns) - min(columns)) * step, bus - middle


for name in state.get("antenna", []):
    net = block.findNet(name)
    if net is None:
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    pins, length, offset = comb_guides(net)
    print(f"{label}: {plain(name)} routed again along a comb of guides, {pins} pin gcells, "
          f"met3 bus of {length:.1f} um {offset:+d} gcells from the middle pin row", flush=True)

# Route
os.makedirs(args.reports, exist_ok=True)
tcl(f"detailed_route -verbose 1 -output_drc {args.reports}/{args.label}_route_drc.rpt -droute_end_iter 20")
violations = count("drt::detailed_route_num_drvs")
for blockage in blockages:
    odb.dbObstruction_destroy(blockage)

# A marker against one of the met1 blockages above is no fault of the layout, since the blockage exists
# only for this route: where the router could not keep a net off one, a design-rule check of the
# marker's surroundings without it decides instead.
route_report = f"{args.reports}/{args.label}_route_drc.rpt"
where = []
if violations:
    if not os.path.exists(route_report):
        sys.exit(f"{label}: the router wrote no report of its {violations} violations")
    with open(route_report) as handle:
        where = marker_centres(handle.read())
if violations and blockages:
    if not os.path.exists(route_report):
        sys.exit(f"{label}: the router wrote no report of its {violations} violations")
    with open(route_report) as handle:
        markers = re.split(r"(?=violation type:)", handle.read())
    markers = [marker for marker in markers if marker.strip()]
    if len(markers) != violations:
        sys.exit(f"{label}: {len(markers)} markers in {route_report} for {violations} violations")
    against = []
    for marker in markers:
        if re.search(r"srcs:.*\bobstruction\b", marker):
            box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", marker)
            if box is None:
                sys.exit(f"{label}: a marker in {route_report} has no box: {marker.strip()}")
            against.append([round(float(value) * 1000) for value in box.groups()])
    where = [centre for marker in markers if not re.search(r"srcs:.*\bobstruction\b", marker)
             for centre in marker_centres(marker)]
    if against:
        recheck = f"{args.reports}/{args.label}_blockage_drc.rpt"
        if os.path.exists(recheck):
            os.remove(recheck)
        tcl(f"drt::check_drc -box {{{min(b[0] for b in against) - 2000} {min(b[1] for b in against) - 2000} "
            f"{max(b[2] for b in against) + 2000} {max(b[3] for b in against) + 2000}}} -output_file {recheck}")
        if not os.path.exists(recheck):
            sys.exit(f"{label}: the design-rule check without the blockages wrote no report")
        with open(recheck) as handle:
            text = handle.read()
        found = len(re.findall(r"violation type", text))
        where += marker_centres(text)
        print(f"{label}: {len(against)} router markers against this round's met1 blockages; without them "
              f"{found} design-rule markers there", flush=True)
        violations += found - len(against)

# Check the antennas
antenna_report = f"{args.reports}/{args.label}_antennas.rpt"
tcl(f"check_antennas -report_file {antenna_report}")
antennas = count("ant::antenna_violation_count")
with open(antenna_report) as handle:
    antenna_names = list(dict.fromkeys(re.findall(r"^Net:\s+(\S+)", handle.read(), re.M)))


# Compare the vias onto li1 with the start. A via whose li1 square leaves the li1 of the cells and of
# the other vias there changes the li1 mask.
instances = {}
for inst in block.getInsts():
    box = inst.getBBox()
    for column in range(box.xMin() // GRID, box.xMax() // GRID + 1):
        for line in range(box.yMin() // GRID, box.yMax() // GRID + 1):
            instances.setdefault((column, line), []).append(inst)


def li1_covered(key, vias):
    name, x, y = key
    square = via_shapes(tech_db, name, x, y, "li1")
    if not square:
        return True
    x0, y0, x1, y1 = square[0]
    shapes = []
    seen = set()
    for column in range(x0 // GRID, x1 // GRID + 1):
        for line in range(y0 // GRID, y1 // GRID + 1):
            for inst in instances.get((column, line), []):
                box = inst.getBBox()
                if inst.getId() not in seen and box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    seen.add(inst.getId())
                    shapes += cell_li1(inst)
    for other in vias:
        if other != key and abs(other[1] - x) < 1000 and abs(other[2] - y) < 1000:
            shapes += via_shapes(tech_db, *other, "li1")
    return covered((x0, y0, x1, y1), shapes)


touched = set(state["touched"])
before = li1_vias(start)


def compare():
    after = li1_vias(block)
    added = [key for key in after if len(after[key]) > len(before.get(key, []))]
    removed = [key for key in before if len(before[key]) > len(after.get(key, []))]
    outside = [("added", key, after[key][0]) for key in sorted(added) if not li1_covered(key, before)]
    outside += [("removed", key, before[key][0]) for key in sorted(removed) if not li1_covered(key, after)]
    return after, added, removed, outside


after, added, removed, outside = compare()

# Put back each via onto li1 that the route removed from a net that is still on that pin: the old
# via, appended to the net's wire at its old place with a met1 stub of 0.3 um along the row (its
# met1 pad alone is under the minimum area), keeps its li1 square. The router drops such a via in a
# later round, so this runs after each round's route, and a design-rule check of the stub's
# surroundings decides whether it stays: a marker counts as a routing violation of the round.
li1 = tech_db.findLayer("li1")
put_back = []
for words, (via_name, x, y), name in outside:
    # The via goes onto the net that holds its pin now, which a change may have moved
    old_net = start.findNet(name)
    pins = [iterm for iterm in (old_net.getITerms() if old_net is not None else [])
            if iterm.getBBox().xMin() <= x <= iterm.getBBox().xMax() and iterm.getBBox().yMin() <= y <= iterm.getBBox().yMax()]
    via = tech_db.findVia(via_name)
    if words != "removed" or len(pins) != 1 or via is None:
        continue
    inst = block.findInst(pins[0].getInst().getName())
    net = inst.findITerm(pins[0].getMTerm().getName()).getNet() if inst is not None else None
    if net is None or net.getWire() is None:
        continue
    name = net.getName()
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(li1, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(via)
    encoder.addPoint(x + 300, y)
    encoder.end()
    put_back.append((via_name, x, y, name))
if put_back:
    check = f"{args.reports}/{args.label}_put_back_drc.rpt"
    if os.path.exists(check):
        os.remove(check)
    xs = [x for _, x, _, _ in put_back]
    ys = [y for _, _, y, _ in put_back]
    tcl(f"drt::check_drc -box {{{min(xs) - 3000} {min(ys) - 3000} {max(xs) + 3000} {max(ys) + 3000}}} "
        f"-output_file {check}")
    if not os.path.exists(check):
        sys.exit(f"{label}: the design-rule check of the vias put back wrote no report")
    with open(check) as handle:
        text = handle.read()
    markers = len(re.findall(r"violation type", text))
    where += marker_centres(text)
    for via_name, x, y, name in put_back:
        print(f"{label}: via {via_name} of {plain(name)} put back at ({x / 1000:.2f}, {y / 1000:.2f})", flush=True)
    print(f"{label}: {markers} design-rule markers within 3 um of the vias put back", flush=True)
    violations += markers
    after, added, removed, outside = compare()
print(f"{label}: {len(added)} vias onto li1 added and {len(removed)} removed, {len(outside)} change the li1 mask",
      flush=True)

# Nets outside the change that the router altered
start_nets = {net.getName(): wire_signature(net) for net in start.getNets() if net.getSigType() not in ("POWER", "GROUND")}
rerouted = sorted(net.getName() for net in block.getNets()
                  if net.getName() not in touched and net.getName() in start_nets
                  and wire_signature(net) != start_nets[net.getName()])

# Ask for another round where a fix is known, on the change's own nets alone: routing another net
# again, one that the router moved aside, rippled through 27 nets of the register file in a trial. A
# new via outside its pin is blocked. Where an old via that left its pin is gone, the new vias beside
# it on the same pin are blocked, so that the router may come back to the old access. Blocked
# accesses stay blocked. Any other change of the li1 mask has no fix here (Eco.route then gives up a
# spare for the next try).
fixes = [(x, y, net) for words, (_, x, y), net in outside if words == "added" and net in touched]
stuck = [net for words, _, net in outside if words == "added" and net not in touched]
for words, (_, x, y), old in outside:
    if words == "removed":
        near = [key for key in added if after[key][0] in touched and abs(key[1] - x) + abs(key[2] - y)
                < (2000 if old in after[key] else 1000)]
        fixes += [(key[1], key[2], after[key][0]) for key in near]
        stuck += [] if near else [old]
state["blocked"] = sorted({(x, y) for x, y in map(tuple, state.get("blocked", []))} | {(x, y) for x, y, _ in fixes})
state["reroute"] = sorted({net for _, _, net in fixes})
state["antenna"] = antenna_names
state["stuck"] = sorted(set(stuck))
state |= {"violations": violations, "markers": where, "antennas": antennas, "rerouted": rerouted, "li1_added": len(added),
          "li1_removed": len(removed), "li1_outside": [[words, via, x, y, net] for words, (via, x, y), net in outside]}
# Fixes on the change's own nets go on even where another net is stuck, since the stuck net may come
# back once the change's nets take another way
state["again"] = bool(state["reroute"] or state["antenna"])
design.writeDb(args.database)
with open(args.state, "w") as handle:
    json.dump(state, handle, indent=1)
print(f"{label}: {violations} routing and {antennas} antenna violations", flush=True)
