# Faults for the floorplan check and the scan shift simulation

import argparse
import re

import odb

# Calling convention:
#   openroad -python -exit tests/check_floorplan/perturb.py IN.odb OUT.odb [--shut-gates | --single-pool]
parser = argparse.ArgumentParser(prog="perturb.py")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--shut-gates", action="store_true",
                    help="only tie the test enable of every clock gate low")
parser.add_argument("--single-pool", action="store_true",
                    help="only reduce the spare pool to one cell of each kind per cluster, without an index")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def plain(name):
    return name.replace("\\", "")


def tie_low(name):
    tie = odb.dbInst_create(block, db.findMaster("sky130_fd_sc_hd__conb_1"), name)
    net = odb.dbNet_create(block, name + "_low")
    tie.findITerm("LO").connect(net)
    supplies = {kind: next(net for net in block.getNets() if net.getSigType() == kind) for kind in ("POWER", "GROUND")}
    for iterm in tie.getITerms():
        if iterm.getMTerm().getName() in ("VPWR", "VPB"):
            iterm.connect(supplies["POWER"])
        if iterm.getMTerm().getName() in ("VGND", "VNB"):
            iterm.connect(supplies["GROUND"])
    return tie, net


if args.shut_gates:
    # Tie every clock gate's test enable low, so gated flops stop in shift
    _, low = tie_low("fault_gate_tie")
    gates = [inst for inst in block.getInsts() if "__sdlclkp_" in inst.getMaster().getName()]
    for inst in gates:
        sce = inst.findITerm("SCE")
        sce.disconnect()
        sce.connect(low)
    print(f"perturb: {len(gates)} clock gates shut in shift")
    odb.write_db(db, args.output)
    raise SystemExit(0)

if args.single_pool:
    # Keep the first cell of each kind in a cluster under the name spare_NNN_KIND and remove the rest
    removed = 0
    renamed = 0
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        match = re.match(r"^(spare_\d+_[a-z0-9]+)_(\d+)$", plain(inst.getName()))
        if match is None:
            continue
        if match.group(2) == "0":
            inst.rename(match.group(1))
            renamed += 1
        else:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
            removed += 1
    print(f"perturb: {renamed} spare cells renamed, {removed} removed")
    odb.write_db(db, args.output)
    raise SystemExit(0)

# Move the first macro of the north row 30 um up, into its channel
macro = next(inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and plain(inst.getName()).startswith("u_msg1"))
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x, y + 30 * dbu)
print(f"perturb: moved {plain(macro.getName())} 30 um north")

# Put a standard cell in the keep-out
cell = next(inst for inst in block.getInsts() if plain(inst.getName()).startswith("spare_") and
            "__nand2_" in inst.getMaster().getName())
cell.setPlacementStatus("PLACED")  # spares are fixed (FIRM), which OpenDB will not move
cell.setLocation(die.xMax() - 100 * dbu, die.yMax() - 100 * dbu)
print(f"perturb: moved {plain(cell.getName())} into the keep-out")

# Feed a second flop from scan_in[3], forking the chain
def next_flop(net):
    """Flop whose scan input the net reaches, through repair buffers."""
    while True:
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                return iterm.getInst()
        buffers = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.isInputSignal() and re.search(r"__(buf|clkbuf|dlygate\w*)_\d+$",
                                                          iterm.getInst().getMaster().getName())]
        net = next(pin.getNet() for pin in buffers[0].getITerms() if pin.isOutputSignal())


scan_in = block.findBTerm("scan_in\\[3\\]") or block.findBTerm("scan_in[3]")
following = next_flop(scan_in.getNet())
for _ in range(10):
    following = next_flop(following.findITerm("Q").getNet())
following.findITerm("SCD").disconnect()
following.findITerm("SCD").connect(scan_in.getNet())
print(f"perturb: {plain(following.getName())} now shifts from scan_in[3]")

# Remove every second spare XOR
xors = sorted((inst for inst in block.getInsts() if plain(inst.getName()).startswith("spare_") and
               "__xor2_" in inst.getMaster().getName()), key=lambda inst: inst.getName())
for inst in xors[::2]:
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
print(f"perturb: removed {len(xors[::2])} spare XOR gates")

# Claim a growth after the spare stage twice the real one, so that the pool falls short of its share
growth = odb.dbDoubleProperty_find(block, "spare_growth")
if growth is None:
    odb.dbDoubleProperty_create(block, "spare_growth", 2.0)
else:
    growth.setValue(2 * growth.getValue())
print("perturb: the spare stage's growth factor doubled")

# Move a slot pin to the east edge
pin = next(iter(block.findBTerm("slot_valid").getBPins()))
shape = next(iter(pin.getBoxes()))
layer = shape.getTechLayer()
width, height = shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(block.findBTerm("slot_valid"))
odb.dbBox_create(pin, layer, die.xMax() - height, die.yMin() + 300 * dbu, die.xMax(), die.yMin() + 300 * dbu + width)
pin.setPlacementStatus("PLACED")
print("perturb: moved slot_valid to the east edge")

odb.write_db(db, args.output)
