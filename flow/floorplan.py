# Floorplan of ppmd

import math
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
env = os.environ

print("floorplan: reading the netlist")
tcl("source flow/load.tcl")
tcl(f"read_verilog {env['NETLIST']}")
tcl("link_design ppmd")
tcl("suppress_message PPL 70")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def snap(value, grid):
    # Round up to the grid, so that no channel or gap shrinks
    return math.ceil(value / grid - 1e-9) * grid


def to_dbu(value):
    # Every coordinate lands on the 5 nm manufacturing grid
    return int(round(value * dbu / 5.0)) * 5


# Outline
die_width = float(env["DIE_WIDTH"])
die_height = float(env["DIE_HEIGHT"])
margin_x = 5.52
margin_y = 5.44
tcl(f"initialize_floorplan -site unithd -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin_x} {margin_y} {die_width - margin_x} {die_height - margin_y}}}")
tcl(f"source {env['FLOW_HOME']}/platforms/sky130hd/make_tracks.tcl")
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
print(f"floorplan: die {die_width} x {die_height} um, core {core_x0}..{core_x1} x {core_y0}..{core_y1}")

# Keep-out for the chip's PLL at the northeast corner
keepout = float(env["KEEPOUT"])
keepout_box = (die_width - keepout, die_height - keepout, die_width, die_height)

# Macro rows, west to east, with the orientation that turns port 1 to the logic band
channel = float(env["MACRO_CHANNEL"])
gap = float(env["MACRO_GAP"])
slot_gap = float(env["SLOT_GAP"])
halo = float(env["MACRO_HALO"])
south_row = ["u_slot0", "u_post0", "u_post1", "u_post2"]
north_row = ["u_msg0", "u_msg1", "u_post3", "u_msg2"]
band = ["u_slot1"]

macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros[inst.getName().split(".")[0]] = inst
missing = sorted(set(south_row + north_row + band) - set(macros))
extra = sorted(set(macros) - set(south_row + north_row + band))
if missing or extra:
    sys.exit(f"floorplan: macros missing {missing}, unplanned {extra}")


def size(name):
    master = macros[name].getMaster()
    return um(master.getWidth()), um(master.getHeight())


def track_top(y, height, direction):
    # Move the macro so that its top edge sits 0.8 um above a multiple of 6.9 um, which kept
    # the pins of the sky130 SRAMs on the router's grid
    top = y + height
    step = 6.9
    low = math.floor((top - 0.8) / step) * step + 0.8
    top = low if direction < 0 else (low if abs(low - top) < 1e-6 else low + step)
    return top - height


def place(name, x, y, orient):
    inst = macros[name]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    box = inst.getBBox()
    # setLocation places the origin, so shift a mirrored macro back onto its box
    inst.setLocation(2 * to_dbu(x) - box.xMin(), 2 * to_dbu(y) - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {name:8s} {orient:3s} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) "
          f"to ({um(box.xMax()):.3f}, {um(box.yMax()):.3f})")


# South row: along the south edge, port 1 up
x = core_x0 + channel
for name in south_row:
    width, height = size(name)
    place(name, snap(x, 0.46), track_top(core_y0 + channel, height, +1), "R0")
    x = snap(x, 0.46) + width + gap
south_top = max(um(macros[name].getBBox().yMax()) for name in south_row)

# North row: along the north edge, port 1 down
x = core_x0 + channel
for name in north_row:
    width, height = size(name)
    place(name, snap(x, 0.46), track_top(core_y1 - channel - height, height, -1), "MX")
    x = snap(x, 0.46) + width + gap
north_bottom = min(um(macros[name].getBBox().yMin()) for name in north_row)

# Band: the second slot buffer above the first, port 1 facing port 1 of u_slot0
width, height = size("u_slot1")
place("u_slot1", snap(core_x0 + channel, 0.46), track_top(south_top + slot_gap, height, +1), "MX")

# Blockages of the keep-out on every routing layer and for placement
print("floorplan: keep-out", keepout_box)
box = [to_dbu(value) for value in keepout_box]
odb.dbBlockage_create(block, *box)
for layer in block.getTech().getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, *box)

# Trim rows at the keep-out, so that no tap or filler lands there. The row just below it is trimmed
# too, since the grid keeps its top rail apart from the blockage and would leave it without a via.
row_height = next(iter(block.getRows())).getSite().getHeight()
for row in list(block.getRows()):
    bounds = row.getBBox()
    if bounds.yMax() <= box[1] - row_height or bounds.xMax() <= box[0]:
        continue
    site = row.getSite()
    sites = (box[0] - bounds.xMin()) // site.getWidth()
    origin = row.getOrigin()
    name, orient = row.getName(), row.getOrient()
    odb.dbRow_destroy(row)
    odb.dbRow_create(block, name, site, origin[0], origin[1], orient, "HORIZONTAL", sites, site.getWidth())

# Soft blockages over the gaps between macros of a row, where write data pass to the moat
for row_names in (south_row, north_row):
    boxes = sorted((macros[name].getBBox() for name in row_names), key=lambda b: b.xMin())
    for west, east in zip(boxes, boxes[1:]):
        low = max(west.yMin(), east.yMin())
        high = min(west.yMax(), east.yMax())
        blockage = odb.dbBlockage_create(block, west.xMax(), low, east.xMin(), high)
        blockage.setSoft()
        print(f"floorplan: soft blockage x {um(west.xMax()):.2f}..{um(east.xMin()):.2f}")

