# Floorplan, scan and spare check

import argparse
import glob
import math
import os
import re
import sys

import numpy
import odb

# Calling convention:
#   openroad -python -exit flow/check_floorplan.py [DB.odb] [--placed | --routed] [--flow FILE ...]
# DB.odb defaults to $INPUT. Without --placed or --routed the database is judged as a floorplan.
# The flow files default to flow/*.tcl, flow/*.mk and the Makefile.
repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(prog="check_floorplan.py")
parser.add_argument("database", nargs="?", default=os.environ.get("INPUT"))
parser.add_argument("--placed", action="store_true",
                    help="the database is placed, so halos, utilization, chains and spares are judged too")
parser.add_argument("--routed", action="store_true",
                    help="as --placed, and the database must hold routing, whose wires are checked")
parser.add_argument("--flow", nargs="*", default=None)
parser.add_argument("--ratio", type=float, nargs=2, default=(1.35, 1.65), help="die width over height")
parser.add_argument("--channel", type=float, default=40.0)
parser.add_argument("--gap", type=float, default=60.0)
parser.add_argument("--halo", type=float, default=20.0)
parser.add_argument("--keepout", type=float, default=200.0)
parser.add_argument("--utilization", type=float, nargs=2, default=(40.0, 50.0),
                    help="band in percent around the 45% target")
parser.add_argument("--spare-share", type=float, default=3.0,
                    help="the requirements' share of the standard-cell area for the spare pool, in percent")
parser.add_argument("--spare-share-tolerance", type=float, default=0.3,
                    help="how far in percentage points the pool may lie from that share")
parser.add_argument("--spare-distance", type=float, default=60.0)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--balance", type=float, default=1.0, help="spread of the clk chains in percent")
parser.add_argument("--resolution", type=float, default=2.0)
parser.add_argument("--pending", help="open-items file whose rows without a colon name this check's own items")
args = parser.parse_args()
if not args.database:
    parser.error("a database is required")
level = "routed" if args.routed else "placed" if args.placed else "floorplan"
flow_files = args.flow
if flow_files is None:
    flow_files = sorted(glob.glob(os.path.join(repository, "flow", "*.tcl")) +
                        glob.glob(os.path.join(repository, "flow", "*.mk")) +
                        glob.glob(os.path.join(repository, "Makefile")))

results = []


# Read the open items that name this check's own items, one row each: KEY[,KEY...] reason
pending = {}
if args.pending:
    for line in open(args.pending):
        fields = line.split(None, 1)
        if fields and ":" not in fields[0]:
            for key in fields[0].split(","):
                pending[key] = fields[1].strip() if len(fields) > 1 else ""
opened = []


def report(name, passed, detail):
    # A listed item that fails is reported open and does not fail the check
    if not passed and name in pending:
        opened.append(name)
        results.append(True)
        print(f"OPEN {name}: {detail} [pending: {pending[name][:80]}]", flush=True)
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    failed = results.count(False)
    for key in pending:
        if key not in opened:
            print(f"check_floorplan: note: nothing fails under the pending row {key}")
    print(f"check_floorplan: {len(results) - failed - len(opened)} passed, {len(opened)} open, {failed} failed")
    # Exit only on a failure, because openroad -python without -exit turns sys.exit(0) into status 1
    if failed:
        sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Plan of the macros: row, west-to-east order and orientation
SOUTH = ["u_slot0", "u_post0", "u_post1", "u_post2"]
NORTH = ["u_msg0", "u_msg1", "u_post3", "u_msg2"]
ORIENT = dict([(name, "R0") for name in SOUTH] + [(name, "MX") for name in NORTH] + [("u_slot1", "MX")])
FIXED = ("FIRM", "LOCKED", "COVER")

# Edges and layers of the ports
EDGES = [(re.compile(r"^slot_"), "west"),
         (re.compile(r"^(dec_|s_axi_|irq$)"), "east"),
         (re.compile(r"^(clk|aclk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)"), "south")]
PIN_LAYERS = ("met2", "met3")
SIGNAL_LAYERS = ("met1", "met4")

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")

