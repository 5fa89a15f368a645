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
#   openroad -python -exit flow/spares.py IN.odb OUT.odb [--share 0.03] [--growth 1.15] [--goal 55] [options]
# IN.odb and OUT.odb default to $INPUT and $OUTPUT.
parser = argparse.ArgumentParser(prog="spares.py")
parser.add_argument("input", nargs="?", default=os.environ.get("INPUT"))
parser.add_argument("output", nargs="?", default=os.environ.get("OUTPUT"))
parser.add_argument("--share", type=float, default=0.03,
                    help="spare gates and flops as a share of the standard-cell area of the final database")
parser.add_argument("--growth", type=float, default=1.15,
                    help="area of the other standard cells on the final database over their area at this stage "
                         "(clock tree, repair, hold buffers and diodes come later)")
parser.add_argument("--goal", type=float, default=55.0,
                    help="largest distance in um from the logic area to a cluster centre")
parser.add_argument("--register-goal", type=float, default=53.0,
                    help="largest distance in um from a register-clock flop to a register-clock spare flop")
parser.add_argument("--dense-prefix", default="u_regs. u_ctrl.",
                    help="name prefixes of the flops (register file and controller) whose logic gets denser spares")
parser.add_argument("--dense-goal", type=float, default=30.0,
                    help="largest distance in um from each of those flops to a cluster's centre")
parser.add_argument("--reach", type=float, default=60.0,
                    help="the requirement's largest distance in um from the logic area to a spare of each kind")
parser.add_argument("--margin", type=float, default=0.5, help="margin in um kept under the reach as placed")
parser.add_argument("--halo", type=float, default=20.0, help="macro halo in um where the database has none")
parser.add_argument("--keepout", type=float, default=200.0, help="side of the northeast keep-out in um")
parser.add_argument("--clock", default="clk")
parser.add_argument("--register-clock", default="aclk")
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
# A cluster's cells. The inverter and the MUX2 are at drive 2, which has the footprint of drive 1, and the
# NOR2 at drive 2, whose drive-1 output rises too slowly for a wire between clusters. The flop has no
# reset (a change that needs one takes it through a gate), which saves more area than the NOR2 adds.
# Lone register-clock flops keep a reset, for the register file's status bits.
CLUSTER = [("nand2", "nand2_1"), ("nor2", "nor2_2"), ("inv", "inv_2"), ("mux2", "mux2_2"), ("xor2", "xor2_1"),
           ("flop", "sdfxtp_1")]
LONE_FLOP = "sdfrtp_1"
TIE_MASTER = "conb_1"
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
masters = {cell: db.findMaster(PREFIX + cell) for _, cell in CLUSTER + [("tie", TIE_MASTER), ("lone", LONE_FLOP)]}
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
gates_area = sum(area(masters[cell]) for kind, cell in CLUSTER if kind != "flop")
tie_area = area(masters[TIE_MASTER])
flop_area = area(masters[LONE_FLOP])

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


# Points of the logic area by square buckets of 60 um, for the points within a radius of a spot
BUCKET = 60.0
bucket_keys = numpy.floor(points / BUCKET).astype(int)
buckets = {}
for index, key in enumerate(map(tuple, bucket_keys)):
    buckets.setdefault(key, []).append(index)
buckets = {key: numpy.array(value) for key, value in buckets.items()}


