# Spare cell clusters

import argparse
import heapq
import math
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_stitch  # noqa: E402

# Calling convention:
#   openroad -python -exit flow/spares.py IN.odb OUT.odb [--share 0.034] [--goal 53] [options]
# IN.odb and OUT.odb default to $INPUT and $OUTPUT.
parser = argparse.ArgumentParser(prog="spares.py")
parser.add_argument("input", nargs="?", default=os.environ.get("INPUT"))
parser.add_argument("output", nargs="?", default=os.environ.get("OUTPUT"))
parser.add_argument("--share", type=float, default=0.034,
                    help="spare gates and flops as a share of the standard-cell area at this stage")
parser.add_argument("--goal", type=float, default=53.0,
                    help="largest distance in um from the logic area to a cluster centre")
parser.add_argument("--halo", type=float, default=20.0, help="macro halo in um where the database has none")
parser.add_argument("--keepout", type=float, default=200.0, help="side of the northeast keep-out in um")
parser.add_argument("--clock", default="clk")
parser.add_argument("--register-clock", default="aclk")
parser.add_argument("--register-clusters", type=int, default=2,
                    help="clusters added beside the register file with their flop on the register clock")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--resolution", type=float, default=2.0, help="raster step in um")
args = parser.parse_args()
if not args.input or not args.output:
    parser.error("input and output databases are required")

tech = Tech()
design = Design(tech)
design.readDb(args.input)
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

PREFIX = "sky130_fd_sc_hd__"
CLUSTER = [("nand2", "nand2_1"), ("nor2", "nor2_1"), ("inv", "inv_1"), ("mux2", "mux2_1"), ("xor2", "xor2_1"),
           ("flop", "sdfrtp_1")]
TIE_MASTER = "conb_1"
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
masters = {cell: db.findMaster(PREFIX + cell) for _, cell in CLUSTER + [("tie", TIE_MASTER)]}
for cell, master in masters.items():
    if master is None:
        sys.exit(f"spares: no master {PREFIX}{cell}")


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Remove spares of an earlier run
for inst in list(block.getInsts()):
    if inst.getName().startswith("spare_"):
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
for net in list(block.getNets()):
    if net.getName().startswith("spare_"):
        odb.dbNet_destroy(net)

# Measure the standard cells
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL.search(master.getName()):
        continue
    cell_area += area(master)
cluster_area = sum(area(masters[cell]) for _, cell in CLUSTER)
tie_area = area(masters[TIE_MASTER])
needed = math.ceil(args.share * cell_area / (cluster_area - args.share * (cluster_area + tie_area)))
print(f"spares: {cell_area:.0f} um2 of standard cells, {cluster_area:.1f} um2 a cluster, "
      f"{needed} clusters for {100 * args.share:.1f}%")

# Rasterize the logic area: rows less macros with halos, hard blockages and the keep-out
step = args.resolution
die = block.getDieArea()
columns = int(math.ceil((die.xMax() - die.xMin()) / dbu / step))
lines = int(math.ceil((die.yMax() - die.yMin()) / dbu / step))
logic = numpy.zeros((lines, columns), dtype=bool)


def mark(box, value, inside):
    """Set raster cells whose centre lies in the box (inside), or that touch it at all."""
    x0, y0, x1, y1 = ((coordinate - origin) / dbu / step
                      for coordinate, origin in zip(box, (die.xMin(), die.yMin()) * 2))
    if inside:
        c0, c1 = math.ceil(x0 - 0.5), math.floor(x1 - 0.5) + 1
        l0, l1 = math.ceil(y0 - 0.5), math.floor(y1 - 0.5) + 1
    else:
        c0, c1 = math.floor(x0), math.ceil(x1)
        l0, l1 = math.floor(y0), math.ceil(y1)
    logic[max(l0, 0):max(l1, 0), max(c0, 0):max(c1, 0)] = value


rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((box.yMin(), box.yMax(), box.xMin(), box.xMax(), row))
    mark((box.xMin(), box.yMin(), box.xMax(), box.yMax()), True, True)
halo = int(args.halo * dbu)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    box = inst.getBBox()
    own = inst.getHalo()
    if own is not None:
        margins = (own.xMin(), own.yMin(), own.xMax(), own.yMax())
    else:
        margins = (halo,) * 4
    mark((box.xMin() - margins[0], box.yMin() - margins[1], box.xMax() + margins[2], box.yMax() + margins[3]),
         False, False)
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = blockage.getBBox()
    mark((box.xMin(), box.yMin(), box.xMax(), box.yMax()), False, False)