# Spare cells are named spare_NNN_KIND, or spare_NNN_KIND_I where a cluster holds more than one of a
# kind. The tie cell of a cluster is not part of the pool.
SPARE_NAME = re.compile(r"^spare_(\d+)_(nand2|nor2|inv|mux2|xor2|flop|tie)(?:_\d+)?$")
SPARE_CELLS = {"nand2": re.compile(r"__nand2_\d+$"), "nor2": re.compile(r"__nor2_\d+$"),
               "inv": re.compile(r"__inv_\d+$"), "mux2": re.compile(r"__mux2_\d+$"),
               "xor2": re.compile(r"__xor2_\d+$"), "flop": re.compile(r"__sdf\w+_\d+$"),
               "tie": re.compile(r"__conb_\d+$")}
POOL = ["nand2", "nor2", "inv", "mux2", "xor2", "flop"]

print(f"check_floorplan: reading {args.database} as a {level} database", flush=True)
if not os.path.isfile(args.database):
    report("database", False, f"{args.database} does not exist")
    finish()
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    report("database", False, f"{args.database} holds no block")
    finish()
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def separation(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Die outline
width, height = um(die.dx()), um(die.dy())
ratio = width / height
report("die_ratio", args.ratio[0] <= ratio <= args.ratio[1],
       f"{ratio:.3f} ({width:.1f} x {height:.1f} um), wanted {args.ratio[0]} to {args.ratio[1]}")

# Macros
margin = 0.01 * dbu
keepout = (die.xMax() - int(args.keepout * dbu), die.yMax() - int(args.keepout * dbu), die.xMax(), die.yMax())
core_box = box_of(core)
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.match(r"^(u_\w+?)[./]u_macro$", plain(inst.getName()))
        macros[match.group(1) if match else plain(inst.getName())] = inst
missing = sorted(set(ORIENT) - set(macros))
extra = sorted(set(macros) - set(ORIENT))
report("macro_names", not missing and not extra,
       f"{len(macros)} macros" + (f", missing {missing}" if missing else "") + (f", unplanned {extra}" if extra else ""))

grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 0
problems = []
for name, inst in sorted(macros.items()):
    if inst.getPlacementStatus() not in FIXED:
        problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if grid and any(value % grid for value in box_of(inst.getBBox()) + tuple(inst.getOrigin())):
        problems.append(f"{name} off the {um(grid) * 1000:.0f} nm grid")
if not grid:
    problems.append("the technology has no manufacturing grid")
report("macro_placement", not problems and bool(macros),
       ", ".join(problems) or f"every macro fixed and on the {um(grid) * 1000:.0f} nm grid")

bad = [f"{name} {plain(inst.getOrient())}" for name, inst in sorted(macros.items())
       if name in ORIENT and inst.getOrient() != ORIENT[name]]
report("macro_orientation", not bad and not missing, "as planned" if not bad else ", ".join(bad))

boxes = {name: box_of(inst.getBBox()) for name, inst in macros.items()}
problems = []
for name, box in boxes.items():
    if not contains(core_box, box):
        problems.append(f"{name} outside the core")
        continue
    channel = min(box[0] - core_box[0], box[1] - core_box[1], core_box[2] - box[2], core_box[3] - box[3])
    if channel < args.channel * dbu - margin:
        problems.append(f"{name} {um(channel):.2f} um from the core edge")
narrowest = min((separation(boxes[a], boxes[b]), a, b) for a in boxes for b in boxes if a < b) if len(boxes) > 1 else None
for a in boxes:
    for b in boxes:
        if a < b and separation(boxes[a], boxes[b]) < args.gap * dbu - margin:
            problems.append(f"{a} and {b} {um(separation(boxes[a], boxes[b])):.2f} um apart")
detail = ", ".join(problems) if problems else \
    f"every macro at least {args.channel:.0f} um from the core edge, nearest pair " \
    f"{narrowest[1]} and {narrowest[2]} {um(narrowest[0]):.1f} um apart"
report("macro_channels", not problems and narrowest is not None, detail)

problems = []
for row_name, names in (("south", SOUTH), ("north", NORTH)):
    present = [name for name in names if name in boxes]
    xs = [boxes[name][0] for name in present]
    if xs != sorted(xs):
        problems.append(f"{row_name} row not in the order {' '.join(names)}")
    if row_name == "south" and any(boxes[name][1] - core_box[1] > (args.channel + 20) * dbu for name in present):
        problems.append("south row not along the south edge")
    if row_name == "north" and any(core_box[3] - boxes[name][3] > (args.channel + 20) * dbu for name in present):
        problems.append("north row not along the north edge")
if "u_slot1" in boxes and "u_slot0" in boxes and "u_msg0" in boxes:
    slot1 = boxes["u_slot1"]
    if not (boxes["u_slot0"][3] <= slot1[1] and slot1[3] <= boxes["u_msg0"][1]):
        problems.append("u_slot1 not between u_slot0 and u_msg0")
report("macro_rows", not problems and not missing, ", ".join(problems) or "rows and order as planned")

near = [f"{name} {um(separation(box, keepout)):.1f} um" for name, box in boxes.items()
        if separation(box, keepout) < args.channel * dbu - margin]
closest = min((separation(box, keepout), name) for name, box in boxes.items()) if boxes else None
report("macro_keepout", not near and bool(boxes),
       ", ".join(near) if near else f"nearest {closest[1]} {um(closest[0]):.1f} um from the keep-out")

# Standard cells in the keep-out and, once placed, in the halos
halo = int(args.halo * dbu)
in_halo = []
in_keepout = []
unplaced_cells = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if not PHYSICAL.search(master.getName()):
        cells.append(inst)
    if not inst.isPlaced():
        unplaced_cells.append(plain(inst.getName()))
        continue
    box = box_of(inst.getBBox())
    if overlaps(box, keepout):
        in_keepout.append(plain(inst.getName()))
    for name, macro in boxes.items():
        if overlaps(box, grow(macro, halo - 1)):
            in_halo.append(f"{plain(inst.getName())} near {name}")
            break
report("keepout_cells", not in_keepout,
       f"{len(in_keepout)} cells in the keep-out" + (f", such as {in_keepout[0]}" if in_keepout else ""))
if level != "floorplan":
    report("placement", not unplaced_cells,
           f"{len(unplaced_cells)} standard cells unplaced" + (f", such as {unplaced_cells[0]}" if unplaced_cells else ""))
    report("macro_halos", not in_halo,
           f"{len(in_halo)} cells within {args.halo:.0f} um of a macro" + (f", such as {in_halo[0]}" if in_halo else ""))

# Straps and blockages in the keep-out
straps = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if overlaps(box_of(shape), keepout):
                straps += 1
report("keepout_straps", straps == 0, f"{straps} supply shapes in the keep-out")

# Signal and clock wires in the keep-out, on a routed database; a placed one has none to read
routed = 0
wired = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    inside = False
    while not inside and paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), keepout):
                inside = True
                break
    if inside:
        wired.append(plain(net.getName()))