# Pins
pin_layer = {"west": "met3", "east": "met3", "south": "met2"}
pins_by_name = {term.getName(): term for term in block.getBTerms()}


def place_pins(names, edge, low, high):
    # Spread a group evenly over [low, high] along its edge
    step = (high - low) / len(names)
    for index, name in enumerate(names):
        if name not in pins_by_name:
            sys.exit(f"floorplan: no port {name}")
        position = low + step * (index + 0.5)
        if edge == "west":
            location, size_xy = (0, position), (1.0, 0.3)
        elif edge == "east":
            location, size_xy = (die_width, position), (1.0, 0.3)
        else:
            location, size_xy = (position, 0), (0.14, 1.0)
        tcl(f"place_pin -pin_name {{{name}}} -layer {pin_layer[edge]} "
            f"-location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{{size_xy[0]} {size_xy[1]}}} "
            f"-force_to_die_boundary")
    print(f"floorplan: {len(names)} pins on the {edge} edge, {low:.1f} to {high:.1f} um")


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Slot stream: west edge beside the slot writer between the two slot buffers, low slots towards u_slot0
slot0 = macros["u_slot0"].getBBox()
slot1 = macros["u_slot1"].getBBox()
slot_pins = bus("slot_data", 64)
slot_pins[32:32] = ["slot_valid", "slot_last", "slot_ready"]
place_pins(slot_pins, "west", um(slot0.yMax()) - channel / 2, um(slot1.yMin()) + channel / 2)

# Decoded stream and register port: east edge between the south row and the keep-out
east_low = max(um(macros[name].getBBox().yMax()) for name in south_row) - channel / 2
east_high = keepout_box[1] - channel
axi_pins = (bus("s_axi_awaddr", 8) + bus("s_axi_awprot", 3) + ["s_axi_awvalid", "s_axi_awready"]
            + bus("s_axi_wdata", 32) + bus("s_axi_wstrb", 4) + ["s_axi_wvalid", "s_axi_wready"]
            + bus("s_axi_bresp", 2) + ["s_axi_bvalid", "s_axi_bready"]
            + bus("s_axi_araddr", 8) + bus("s_axi_arprot", 3) + ["s_axi_arvalid", "s_axi_arready"]
            + bus("s_axi_rdata", 32) + bus("s_axi_rresp", 2) + ["s_axi_rvalid", "s_axi_rready", "irq"])
dec_pins = bus("dec_data", 32) + ["dec_valid", "dec_last", "dec_ready"]
split = east_low + (east_high - east_low) * len(dec_pins) / (len(dec_pins) + len(axi_pins))
place_pins(dec_pins, "east", east_low, split)
place_pins(axi_pins, "east", split, east_high)

# Clocks, reset and scan: south edge, in the gaps of the south row that lead into the band
boxes = sorted((macros[name].getBBox() for name in south_row), key=lambda b: b.xMin())
gaps = [(um(west.xMax()) + 5, um(east.xMin()) - 5) for west, east in zip(boxes, boxes[1:])]
place_pins(bus("scan_in", 3) + bus("scan_out", 3), "south", *gaps[0])
place_pins(["scan_in[3]", "scan_in[4]", "test_mode", "rst_n", "clk", "scan_en", "scan_out[3]", "scan_out[4]"],
           "south", *gaps[1])
place_pins(["scan_in[5]", "scan_in[6]", "scan_in[7]", "aclk", "scan_out[5]", "scan_out[6]", "scan_out[7]"],
           "south", *gaps[2])
unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins()]
if unplaced:
    sys.exit(f"floorplan: ports without a pin: {unplaced}")

# Tap cells, with rows cut around the macros' halos
tcl(f"tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# Give every row without a tap one at its middle. The checkerboard leaves every other row of the
# 20 um strips in the gaps and moats bare, and repeaters and spares must be placeable there.
tap_master = block.getDataBase().findMaster("sky130_fd_sc_hd__tapvpwrvgnd_1")
tapped = {}
for inst in block.getInsts():
    if inst.getMaster() == tap_master:
        x, y = inst.getLocation()
        tapped.setdefault(y, []).append(x)
added = 0
for row in block.getRows():
    bounds = row.getBBox()
    if any(bounds.xMin() <= x < bounds.xMax() for x in tapped.get(bounds.yMin(), [])):
        continue
    site = row.getSite().getWidth()
    x = bounds.xMin() + ((bounds.xMax() - bounds.xMin() - tap_master.getWidth()) // 2 // site) * site
    tap = odb.dbInst_create(block, tap_master, f"TAP_ROW_{added}")
    tap.setOrient(row.getOrient())
    tap.setLocation(x, bounds.yMin())
    tap.setPlacementStatus("FIRM")
    added += 1
print(f"floorplan: {added} taps added to rows that had none")

design.writeDb(env["OUTPUT"])
print(f"floorplan: wrote {env['OUTPUT']}")
