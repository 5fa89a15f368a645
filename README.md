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

![Final layout of the base, met1 to met4 (release run)](runs/final_layout.png)

**Status: the base is signed off; the respin is not.** The base of the release run
(runs/release_run.rst), built from a clean clone into an empty build folder (the checkout was moved
forward during the run, as that record lists), ended
`SIGNOFF PASS ppmd: 28 passed` (`signoff run --record`). `signoff run --release` on the same base then ended `SIGNOFF PASS ppmd: 29 passed`, the figures within 2% of the recorded ones. The project's own checks of
that base fail one item, `chain_clocks`: one spare flop of a `clk` chain hangs on an `aclk` leaf of the
clock tree (listed in `signoff/pending` with its cause; the scan shift simulation passes every chain).
The spare pool misses the requirements' 3% share (4.12%) and one point at the east edge is 60.1 um
from a NAND2 spare (open rows of the own check). Of the respin, Change 1 is made and routed on the
signed-off base with 6 spare gates; it is signed off (`SIGNOFF PASS ppmd_change1: 29 passed`, placement, base layers and pins frozen against the base, no cell added, removed, resized or moved) and
the layout XOR through li1 passes. Change 2 did not route clean in two tries, and a third was stopped (two
antenna violations and one via that changes li1; runs/respin_run.rst), so the respin revision has no
database, GDS or sign-off.

## RTL freeze

The RTL in `rtl/` is frozen as of this revision. A later change needs a reason from a report, a
review or a failing test. The outline, 2,400 x 1,553 um (3,727,200 um2), is derived from the 45%
utilization rule with the cell area measured on a routed database, in the specification (Floorplan),
and is a goal on `die_area_um2` in the locked limits (`signoff/ppmd.limits.toml`).

## Targets and results

Each figure names the run that produced it. "Release run" is the base built from a clean clone, at
commit a814225 for its last stages (runs/release_run.rst, sign-off figures in runs/signoff.csv);
"respin run" is the run of both change scripts on its final database (runs/respin_run.rst). Paths
through the SRAMs are estimates, since the SRAMs have a typical timing view only, which sign-off
derates by 10%.

| target | requirement | base | Change 1 | respin (both changes) | run |
|---|---|---|---|---|---|
| core clock, all corners, both modes | 13.333 ns | setup +1.456 ns at ss_100C_1v60, TNS 0 | setup +1.456 ns | not built | release run, respin run |
| hold | 0 or better | +0.051 ns at ff_n40C_1v95 (both modes) | +0.051 ns | not built | release run, respin run |
| slew and capacitance | 0.5 ns (SDC and SRAM inputs), Liberty limits | 0 pins over at every corner | 0 pins over | not built | release run, respin run |
| throughput at ten iterations | at most 7,000 cycles a codeword | 5,341 cycles | 5,341 cycles (bench) | 5,341 cycles (bench) | bench `test=workload`, respin bench |
| utilization of the area left after macros, halos and keep-out | 45% at RTL freeze | 46.8% on the final database (650,167 um2 in 1,388,202 um2) | same cells | | release run, `flow/check_floorplan.py` |
| outline | about 3:2 | 2,400 x 1,553 um (1.55), 3,727,200 um2, the locked goal | same | | release run |
| spare pool | 3% of cell area, every spot within 60 um of each kind | 4.12% (427 clusters of six cells, fixed in place; open); NAND2 60.1 um at one point (open), NOR2 59.1, inverter 58.1, MUX2 58.5, XOR2 60.0, flop 57.1 um | the base's pool | | release run, `flow/check_floorplan.py` |
| spare gates a change | at most 30, no cell added or moved | | 6 gates (2 NAND2, 2 NOR2, 2 inverters), worst 50.4 um from its logic | 14 or 15 gates and one `aclk` flop 22.2 um from its logic chosen; not routed clean | respin run |
| layers through li1 | identical to the base | | identical (layout XOR PASS, 33 layers) | not built | respin run, `scripts/layout_xor.py` |
| scan | full scan, chains on one clock each | 7 clk chains of 1,346 to 1,347 flops, 1 aclk chain of 124, all traced and shifted (9 passed); chain 6 holds one `aclk` spare flop (failed, listed) | | not built | release run, `scripts/scan_shift_sim.py` |
| no control output unknown after reset | four-state simulation | 0 unknown in 2,678 output checks | | not built | release run, `scripts/reset_xcheck.sh` |
| cells | about 37,000 (estimate) | 49,350 after synthesis | same | | `runs/synth_cells.rst` |
| static IR drop | 3% per rail | 0.086% (1.54 mV), fed from every met5 strap | | | release run |
| power | none | 113.4 mW on the workload at tt_025C_1v80 | | | release run |
| routing | signals on met1 to met4, keep-out clear | 0 router violations, 0 DRC markers, 0 antenna violations, no wire in the keep-out | 0 violations, 0 antennas, li1 kept by the script's via check | 2 antenna violations, 1 via changing li1 | release run, respin run |
| clock tree | | latency 4.13 ns at ss, port skew 0.35 ns, clock slew 109 ps | | | release run |
| bench coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | | | release run |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | | | release run |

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
empty `build/` the base takes about 95 minutes on 8 threads to its hand-off views (release run),
an hour of it in detailed routing, and its sign-off about 13 minutes more. A current build folder whose stamps still hold input paths is converted once with
`python3 flow/stamp.py --adopt build/ppmd`, which rewrites the stamp of every current stage without
rerunning it and lists the stages that are not current.