if routed or level == "routed":
    report("keepout_wires", routed > 0 and not wired,
           f"{len(wired)} of {routed} routed nets have wires in the keep-out" + (f", such as {wired[0]}" if wired else ""))
else:
    print("check_floorplan: note: keepout_wires is judged on the routed database (--routed), since this one "
          "holds no routing")
routing_layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
covered = set()
for obstruction in block.getObstructions():
    shape = obstruction.getBBox()
    if shape.getTechLayer() is not None and contains(box_of(shape), keepout):
        covered.add(shape.getTechLayer().getName())
uncovered = [layer.getName() for layer in routing_layers if layer.getName() not in covered]
report("keepout_routing_blockage", not uncovered,
       "every routing layer blocked" if not uncovered else f"no blockage over the keep-out on {' '.join(uncovered)}")
placement_blocked = any(not blockage.isSoft() and contains(box_of(blockage.getBBox()), keepout)
                        for blockage in block.getBlockages())
rows_inside = sum(1 for row in block.getRows() if overlaps(box_of(row.getBBox()), keepout))
report("keepout_placement_blockage", placement_blocked and rows_inside == 0,
       f"hard blockage {'present' if placement_blocked else 'missing'}, {rows_inside} rows reach into the keep-out")

# Pins on their edges and layers. East pins stay a channel south of the keep-out.
wrong = []
unplaced = []
off_layer = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = plain(bterm.getName())
    edge = next((side for pattern, side in EDGES if pattern.search(name)), None)
    pins = list(bterm.getBPins())
    if not pins:
        unplaced.append(name)
        continue
    for pin in pins:
        box = box_of(pin.getBBox())
        layers = {shape.getTechLayer().getName() for shape in pin.getBoxes()}
        if not layers or not layers <= set(PIN_LAYERS):
            off_layer.append(f"{name} on {' '.join(sorted(layers)) or 'no layer'}")
        sides = set()
        if box[0] <= die.xMin():
            sides.add("west")
        if box[2] >= die.xMax():
            sides.add("east")
        if box[1] <= die.yMin():
            sides.add("south")
        if box[3] >= die.yMax():
            sides.add("north")
        if edge is None or edge not in sides or (edge == "east" and box[3] > keepout[1] - args.channel * dbu):
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}")
            break