def around(x, y, radius):
    """Indices of the logic points within the radius of (x, y), radius at most BUCKET."""
    kx, ky = int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))
    near = [buckets[(kx + dx, ky + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1) if (kx + dx, ky + dy) in buckets]
    if not near:
        return numpy.zeros(0, dtype=int)
    near = numpy.concatenate(near)
    return near[numpy.hypot(points[near, 0] - x, points[near, 1] - y) <= radius]


def prune(centres, reach, counts):
    """Drop each centre whose points all have another centre within reach, smallest first."""
    keep = numpy.ones(len(centres), dtype=bool)
    for index in sorted(range(len(centres)), key=lambda index: len(reach[index])):
        if len(reach[index]) == 0 or counts[reach[index]].min() >= 2:
            keep[index] = False
            counts[reach[index]] -= 1
    return [centre for centre, kept in zip(centres, keep) if kept], [found for found, kept in zip(reach, keep) if kept]


def fill(centres, reach, counts, radius):
    """Add centres where points are still out of reach: for the first such point, the logic point
    within the radius of it (on a 4 um sample) that reaches the most points not yet reached."""
    thin = max(1, int(round(4.0 / step)))
    sample = (lines_index % thin == 0) & (columns_index % thin == 0)
    while True:
        missing = numpy.nonzero(counts == 0)[0]
        if len(missing) == 0:
            return centres, reach
        first = missing[0]
        options = around(points[first, 0], points[first, 1], radius)
        options = options[sample[options]] if sample[options].any() else options
        best = None
        for option in options:
            found = around(points[option, 0], points[option, 1], radius)
            gain = int((counts[found] == 0).sum())
            if best is None or gain > best[0]:
                best = (gain, option, found)
        _, option, found = best
        centres.append(points[option].copy())
        reach.append(found)
        counts[found] += 1


def cover(radius, steps=6):
    """Staggered (hexagonal) lattice of the radius over the logic area: points sqrt(3) R apart in a
    line and lines 1.5 R apart, each moved to the nearest point of the logic area, or left out where
    none lies within the radius. Over steps x steps offsets of the lattice, points that others already
    cover are dropped, points are added where a spot is still out of reach, and the offset with the
    fewest centres is kept."""
    pitch_x, pitch_y = math.sqrt(3) * radius, 1.5 * radius
    x0, y0 = points.min(axis=0) - radius
    x1, y1 = points.max(axis=0) + radius
    best = None
    for ix in range(steps):
        for iy in range(steps):
            centres = []
            line = 0
            y = y0 + iy * 2 * pitch_y / steps
            while y <= y1:
                x = x0 + ix * pitch_x / steps + (line % 2) * pitch_x / 2
                while x <= x1:
                    near = around(x, y, radius)
                    if len(near):
                        nearest_point = near[numpy.hypot(points[near, 0] - x, points[near, 1] - y).argmin()]
                        centres.append(points[nearest_point].copy())
                    x += pitch_x
                y += pitch_y
                line += 1
            reach = [around(cx, cy, radius) for cx, cy in centres]
            counts = numpy.zeros(len(points), dtype=int)
            for found in reach:
                counts[found] += 1
            centres, reach = prune(centres, reach, counts)
            centres, reach = fill(centres, reach, counts, radius)
            centres, reach = prune(centres, reach, counts)
            if best is None or len(centres) < len(best):
                best = centres
    centres = numpy.array(best)
    return centres, nearest(centres, points).max()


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
flop_insts = []
flop_clocks = []
flop_enables = []
for inst in block.getInsts():
    if not scan_stitch.is_flop(inst.getMaster()) or inst.getMaster().findMTerm("CLK") is None:
        continue
    root, _ = scan_stitch.clock_root(inst.findITerm("CLK"))
    if root in clock_nets:
        x, y = scan_stitch.centre(inst)
        flop_places.append((x / dbu, y / dbu))
        flop_insts.append(inst)
        flop_clocks.append(root)
        sce = inst.findITerm("SCE")
        flop_enables.append(sce.getNet() if sce is not None and scan_stitch.reaches(sce, scan_enable) else None)
flop_places = numpy.array(flop_places)
flop_clocks = numpy.array(flop_clocks)
register = flop_places[flop_clocks == args.register_clock]
if len(register) == 0:
    sys.exit(f"spares: no flop on {args.register_clock}")
# Every cluster's flop runs on the core clock, so that each spot has one within reach. Spare flops on
# the register clock stand alone (with a tie cell) beside the register file, taken greedily until each
# of its flops has one within the register goal, so that a change there finds a flop of its own clock
# beside its logic; the gates of the clusters around them serve it.
uncovered = numpy.ones(len(register), dtype=bool)
extra = []
while uncovered.any():
    reach = numpy.hypot(register[:, None, 0] - register[None, uncovered, 0],
                        register[:, None, 1] - register[None, uncovered, 1]) <= args.register_goal
    best = int(reach.sum(axis=1).argmax())
    extra.append(register[best])
    uncovered &= numpy.hypot(register[:, 0] - register[best, 0],
                             register[:, 1] - register[best, 1]) > args.register_goal

# Cover the logic area within the goal
centres, worst = cover(args.goal)
print(f"spares: {len(centres)} clusters cover the logic area within {args.goal:.1f} um, "
      f"worst {worst:.1f} um from the logic area to the nearest centre")

# The register file and the controller hold the logic that functional changes most often touch (both of
# the respin's changes do), and a change there takes several gates of one kind within a short span.
# Clusters of gates alone (no flop) are added there, taken greedily at those flops until each has a
# cluster centre within the dense goal.
prefixes = tuple(args.dense_prefix.split())
dense_places = numpy.array([place for place, inst in zip(flop_places, flop_insts) if inst.getName().startswith(prefixes)])
dense = []
if prefixes:
    if len(dense_places) == 0:
        sys.exit(f"spares: no flop named {' or '.join(prefixes)}*")
    uncovered = nearest(centres, dense_places) > args.dense_goal
    while uncovered.any():
        reach = numpy.hypot(dense_places[:, None, 0] - dense_places[None, uncovered, 0],
                            dense_places[:, None, 1] - dense_places[None, uncovered, 1]) <= args.dense_goal
        best = int(reach.sum(axis=1).argmax())
        dense.append(dense_places[best])
        uncovered &= numpy.hypot(dense_places[:, 0] - dense_places[best, 0],
                                 dense_places[:, 1] - dense_places[best, 1]) > args.dense_goal
print(f"spares: {len(dense)} clusters of gates alone put every one of {len(dense_places)} flops named "
      f"{' or '.join(prefixes)}* within {args.dense_goal:.0f} um of a cluster")

# The pool's size: the share of the final database's cell area, whose other cells are this stage's
# grown by the growth factor. With n clusters, e lone flops and g clusters of gates alone, share =
# pool / (other + pool + ties).
other = args.growth * cell_area
fixed_pool = len(extra) * flop_area + len(dense) * gates_area
fixed_ties = (len(extra) + len(dense)) * tie_area
needed = math.ceil((args.share * (other + fixed_pool + fixed_ties) - fixed_pool)
                   / (cluster_area - args.share * (cluster_area + tie_area)))
print(f"spares: {cell_area:.0f} um2 of standard cells, {other:.0f} um2 expected on the final database, "
      f"{cluster_area:.1f} um2 a cluster, {gates_area:.1f} um2 a cluster of gates alone, {len(extra)} lone "
      f"{args.register_clock} flops, {needed} clusters for {100 * args.share:.1f}%")

# While the pool is short of its share, add a cluster at the point of the logic area farthest from every
# centre, which shortens the worst reach.
if len(centres) < needed:
    distance = nearest(numpy.vstack([centres] + ([numpy.array(dense)] if dense else [])), points)
    added = []
    while len(centres) + len(added) < needed:
        far = int(distance.argmax())
        added.append(points[far].copy())
        distance = numpy.minimum(distance, numpy.hypot(points[:, 0] - points[far, 0], points[:, 1] - points[far, 1]))
    centres = numpy.vstack([centres, added])
    print(f"spares: {len(added)} clusters added at the farthest points for the share, "
          f"worst {distance.max():.1f} um from the logic area to the nearest centre")
clocks = numpy.array([args.clock] * len(centres) + [args.register_clock] * len(extra) + ["gates"] * len(dense))
centres = numpy.vstack([centres, extra] + ([numpy.array(dense)] if dense else []))

# Take the scan enable from the nearest flop's branch of its buffer tree, if it has one
enabled = numpy.array([net is not None for net in flop_enables])


def enable_near(centre):
    if not enabled.any():
        return scan_stitch.root_net(scan_enable)
    distance = ((flop_places - centre) ** 2).sum(axis=1)
    distance[~enabled] = numpy.inf
    return flop_enables[int(distance.argmin())]


# Find the supplies and rows
supplies = scan_stitch.supply_nets(block)
site_width = block.getRows()[0].getSite().getWidth()
rows.sort(key=lambda row: row[0])


# Row space that the spares must leave alone: fixed cells (taps among them), macros with their halos,
# hard blockages, the keep-out, and the cells that placement put beside the SRAM pins (read capture
# flops and input buffers), which must stay there. The spares go on free sites and are fixed there
# (FIRM), so that no later legalization moves them off the cover; the other cells move around them.
occupied = {}


def occupy(x0, y0, x1, y1):
    for bottom, top, left, right, _ in rows:
        if bottom < y1 and top > y0 and left < x1 and right > x0:
            occupied.setdefault(bottom, []).append((x0, x1))


FIXED = ("FIRM", "LOCKED", "COVER")
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        own = inst.getHalo()
        margins = (own.xMin(), own.yMin(), own.xMax(), own.yMax()) if own is not None else (halo,) * 4
        occupy(box.xMin() - margins[0], box.yMin() - margins[1], box.xMax() + margins[2], box.yMax() + margins[3])
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal():
                continue
            for load in net.getITerms():
                if load.getInst() != inst and load.getMTerm().getName() == "D":
                    near = load.getInst().getBBox()
                    occupy(near.xMin(), near.yMin(), near.xMax(), near.yMax())
    elif inst.getPlacementStatus() in FIXED or inst.getName().startswith("sram_input_buffer_"):
        occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
occupy(die.xMax() - keepout, die.yMax() - keepout, die.xMax(), die.yMax())


def free_place(entry, x, width):
    """Left edge of the free strip of the given width in a row, on the site grid, with its centre
    nearest to x; None where the row has no such strip."""
    bottom, _, left, right, _ = entry
    spans = sorted((max(x0, left), min(x1, right)) for x0, x1 in occupied.get(bottom, []) if x1 > left and x0 < right)
    gaps = []
    cursor = left
    for x0, x1 in spans:
        if x0 > cursor:
            gaps.append((cursor, x0))
        cursor = max(cursor, x1)
    if right > cursor:
        gaps.append((cursor, right))
    best = None
    for x0, x1 in gaps:
        low = left + math.ceil((x0 - left) / site_width) * site_width
        high = left + math.floor((x1 - width - left) / site_width) * site_width
        if high < low:
            continue
        wanted = left + round((x - width / 2 - left) / site_width) * site_width
        place = min(max(wanted, low), high)
        if best is None or abs(place + width / 2 - x) < abs(best + width / 2 - x):
            best = place
    return best


def place_line(x, y, width, count=24):
    """Row and left edge of the free strip nearest to (x, y), among the rows nearest to it."""
    choices = sorted(rows, key=lambda entry: math.hypot(max(entry[2] - x, 0, x - entry[3]),
                                                        (entry[0] + entry[1]) / 2 - y))[:count]
    best = None
    for entry in choices:
        place = free_place(entry, x, width)
        if place is None:
            continue
        distance = math.hypot(place + width / 2 - x, (entry[0] + entry[1]) / 2 - y)
        if best is None or distance < best[0]:
            best = (distance, entry, place)
    if best is None:
        sys.exit(f"spares: no free strip of {width / dbu:.2f} um near ({x / dbu:.1f}, {y / dbu:.1f})")
    _, entry, place = best
    occupied.setdefault(entry[0], []).append((place, place + width))
    return entry, place


# Repair may size a spare flop up, since its scan output drives the next flop of its chain. The flop's
# strip leaves room on its right for the widest drive, so that a sized-up flop, which keeps its left
# edge, overlaps no fixed cell.
def growth_room(flop_master):
    return max(master.getWidth() for master in (db.findMaster(flop_master.getName()[:-1] + drive) for drive in "1248")
               if master is not None) - flop_master.getWidth()

# Build and place the clusters
# Three lines on three rows, each narrower than the gap between two taps, so that each cell's centre
# lies within about 3.5 um of the cluster's centre: NAND2, inverter, NOR2 and the tie cell on the row
# above, the flop in the middle, MUX2 and XOR2 on the row below. Each line is centred on its spares, not
# on the tie cell or the room left for a larger flop. conb_1 beside some cells breaks npc.2, so the tie
# cell keeps a free site on either side. A lone register-clock flop has its flop and tie cell.
layout = [(1, ["nand2", "inv", "nor2", "tie"]), (0, ["flop"]), (-1, ["mux2", "xor2"])]
kinds = dict(CLUSTER + [("tie", TIE_MASTER)])
spare_area = 0.0
row_height = block.getRows()[0].getSite().getHeight()


def build(index, centre, clock):
    """Make, tie, clock and place the cluster spare_INDEX around a centre in um: a full cluster on a
    clock of the design, a lone flop with its reset and its tie cell on the register clock, or gates and
    their tie cell alone where the clock is "gates"."""
    global spare_area
    lone = clock == args.register_clock
    gates = clock == "gates"
    prefix = f"spare_{index:03d}"
    low = odb.dbNet_create(block, f"{prefix}_low")
    high = odb.dbNet_create(block, f"{prefix}_high")
    instances = {}
    for role, cell in kinds.items():
        if (lone and role not in ("tie", "flop")) or (gates and role == "flop"):
            continue
        if lone and role == "flop":
            cell = LONE_FLOP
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
    flop = instances.get("flop")
    if flop is not None:
        q_net = odb.dbNet_create(block, f"{prefix}_q")
        flop.findITerm("D").connect(low)
        if flop.findITerm("RESET_B") is not None:
            flop.findITerm("RESET_B").connect(high)
        flop.findITerm("CLK").connect(clock_nets[str(clock)])
        flop.findITerm("SCE").connect(enable_near(centre))
        flop.findITerm("Q").connect(q_net)
        flop.findITerm("SCD").connect(q_net)

    # Keep the gates and their ties from optimization, but not the flop, which the tree must reach
    for role, inst in instances.items():
        if role != "flop":
            inst.setDoNotTouch(True)
    # Place the lines on the free sites nearest their rows around the centre, and fix them there
    x, y = centre[0] * dbu, centre[1] * dbu
    lines = [(offset, [role for role in line if role in instances]) for offset, line in layout]
    if lone:
        lines = [(0, ["flop"]), (1, ["tie"])]
    for offset, line in lines:
        if not line:
            continue
        width = sum(instances[role].getMaster().getWidth() for role in line) + 2 * site_width * ("tie" in line)
        spares = sum(instances[role].getMaster().getWidth() for role in line if role != "tie")
        if "flop" in line:
            width += growth_room(instances["flop"].getMaster())
        # The spares come first in a line: move the line so that they, not the line, centre on x
        (_, _, _, _, row), left = place_line(x + (width - spares) / 2, y + offset * row_height, width)
        for role in line:
            inst = instances[role]
            if role == "tie":
                left += site_width
            inst.setOrient(row.getOrient())
            inst.setLocation(int(left), int(row.getBBox().yMin()))
            inst.setPlacementStatus("FIRM")
            left += inst.getMaster().getWidth() + site_width * (role == "tie")


for index, (centre, clock) in enumerate(zip(centres, clocks)):
    build(index, centre, str(clock))


def placed(role, clock=None):
    """Centres in um of the spares of one kind, those of one clock alone for flops."""
    found = []
    for index in range(len(centres)):
        inst = block.findInst(f"spare_{index:03d}_{role}")
        if inst is not None and (clock is None or clocks[index] == clock):
            x, y = scan_stitch.centre(inst)
            found.append((x / dbu, y / dbu))
    return numpy.array(found)


# Where a kind as placed misses the reach (a strip shifted to free sites, or a sample point of the
# cover that the cover's own sampling passed over), add a cluster at the farthest such point.
while True:
    worst = numpy.zeros(len(points))
    for role, _ in CLUSTER:
        worst = numpy.maximum(worst, nearest(placed(role, args.clock if role == "flop" else None), points))
    far = int(worst.argmax())
    if worst[far] <= args.reach - args.margin:
        break
    print(f"spares: {worst[far]:.1f} um from ({points[far][0]:.1f}, {points[far][1]:.1f}) to a spare, "
          f"cluster {len(centres)} added there", flush=True)
    centres = numpy.vstack([centres, points[far]])
    clocks = numpy.append(clocks, args.clock)
    build(len(centres) - 1, points[far], args.clock)

# Report the pool, and its share of the cell area expected on the final database
register_count = int((clocks == args.register_clock).sum())
gates_count = int((clocks == "gates").sum())
total = cell_area + spare_area + len(centres) * tie_area
final = other + spare_area + len(centres) * tie_area
print(f"spares: {len(centres) - register_count - gates_count} clusters, {gates_count} clusters of gates alone and "
      f"{register_count} lone flops on {args.register_clock}, "
      f"{spare_area:.0f} um2 = {100 * spare_area / total:.2f}% of {total:.0f} um2 of standard cells, "
      f"{100 * spare_area / final:.2f}% of the {final:.0f} um2 expected on the final database")
for role, _ in CLUSTER:
    distance = nearest(placed(role, args.clock if role == "flop" else None), points).max()
    print(f"spares: {role:5s} at most {distance:.1f} um from any point of the logic area, as fixed")
# The growth factor stays in the database, for the floorplan check's share before the final database
growth = odb.dbDoubleProperty_find(block, "spare_growth")
if growth is None:
    odb.dbDoubleProperty_create(block, "spare_growth", args.growth)
else:
    growth.setValue(args.growth)
design.writeDb(args.output)
