# Muscatel-PPMD

Muscatel-PPMD is the serially concatenated PPM/LDPC decoder of a deep-space optical uplink receiver.
It takes photon counts of 16-ary PPM symbols from the slot synchronizer, iterates between a max-log
BCJR decoder for the accumulator and PPM trellis and a layered normalized min-sum decoder for a
rate-1/2 quasi-cyclic LDPC code of 1,024 bits, and sends 512 decoded bits per codeword to the frame
processor. It is one flat level, `ppmd`, in sky130hd with nine OpenRAM SRAMs, clocked at 75 MHz at
the slow corner (ss, 1.60 V, 100 C), with an AXI4-Lite register port at 37.5 MHz.

Two revisions are delivered. The base ships on the first wafers. The respin is a metal-only
revision of it with two changes (specification, Respin): a zero syndrome before the third global
iteration no longer stops decoding, and a sticky decode-failure bit in `IRQ_STATUS[1]` is ORed into
`irq`. Both changes are made in spare cells on the routed base, and every layer through li1 is
the base's.

![Final layout of the base, met1 to met4 (closure run)](runs/final_layout.png)

**Status: neither revision is signed off.** The base's last sign-off (closure run, runs/closure_run.rst,
`signoff run --record`) ended `SIGNOFF OPEN ppmd (not signed off): 28 passed; open: electrical`.
Setup, hold, slew, DRC, LVS, antennas, IR drop, equivalence and the RTL comparison pass in both modes
at every corner. One SRAM output pin is over its capacitance limit, listed in `signoff/pending` with
its cause. The spare pool misses the requirements' 3% share and, for four kinds after legalization,
the 60 um reach (rows of the project's own check in `signoff/pending`). The respin's change scripts have run on this base (runs/respin_run.rst), Change 1 to the
end with 4 spare gates, and neither revision has been through sign-off yet.

## RTL freeze

The RTL in `rtl/` is frozen as of this revision. A later change needs a reason from a report, a
review or a failing test. The outline, 2,400 x 1,553 um (3,727,200 um2), is derived from the 45%
utilization rule with the cell area measured on a routed database, in the specification (Floorplan),
and is a goal on `die_area_um2` in the locked limits (`signoff/ppmd.limits.toml`).

## Targets and results

Each figure names the run that produced it. "Closure run" is the base's last full run
(runs/closure_run.rst, sign-off figures in runs/signoff.csv); "respin run" is the run of both
change scripts on its final database (runs/respin_run.rst). Paths through the SRAMs are estimates,
since the SRAMs have a typical timing view only, which sign-off derates by 10%.

| target | requirement | base | respin | run |
|---|---|---|---|---|
| core clock, all corners, both modes | 13.333 ns | setup +1.449 ns at ss_100C_1v60, TNS 0 | not signed off | closure run, respin run |
| hold | 0 or better | +0.054 ns at ff_n40C_1v95 | not signed off | closure run, respin run |
| slew | 0.5 ns (SDC and SRAM inputs) | 0 pins over at every corner (2,668 in the full run) | not signed off | closure run, respin run |
| capacitance | Liberty limits | 1 pin over: u_post0.u_macro/dout1[0], 37.72 fF against 27.56 fF (pending) | not signed off | closure run, respin run |
| throughput at ten iterations | at most 7,000 cycles a codeword | 5,341 cycles | 5,341 cycles | bench `test=workload`, respin bench |
| utilization of the area left after macros, halos and keep-out | 45% at RTL freeze | 46.8% on the final database (650,267 um2 in 1,388,202 um2) | same cells | closure run, `flow/check_floorplan.py` |
| outline | about 3:2 | 2,400 x 1,553 um (1.55), 3,727,200 um2, the locked goal | same | closure run |
| spare pool | 3% of cell area, every spot within 60 um of each kind | 4.04% (419 clusters of six cells); NOR2 59.0 um and flop 58.2 um, NAND2 60.8, inverter 66.2, MUX2 65.6, XOR2 65.8 um (pending) | the base's pool | closure run, `flow/check_floorplan.py` |
| spare gates a change | at most 30, no cell added or moved | | Change 1: 4 gates (2 NAND2, 2 NOR2), worst 53.7 um; Change 2: 14 gates and one aclk flop chosen, not finished | respin run |
| layers through li1 | identical to the base | | not run on this base | respin run, `scripts/layout_xor.py` |
| scan | full scan, chains on one clock each | 7 clk chains of 1,346 to 1,347 flops, 1 aclk chain of 118, all traced and shifted (9 passed) | not run | closure run, `scripts/scan_shift_sim.py` |
| no control output unknown after reset | four-state simulation | 0 unknown in 2,678 output checks | not run | closure run, `scripts/reset_xcheck.sh` |
| cells | about 37,000 (estimate) | 49,350 after synthesis | same | `runs/synth_cells.rst` |
| static IR drop | 3% per rail | 0.086% on VDD, 0.082% on VSS, fed from every met5 strap | | closure run |
| power | none | 113.5 mW on the workload at tt_025C_1v80 | | closure run |
| routing | signals on met1 to met4, keep-out clear | 0 router violations, 0 DRC markers, 0 antenna violations, no wire in the keep-out | Change 1: 0 violations, 0 antennas, li1 mask unchanged by the script's own check | closure run, respin run |
| clock tree | | mean latency 4.16 ns at ss, port skew 0.29 ns, clock slew 121 ps at tt | | closure run |
| bench coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | | closure run |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | | closure run |

The cell count is above the estimate of 37,000, mainly in the SISO (36,000 cells when synthesized
alone), because synthesis maps for delay. LANES stays at 16, since 8 lanes would double the LDPC
iteration to about 400 cycles and the codeword to about 7,500 cycles, over the 7,000-cycle
requirement. The IR drop is small because sign-off feeds the grid from every met5 strap, which are
the block's supply pins; the drop at the chip level depends on how the top connects them
(doc/integration.rst).

## Using the repository

The documents are in `doc/`: the specification (`doc/specification.rst`), the port and register
description (`doc/interface.rst`) and the design review (`doc/design_review.rst`). The bit-exact
reference model is `model/ppmd_model.py`, and `model/gen_code.py` and `model/gen_cases.py` generate the
code tables and the testbench's vectors from it.

The test command, which CI runs, is:

    make ci

It runs the model tests, the stamp tests, the unit benches, `signoff run signoff/ppmd.toml --only
lock,design,bench,coverage,mutants`, the patched model tests and benches of both respin revisions
(`make eco-ci`), the four-state reset check, the flow through placement with its floorplan, scan and
spare check, `signoff run --early` on the placed database, and the same check failing on a faulty
copy.

`make place` builds the flow through detailed placement into `build/ppmd/`. `make signoff` builds
everything from the RTL to the GDS and the hand-off views (`build/ppmd/handoff/`: abstract LEF,
timing models and parasitics at each corner, netlist and both SDC files), then runs `signoff run
signoff/ppmd.toml`, the project's own checks of the final database (`make checks`), and then
`make signoff-respin`: both change scripts on the final database (`build/ppmd_change1/`,
`build/ppmd_respin/`, each with the same hand-off views), `signoff run` on
`signoff/ppmd_change1.toml` and `signoff/ppmd_respin.toml`, the layout XOR through li1 of each
against the base (`scripts/layout_xor.py`), and the scan shift and reset check of the respin. The
own check reads the project's rows of `signoff/pending` and reports a listed miss as open. Each stage
saves its database and reruns only when its settings or the content of its inputs change, so a build
folder moved or copied with its file dates (`cp -a`) reruns nothing under its new `OUT`. From an
empty `build/` the whole flow takes about two and a half hours on 8 threads, most of it in detailed
routing. A current build folder whose stamps still hold input paths is converted once with
`python3 flow/stamp.py --adopt build/ppmd`, which rewrites the stamp of every current stage without
rerunning it and lists the stages that are not current.

## Tools

The project needs the installed tools of this machine: Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the sky130A PDK with its SRAM macros, and the
`signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off. The project's own scripts cover what the command does not measure: utilization, the
spare pool, the keep-out, pin sides, scan chains and the four-state reset check.

## Known weaknesses

* One SRAM output, `u_post0.u_macro/dout1[0]`, is routed with a 220 um detour and carries 37.72 fF
  against its 27.56 fF limit (signoff/pending). A new global route in the ECO round chose the same
  detour.
* The spare pool is 4.04% of the cell area, over the 3% of the requirements, because the 20 um strips
  need a cluster every 110 um. After legalization four kinds are up to 66.2 um from a spot of the logic
  area, over the 60 um reach, since the cover does not yet account for legalization.
* The base has two `aclk` spare flops beside the register file; a cover of every `aclk` flop
  (design review U2) is written but was not carried to sign-off.
* The respin is not signed off, and the layout XOR, its scan shift and its reset check have not run
  on the current base (runs/respin_run.rst). The release run has not been made.
* The hand-off views of the respin take the base's SRAM views; the abstract LEF opens the keep-out,
  and the hand-off SDCs hold the port budgets resolved against this layout.
* Detailed routing takes about an hour, of which the antenna rounds after the first route take half.
* The metal density rules are not checked, since the block has no metal fill; fill is left to the
  chip's top level.
* The base's stop rule can run one global iteration past the first zero syndrome (design review T1).
* Five mutants cannot be reached from the ports with the generated schedule (doc/verification.rst).
* The `rtl` check proves all but 78 of 28,324 compare points; those 78 rely on its 64 random runs of 20,000 cycles.
* The bench cannot print the SISO, LDPC and stall cycles of one iteration, since it may not look
  inside the design. The unit benches print them (307, 205 and 0).