detail = f"{len(wrong)} pins off their edge, {len(unplaced)} unplaced, {len(off_layer)} off {' and '.join(PIN_LAYERS)}"
if wrong or unplaced or off_layer:
    detail += f", such as {(wrong + unplaced + off_layer)[0]}"
report("pin_edges", not wrong and not unplaced and not off_layer, detail)


# Signal layers in the flow settings
def shown(path):
    inside = os.path.abspath(path).startswith(repository + os.sep)
    return os.path.relpath(path, repository) if inside else path


top_signal = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
found = []
for path in flow_files:
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#")[0]
            for match in re.finditer(r"-(signal|clock)\s+(\w+)\s*-\s*(\w+)", code) if "set_routing_layers" in code else []:
                found.append((shown(path), number, match.group(1), match.group(2), match.group(3)))
            match = re.search(r"\b(MIN|MAX)_ROUTING_LAYER\s*\??=\s*(\w+)", code)
            if match:
                layer = match.group(2)
                found.append((shown(path), number, "signal",
                              layer if match.group(1) == "MIN" else SIGNAL_LAYERS[0],
                              layer if match.group(1) == "MAX" else SIGNAL_LAYERS[1]))
bad = [f"{path}:{number} {kind} {low}-{high}" for path, number, kind, low, high in found
       if (kind == "signal" and (low, high) != SIGNAL_LAYERS) or
       (kind == "clock" and (tech.findLayer(low) is None or tech.findLayer(high) is None or
                             tech.findLayer(high).getRoutingLevel() > top_signal))]
signal_set = any(kind == "signal" for _, _, kind, _, _ in found)
report("routing_layers", signal_set and not bad,
       (", ".join(bad) if bad else f"{len(found)} settings in {len(flow_files)} flow files, signals on "
        f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}") if signal_set else
       f"no signal layer setting in {len(flow_files)} flow files")

# Logic area: core less macros with halos and the keep-out, exactly and as a raster for distances
excluded = [grow(box, halo) for box in boxes.values()] + [keepout]
clipped = [(max(box[0], core_box[0]), max(box[1], core_box[1]), min(box[2], core_box[2]), min(box[3], core_box[3]))
           for box in excluded]
clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
edges = sorted({x for box in clipped for x in (box[0], box[2])})
taken = 0
for left, right in zip(edges, edges[1:]):
    spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and right <= box[2])
    top = None
    for low, high in spans:
        if top is None or low > top:
            taken += (high - low) * (right - left)
            top = high
        elif high > top:
            taken += (high - top) * (right - left)
            top = high
free_area = um(um((core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) - taken))


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu



cell_area = sum(area(inst) for inst in cells)
utilization = 100 * cell_area / free_area if free_area > 0 else float("inf")


# Scan chains
def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def passes_through(inst):
    """Output pin and inversion of a buffer or inverter, else None."""
    name = inst.getMaster().getName()
    if not (BUFFER.search(name) or INVERTER.search(name)):
        return None
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0], bool(INVERTER.search(name))


def clock_port(iterm):
    net = iterm.getNet()
    inversions = 0
    for _ in range(200):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return plain(source.getName()) if inversions % 2 == 0 else "~" + plain(source.getName())
        inst = source.getInst()
        if CLOCK_GATE.search(inst.getMaster().getName()):
            net = inst.findITerm("CLK").getNet()
            continue
        through = passes_through(inst)
        if through is None:
            return None
        inversions += through[1]
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet()
    return None


