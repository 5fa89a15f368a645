# Muscatel-PPMD

Muscatel-PPMD is the serially concatenated PPM/LDPC decoder of a deep-space optical uplink receiver.
It takes photon counts of 16-ary PPM symbols from the slot synchronizer, iterates between a max-log
BCJR decoder for the accumulator and PPM trellis and a layered normalized min-sum decoder for a
rate-1/2 quasi-cyclic LDPC code of 1,024 bits, and sends 512 decoded bits per codeword to the frame
processor. It is one flat level, `ppmd`, in sky130hd with nine OpenRAM SRAMs, clocked at 75 MHz at
the slow corner (ss, 1.60 V, 100 C), with an AXI4-Lite register port at 37.5 MHz.

![Final layout, met1 to met4 (full run at 2,400 x 1,553 um)](runs/final_layout.png)

**Status: not signed off.** The full flow runs from RTL to GDS (`make signoff`), and its last run
ended `SIGNOFF FAIL ppmd (not signed off): 28 passed; failed: electrical`. Setup, hold, DRC, LVS,
antennas, IR drop, equivalence and the RTL comparison pass in both modes at every corner. The one
miss is slew: 2,668 pins over the 0.5 ns limit at the slow corner, worst 1.442 ns at an SRAM data
input, listed in `signoff/pending` with its cause. The record of the run is `runs/full_run.rst`.

## RTL freeze

The RTL in `rtl/` is frozen as of this revision. A later change needs a reason from a report, a
review or a failing test. The outline, 2,400 x 1,553 um (3,727,200 um2), is derived from the 45%
utilization rule with the cell area measured on a routed database, in the specification (Floorplan),
and is a goal on `die_area_um2` in the locked limits (`signoff/ppmd.limits.toml`).

## Targets and results

Each figure names the run that produced it. "Full run" is the last `make signoff` (runs/full_run.rst,
figures in runs/signoff.csv). Paths through the SRAMs are estimates, since the SRAMs have a typical
timing view only, which sign-off derates by 10%.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, all corners, both modes | 13.333 ns | setup +1.233 ns at ss_100C_1v60, TNS 0 | full run |
| hold | 0 or better | +0.057 ns at ff_n40C_1v95, +0.306 ns at ss | full run |
| slew, capacitance, fanout | Liberty and SDC limits | slew: 2,668 pins over 0.5 ns at ss (pending); capacitance and fanout pass | full run |
| throughput at ten iterations | at most 7,000 cycles a codeword | 5,341 cycles | bench `test=workload` |
| utilization of the area left after macros, halos and keep-out | 45% | 45.2% (623,488 um2 in 1,378,284 um2) | full run, `scripts/check_floorplan.py` |
| outline | about 3:2 | 2,400 x 1,553 um (1.55) | full run |
| spare pool | 3% of cell area, every spot within 60 um of each kind | 4.96% (418 clusters), worst 52.8 um | full run, `scripts/check_floorplan.py` |
| scan | full scan, chains on one clock each | 7 clk chains of 1,345 to 1,346 flops, 1 aclk chain of 124, all shifted | full run, `scripts/scan_shift_sim.py` |
| no control output unknown after reset | four-state simulation | 0 unknown in 2,678 output checks | full run, `scripts/reset_xcheck.sh` |
| cells | about 37,000 (estimate) | 49,350 after synthesis, 71,177 placed with taps, fill aside | `runs/synth_cells.rst`, full run |
| static IR drop | 3% per rail | 0.086% on VDD, fed from every met5 strap | full run |
| power | none | 111.4 mW on the workload at tt_025C_1v80 | full run |
| routing | signals on met1 to met4, keep-out clear | 0 router violations, 0 DRC markers, no wire in the keep-out | full run |
| bench coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | full run |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | full run |

The cell count is above the estimate of 37,000, mainly in the SISO (36,000 cells when synthesized
alone), because synthesis maps for delay. LANES stays at 16, since 8 lanes would double the LDPC
iteration to about 400 cycles and the codeword to about 7,500 cycles, over the 7,000-cycle
requirement. The IR drop is small because sign-off feeds the grid from every met5 strap, which are
the block's supply pins; the drop at the chip level depends on how the top connects them.

## Using the repository

The documents are in `doc/`: the specification (`doc/specification.rst`), the port and register
description (`doc/interface.rst`) and the design review (`doc/design_review.rst`). The bit-exact
reference model is `model/ppmd_model.py`, and `model/gen_code.py` and `model/gen_cases.py` generate the
code tables and the testbench's vectors from it.

The test command, which CI runs, is:

    make ci

It runs the model tests, the unit benches, `signoff run signoff/ppmd.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement,
`signoff run --early` on the placed database, and the floorplan and scan check with the case that
shows it failing. From a clean checkout it takes about 16 minutes.

`make place` builds the flow through detailed placement into `build/ppmd/`. `make signoff` builds
everything from the RTL to the GDS and the hand-off views (`build/ppmd/handoff/`: abstract LEF,
timing models and parasitics at each corner, netlist and both SDC files), then runs `signoff run
signoff/ppmd.toml` and the project's own checks of the final database (`make checks`). Each stage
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

* Slew at the slow corner misses after routing (signoff/pending). The last slew repair runs on
  global-route estimates, and the detailed routes and the antenna diodes added after it load about
  230 nets more than estimated.
* Detailed routing takes about an hour, of which the antenna rounds after the first route take half.
* The metal density rules are not checked, since the block has no metal fill; fill is left to the
  chip's top level.
* The stop rule can run one global iteration past the first zero syndrome (design review T1).
* Five mutants cannot be reached from the ports with the generated schedule (doc/verification.rst).
* The `rtl` check proves all but 78 of 28,324 compare points; those 78 rely on its 64 random runs of 20,000 cycles.
* The bench cannot print the SISO, LDPC and stall cycles of one iteration, since it may not look
  inside the design. The unit benches print them (307, 205 and 0).
* The flow's `flow/check_floorplan.py` and the CI check `scripts/check_floorplan.py` overlap.