## Tools

The project needs the installed tools of this machine: Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the sky130A PDK with its SRAM macros, and the
`signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off. The project's own scripts cover what the command does not measure: utilization, the
spare pool, the keep-out, pin sides, scan chains and the four-state reset check.

## Known weaknesses

* The respin is not delivered: Change 2 leaves two antenna violations on the met2 side-area rule and
  one via that changes li1 in every try (runs/respin_run.rst, design review U4 and U9). Routing an
  antenna net on met1 and met2 alone, as the scripts do, moves the violation to met2; the jump to a
  higher layer beside the gate is not written. So no respin GDS, layout XOR, respin sign-off, respin
  scan shift or reset check exists on the release base.
* `chain_clocks` fails on the base: the clock tree stage may move a slow spare flop's clock pin to the
  nearest leaf of either tree, and moved `spare_116_flop` of chain 6 to an `aclk` leaf. The fix
  (moves within the pin's own tree) was taken through detailed routing in a second base, whose ECO
  round stopped on DRT-1231 on an untouched net; neither fix is in the flow yet (runs/release_run.rst).
* The spare pool is 4.12% of the cell area against the 3% of the requirements, because the 20 um
  strips need a cluster every 110 um (three attempts: 4.96%, 4.04%, 4.12%). `flow/spares.py` and the
  floorplan check use two rasters of the logic area; one point is 60.1 um from a NAND2 on the check's.
* The release run's checkout was moved forward four times while it ran, each before the stages that
  the new commit touched (runs/release_run.rst); no single uninterrupted `make signoff` from one
  commit has been run. `signoff run --release` passed on the base and on Change 1; the
  respin configuration was not run, since Change 2 has no database.
* The hand-off views of the respin take the base's SRAM views; the abstract LEF opens the keep-out,
  and the hand-off SDCs hold the port budgets resolved against this layout. Each corner's timing
  view is written in a session of its own.
* Detailed routing takes about an hour, of which the antenna rounds after the first route take half.
* The metal density rules are not checked, since the block has no metal fill; fill is left to the
  chip's top level.
* The base's stop rule can run one global iteration past the first zero syndrome (design review T1).
* Five mutants cannot be reached from the ports with the generated schedule (doc/verification.rst).
* The `rtl` check proves all but 78 of 28,324 compare points; those 78 rely on its 64 random runs of 20,000 cycles.
* The bench cannot print the SISO, LDPC and stall cycles of one iteration, since it may not look
  inside the design. The unit benches print them (307, 205 and 0).