def scan_sinks(net):
    """Scan inputs and output ports reached from a net through buffers, with inversions."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append((bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                sinks.append((iterm, inversions))
                continue
            through = passes_through(iterm.getInst())
            if through is not None:
                stack.append((through[0].getNet(), inversions + through[1]))
    return sinks


def bus(base, bit):
    return block.findBTerm(f"{base}\\[{bit}\\]") or block.findBTerm(f"{base}[{bit}]")


def from_port(iterm, name):
    """True where the pin takes the port through buffers only."""
    net = iterm.getNet()
    for _ in range(50):
        if net is None:
            return False
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            return plain(source.getName()) == name
        if source is None or not BUFFER.search(source.getInst().getMaster().getName()):
            return False
        net = [pin for pin in source.getInst().getITerms() if pin.isInputSignal()][0].getNet()
    return False


def check_chains():
    """Trace every chain from scan_in to scan_out; returns each chained flop's chain."""
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().findMTerm("Q") is not None and
             (inst.getMaster().findMTerm("CLK") is not None or inst.getMaster().findMTerm("CLK_N") is not None)]
    scan_flops = [inst for inst in flops if inst.getMaster().findMTerm("SCD") is not None]
    chains = []
    chain_problems = []
    chained = {}
    for port in range(args.chains):
        scan_in, scan_out = bus("scan_in", port), bus("scan_out", port)
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            chain_problems.append(f"chain {port}: no scan_in or scan_out port")
            chains.append(None)
            continue
        members = []
        net = scan_in.getNet()
        inversions = 0
        while True:
            sinks = scan_sinks(net)
            scan_pins = [(sink, flips) for sink, flips in sinks if isinstance(sink, odb.dbITerm)]
            ports = [(sink, flips) for sink, flips in sinks if isinstance(sink, odb.dbBTerm) and
                     plain(sink.getName()).startswith("scan_out")]
            if len(scan_pins) == 1 and not ports:
                inst = scan_pins[0][0].getInst()
                inversions += scan_pins[0][1]
                if inst.getName() in chained or len(members) > len(scan_flops):
                    chain_problems.append(f"chain {port}: loops back at {plain(inst.getName())}")
                    break
                chained[inst.getName()] = port
                members.append(inst)
                net = inst.findITerm("Q").getNet()
                continue
            if len(ports) == 1 and not scan_pins and ports[0][0].getName() == scan_out.getName():
                inversions += ports[0][1]
                break
            where = plain(members[-1].getName()) if members else plain(scan_in.getName())
            chain_problems.append(f"chain {port}: after {where}, {len(scan_pins)} scan inputs and "
                                  f"{len(ports)} scan outputs reached")
            members = None
            break
        if members is not None and inversions % 2:
            chain_problems.append(f"chain {port}: inverts")
        chains.append(members)
    complete = [chain for chain in chains if chain]
    report("chain_count", len(complete) == args.chains and not chain_problems,
           f"{len(complete)} of {args.chains} chains traced from scan_in to scan_out" +
           (f", {chain_problems[0]}" if chain_problems else ""))
    lengths = [len(chain) if chain else 0 for chain in chains]
    report("chain_lengths", all(lengths), " ".join(f"{port}:{length}" for port, length in enumerate(lengths)))
    clock_chains = lengths[:args.chains - 1]
    spread = (max(clock_chains) - min(clock_chains)) if clock_chains else 0
    mean = sum(clock_chains) / len(clock_chains) if clock_chains else 0
    report("chain_balance", all(clock_chains) and spread <= max(2, mean * args.balance / 100),
           f"chains 0 to {args.chains - 2} hold {min(clock_chains)} to {max(clock_chains)} flops")

    clocks_of = {}
    mixed = []
    for port, chain in enumerate(chains):
        if not chain:
            continue
        roots = {}
        for inst in chain:
            pin = inst.findITerm("CLK") or inst.findITerm("CLK_N")
            root = clock_port(pin)
            if pin.getMTerm().getName() == "CLK_N":
                root = f"falling {root}"
            roots[root] = roots.get(root, 0) + 1
        clocks_of[port] = roots
        wanted = "aclk" if port == args.chains - 1 else "clk"
        if set(roots) != {wanted}:
            mixed.append(f"chain {port}: " + ", ".join(f"{count} on {root}" for root, count in roots.items()))
    untraced = [str(port) for port in range(args.chains) if port not in clocks_of]
    report("chain_clocks", not mixed and not untraced,
           ", ".join(mixed + ([f"chains {' '.join(untraced)} not traced"] if untraced else [])) or
           f"chains 0 to {args.chains - 2} on clk, chain {args.chains - 1} on aclk")

    unchained = [plain(inst.getName()) for inst in flops if inst.getName() not in chained]
    report("chain_coverage", not unchained,
           f"{len(chained)} of {len(flops)} flops chained" + (f", not {unchained[0]}" if unchained else ""))

    # A reset synchronizer's first stage takes the reset pin through buffers only and feeds a flop's D
    first_stages = []
    for inst in flops:
        reset_pin = inst.findITerm("RESET_B") or inst.findITerm("SET_B")
        q_net = inst.findITerm("Q").getNet()
        if reset_pin is None or q_net is None or not from_port(reset_pin, "rst_n"):
            continue
        if any(iterm.getMTerm().getName() == "D" and iterm.getInst() != inst for iterm in q_net.getITerms()):
            first_stages.append(inst)
    bad = []
    for inst in first_stages:
        q_net = inst.findITerm("Q").getNet()
        sinks = {iterm.getInst().getName() for iterm in q_net.getITerms() if iterm.isInputSignal()}
        if len(sinks) != 1 or list(q_net.getBTerms()):
            bad.append(plain(inst.getName()))
    report("chain_synchronizers", bool(first_stages) and not bad,
           f"{len(first_stages)} first stages, {len(bad)} feed more than their second stage"
           + (f" ({bad[0]})" if bad else ""))
    return chained


