# Muscatel-PPMD respin, base plus Change 1

include = "signoff/ppmd.limits.toml"
design = "build/eco/change1/design.json"
patience = 4

# The base's folder: signoff run ... -D base=build/base_s2 judges a change made on another base
[vars]
base = "build/ppmd"

[files]
synth = "build/eco/change1/1_synth.v"
odb = "build/ppmd_change1/final.odb"
gds = "build/ppmd_change1/final.gds"

# Metal-only change on the base's final database. li1 is left out of the layers: the comparison takes
# each mcon via's li1 square as a shape of its own, so a rerouted pin whose via moves within the
# cell's li1 pin reads as a change. The layout XOR through li1 (make signoff-respin) and the change
# scripts' check of every added or removed via stand in for it.
[frozen]
start = "$base/final.odb"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "the respin reuses every mask through li1 of the base, so the change is made in the spare cells' wiring alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# SRAM macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$base/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$base/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ppmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmd_shift.sdc"]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM Liberty sets a 0.04 ns transition limit on its address and mask pins that no kit cell can drive; the SDC holds these pins to its own max transition"

# Register interface bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every writable field lies in byte 0 of a word-aligned register, so the two low address bits, the protection bits, wstrb[3:1] and wdata[31:8] are ignored (interface, Register port)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY (interface, Register port)"

# Scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement, so the synthesized netlist has no chains"

# Register arrays that synthesis stores as wider words
[[retimed]]
registers = ["u_siso.u_backward_branch.sum_1", "u_siso.u_backward_branch.h_2", "u_siso.u_warmup_branch.sum_1", "u_siso.u_extrinsic.total"]
reason = "Yosys widens these register arrays into fewer words (opt_mem_widen), so the netlist's flop [w][b] holds another entry than the RTL's [w][b] of the same name"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer in each clock domain"