keepout = int(args.keepout * dbu)
mark((die.xMax() - keepout, die.yMax() - keepout, die.xMax(), die.yMax()), False, False)
lines_index, columns_index = numpy.nonzero(logic)
if len(lines_index) == 0:
    sys.exit("spares: no logic area")
points = numpy.stack([die.xMin() / dbu + (columns_index + 0.5) * step,
                      die.yMin() / dbu + (lines_index + 0.5) * step], axis=1)
logic_area = len(points) * step * step
print(f"spares: logic area {logic_area / 1e6:.3f} mm2")


def nearest(targets, sample):
    """Distance from each sample point to the nearest target, in um."""
    best = numpy.full(len(sample), numpy.inf)
    for target in targets:
        best = numpy.minimum(best, (sample[:, 0] - target[0]) ** 2 + (sample[:, 1] - target[1]) ** 2)
    return numpy.sqrt(best)


def cover(radius):
    """Greedy cover of the logic area: cluster centres on a 10 um sample of it, each taken where it
    reaches the most points that no centre reaches yet, until every point is within the radius."""
    thin = max(1, int(round(4.0 / step)))
    targets = points[(lines_index % thin == 0) & (columns_index % thin == 0)]
    _, first = numpy.unique(numpy.floor(points / 10.0), axis=0, return_index=True)
    candidates = points[first]

    # Targets within reach of each candidate, by buckets of the radius
    size = radius
    buckets = {}
    for index, (x, y) in enumerate(targets):
        buckets.setdefault((int(x // size), int(y // size)), []).append(index)
    buckets = {key: numpy.array(value) for key, value in buckets.items()}
    reach = []
    for x, y in candidates:
        near = [buckets[(int(x // size) + dx, int(y // size) + dy)]
                for dx in (-1, 0, 1) for dy in (-1, 0, 1) if (int(x // size) + dx, int(y // size) + dy) in buckets]
        near = numpy.concatenate(near)
        inside = numpy.hypot(targets[near, 0] - x, targets[near, 1] - y) <= radius
        reach.append(near[inside])

    # Lazy greedy: a candidate's gain only falls as others are taken
    uncovered = numpy.ones(len(targets), dtype=bool)
    heap = [(-len(found), index) for index, found in enumerate(reach)]
    heapq.heapify(heap)
    chosen = []
    while uncovered.any() and heap:
        gain, index = heapq.heappop(heap)
        fresh = int(uncovered[reach[index]].sum())
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        chosen.append(candidates[index])
        uncovered[reach[index]] = False
    centres = numpy.array(chosen)
    return centres, nearest(centres, points).max()


# Cover the logic area within the goal, then with a shorter reach while the pool is short of its share
radius = args.goal
while True:
    centres, worst = cover(radius)
    if len(centres) >= needed or radius < 20.0:
        break
    radius *= 0.97
print(f"spares: {len(centres)} clusters cover the logic area within {radius:.1f} um, "
      f"worst {worst:.1f} um from the logic area to the nearest centre")


# Choose each flop's clock from the nearest functional flop
clock_nets = {}
for name in (args.clock, args.register_clock):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"spares: no net on port {name}")
    clock_nets[name] = scan_stitch.root_net(bterm)
scan_enable = block.findBTerm(args.scan_enable)
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit(f"spares: no net on port {args.scan_enable}")
flop_places = []
flop_clocks = []
flop_enables = []
for inst in block.getInsts():
    if not scan_stitch.is_flop(inst.getMaster()) or inst.getMaster().findMTerm("CLK") is None:
        continue
    root, _ = scan_stitch.clock_root(inst.findITerm("CLK"))
    if root in clock_nets:
        x, y = scan_stitch.centre(inst)
        flop_places.append((x / dbu, y / dbu))
        flop_clocks.append(root)
        sce = inst.findITerm("SCE")
        flop_enables.append(sce.getNet() if sce is not None and scan_stitch.reaches(sce, scan_enable) else None)
flop_places = numpy.array(flop_places)
flop_clocks = numpy.array(flop_clocks)
register = flop_places[flop_clocks == args.register_clock]
if len(register) == 0:
    sys.exit(f"spares: no flop on {args.register_clock}")
# Every lattice flop runs on the core clock, so that each spot has one within reach. A few clusters
# beside the register file get the register clock, for changes there.
order = ((register - register.mean(axis=0)) ** 2).sum(axis=1).argsort()
extra = []
for index in order:
    if len(extra) == args.register_clusters:
        break
    if all(numpy.hypot(*(register[index] - chosen)) >= 15.0 for chosen in extra):
        extra.append(register[index])
centres = numpy.vstack([centres, extra])
clocks = numpy.array([args.clock] * (len(centres) - len(extra)) + [args.register_clock] * len(extra))

# Take the scan enable from the nearest flop's branch of its buffer tree, if it has one
enables = []
enabled = numpy.array([net is not None for net in flop_enables])
for centre in centres:
    if enabled.any():
        distance = ((flop_places - centre) ** 2).sum(axis=1)
        distance[~enabled] = numpy.inf
        enables.append(flop_enables[int(distance.argmin())])
    else:
        enables.append(scan_stitch.root_net(scan_enable))

# Find the supplies and rows
supplies = scan_stitch.supply_nets(block)
site_width = block.getRows()[0].getSite().getWidth()
rows.sort(key=lambda row: row[0])


def rows_near(x, y, width, count):
    """Nearest rows that hold a strip of the given width, with the strip's centre in each."""
    choices = []
    for bottom, top, left, right, row in rows:
        if right - left < width:
            continue
        middle = min(max(x, left + width / 2), right - width / 2)
        choices.append((math.hypot(middle - x, (bottom + top) / 2 - y), bottom, middle, left, row))
    choices.sort(key=lambda choice: choice[0])
    return sorted(choices[:count], key=lambda choice: choice[1])


# Build and place the clusters
# The tie cell keeps a free site on either side, since conb_1 beside some cells breaks npc.2.
layout = [["flop"], ["tie", "nand2", "nor2", "inv", "mux2", "xor2"]]
kinds = dict(CLUSTER + [("tie", TIE_MASTER)])
spare_area = 0.0
register_count = 0
for index, (centre, clock, enable) in enumerate(zip(centres, clocks, enables)):
    prefix = f"spare_{index:03d}"
    low = odb.dbNet_create(block, f"{prefix}_low")
    high = odb.dbNet_create(block, f"{prefix}_high")
    q_net = odb.dbNet_create(block, f"{prefix}_q")
    instances = {}
    for role, cell in kinds.items():
        inst = odb.dbInst_create(block, masters[cell], f"{prefix}_{role}")
        instances[role] = inst
        scan_stitch.connect_supplies(inst, supplies)
        if role != "tie":
            spare_area += area(masters[cell])

    # Tie every input
    tie = instances["tie"]
    tie.findITerm("LO").connect(low)
    tie.findITerm("HI").connect(high)
    for role, inst in instances.items():
        if role in ("tie", "flop"):
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                iterm.connect(low)

    # Clock the flop and loop it until the chains are stitched
    flop = instances["flop"]
    flop.findITerm("D").connect(low)
    flop.findITerm("RESET_B").connect(high)
    flop.findITerm("CLK").connect(clock_nets[str(clock)])
    flop.findITerm("SCE").connect(enable)
    flop.findITerm("Q").connect(q_net)
    flop.findITerm("SCD").connect(q_net)

    # Keep the gates and their ties from optimization, but not the flop, which the tree must reach
    for role, inst in instances.items():
        if role != "flop":
            inst.setDoNotTouch(True)
    if str(clock) == args.register_clock:
        register_count += 1

    # Place the cells in two rows around the centre
    x, y = centre[0] * dbu, centre[1] * dbu
    widths = [sum(instances[role].getMaster().getWidth() for role in line) + 2 * site_width * ("tie" in line)
              for line in layout]
    places = rows_near(x, y, max(widths), len(layout))
    if len(places) < len(layout):
        sys.exit(f"spares: no rows near ({centre[0]:.1f}, {centre[1]:.1f})")
    for line, width, (_, row_bottom, middle, row_left, row) in zip(layout, widths, places):
        left = row_left + int(round((middle - width / 2 - row_left) / site_width)) * site_width
        for role in line:
            inst = instances[role]
            if role == "tie":
                left += site_width
            inst.setOrient(row.getOrient())
            inst.setLocation(int(left), int(row_bottom))
            inst.setPlacementStatus("PLACED")
            left += inst.getMaster().getWidth()

# Report the pool
total = cell_area + spare_area + len(centres) * tie_area
print(f"spares: {len(centres)} clusters, {register_count} with the flop on {args.register_clock}, "
      f"{spare_area:.0f} um2 = {100 * spare_area / total:.2f}% of {total:.0f} um2 of standard cells")
kinds_placed = {}
for role, cell in CLUSTER:
    for index in range(len(centres)):
        if role == "flop" and clocks[index] != args.clock:
            continue
        x, y = scan_stitch.centre(block.findInst(f"spare_{index:03d}_{role}"))
        kinds_placed.setdefault(role, []).append((x / dbu, y / dbu))
for kind, placed in kinds_placed.items():
    distance = nearest(numpy.array(placed), points).max()
    print(f"spares: {kind:5s} at most {distance:.1f} um from any point of the logic area (before legalization)")
design.writeDb(args.output)