def logic_points():
    """Centres of the raster squares of the logic area, in um. The squares divide the core evenly, at
    most the resolution on a side, so that no centre lies outside the core."""
    columns = int(math.ceil(um(core.dx()) / args.resolution))
    lines = int(math.ceil(um(core.dy()) / args.resolution))
    xs = um(core.xMin()) + (numpy.arange(columns) + 0.5) * um(core.dx()) / columns
    ys = um(core.yMin()) + (numpy.arange(lines) + 0.5) * um(core.dy()) / lines
    logic = numpy.ones((lines, columns), dtype=bool)
    for box in excluded:
        inside_x = (xs >= um(box[0])) & (xs <= um(box[2]))
        inside_y = (ys >= um(box[1])) & (ys <= um(box[3]))
        logic[numpy.ix_(inside_y, inside_x)] = False
    line_index, column_index = numpy.nonzero(logic)
    return numpy.stack([xs[column_index], ys[line_index]], axis=1)


def farthest(points, targets):
    best = numpy.full(len(points), numpy.inf)
    for x, y in targets:
        best = numpy.minimum(best, (points[:, 0] - x) ** 2 + (points[:, 1] - y) ** 2)
    worst = best.argmax()
    return math.sqrt(best[worst]), points[worst]


def check_spares(chained):
    """Sort the spare cells by kind, then judge the pool's share and reach and how each kind is held."""
    kinds = {kind: [] for kind in SPARE_CELLS}
    misnamed = []
    clusters = set()
    for inst in cells:
        name = plain(inst.getName())
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            misnamed.append(f"{name} has no kind in its name")
        elif not SPARE_CELLS[match.group(2)].search(inst.getMaster().getName()):
            misnamed.append(f"{name} is a {inst.getMaster().getName()}")
        else:
            kinds[match.group(2)].append(inst)
            clusters.add(match.group(1))
    counted = sum(len(found) for found in kinds.values())
    report("spare_names", counted > 0 and not misnamed,
           f"{counted} spare cells in {len(clusters)} clusters, {len(kinds['tie'])} of them tie cells, "
           f"{len(misnamed)} not sorted by kind" + (f" ({misnamed[0]})" if misnamed else ""))

    pool_area = sum(area(inst) for kind in POOL for inst in kinds[kind])
    tie_area = sum(area(inst) for inst in kinds["tie"])
    share = 100 * pool_area / cell_area if cell_area else 0
    # The requirements give the pool as 3% of the cell area: a pool that is short of it leaves too few
    # spares, and one well over it spends area that the share was meant to bound. The share is that of
    # the final database. Before the clock tree, the repairs and the diodes, it is judged on the area
    # that the spare stage expected (its growth factor, kept in the database), and the share of the
    # placed area is printed beside it. The tolerance is the specification's (Scan and spare cells).
    growth = odb.dbDoubleProperty_find(block, "spare_growth") if level == "placed" else None
    if growth is not None:
        other = cell_area - pool_area - tie_area
        expected = growth.getValue() * other + pool_area + tie_area
        judged = 100 * pool_area / expected if expected else 0
        detail = (f"{pool_area:.0f} um2 = {share:.2f}% of {cell_area:.0f} um2 of standard cells as placed, "
                  f"{judged:.2f}% of the {expected:.0f} um2 expected on the final database (the spare stage's "
                  f"growth {growth.getValue():g} of the other cells)")
    else:
        judged = share
        detail = f"{pool_area:.0f} um2 = {share:.2f}% of {cell_area:.0f} um2 of standard cells"
    report("spare_share", abs(judged - args.spare_share) <= args.spare_share_tolerance,
           f"{detail}, target {args.spare_share:g}% within {args.spare_share_tolerance:g} points")

    # Measure each kind's reach from every point of the logic area
    points = logic_points()
    for kind in POOL:
        found = kinds[kind]
        kind_share = 100 * sum(area(inst) for inst in found) / cell_area if cell_area else 0
        if not found or len(points) == 0:
            report(f"spare_{kind}", False, f"{len(found)} cells, " + ("no logic area" if found else "none placed"))
            continue
        centres = [(um(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                    um(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2) for inst in found]
        distance, where = farthest(points, centres)
        report(f"spare_{kind}", distance <= args.spare_distance,
               f"{len(found)} cells, {kind_share:.2f}% of the standard-cell area, worst distance {distance:.1f} um "
               f"at ({where[0]:.0f}, {where[1]:.0f}), limit {args.spare_distance:.0f} um")

    problems = []
    for inst in kinds["flop"]:
        root = clock_port(inst.findITerm("CLK"))
        if root not in ("clk", "aclk"):
            problems.append(f"{plain(inst.getName())} unclocked")
        elif inst.getName() not in chained:
            problems.append(f"{plain(inst.getName())} not in a chain")
        elif inst.isDoNotTouch():
            problems.append(f"{plain(inst.getName())} is dont_touch")
    on_register = sum(1 for inst in kinds["flop"] if clock_port(inst.findITerm("CLK")) == "aclk")
    report("spare_flops", bool(kinds["flop"]) and not problems and on_register > 0,
           f"{len(kinds['flop'])} spare flops, {on_register} on aclk, {len(problems)} faults"
           + (f" ({problems[0]})" if problems else ""))

    loose = []
    for kind in POOL:
        if kind == "flop":
            continue
        for inst in kinds[kind]:
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                source = driver(iterm.getNet()) if iterm.getNet() is not None else None
                if not (isinstance(source, odb.dbITerm) and SPARE_CELLS["tie"].search(source.getInst().getMaster().getName())):
                    loose.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
            if not inst.isDoNotTouch():
                loose.append(f"{plain(inst.getName())} not dont_touch")
    gates = sum(len(kinds[kind]) for kind in POOL if kind != "flop")
    report("spare_gates", gates > 0 and not loose,
           f"{gates} spare gates, {len(loose)} untied inputs or missing dont_touch" + (f" ({loose[0]})" if loose else ""))


# Placement, scan and spare targets, on a placed database only
if level == "floorplan":
    print(f"check_floorplan: note: the netlist's {cell_area:.0f} um2 of cells fill {utilization:.1f}% of the "
          f"{free_area:.0f} um2 left after macros, halos and the keep-out, before scan, clock tree and spares")
    print("check_floorplan: note: halos, utilization, scan chains and spares are judged on the placed "
          "database (--placed)")
else:
    report("utilization", args.utilization[0] <= utilization <= args.utilization[1],
           f"{utilization:.1f}% ({cell_area:.0f} um2 of standard cells in {free_area:.0f} um2 left after macros, "
           f"halos and the keep-out), target 45%")
    check_spares(check_chains())
finish()
