Closure run: slew, spare pool and clock tree
============================================

The full run at the frozen outline (run record *Full run at the frozen outline*) failed sign-off on slew alone: 2,668 pins over
the SDC's 0.5 ns at ss_100C_1v60, worst 1.442 ns at ``u_slot0.u_macro/din0[14]``. This run fixes the
slew at its causes, rebuilds the spare pool and balances the register tree, on the same RTL, outline
and constraints. It started from the floorplan (the tap change), every stage at 8 threads, and ended
in ``make signoff`` with ``signoff run signoff/ppmd.toml --record``.

.. image:: final_layout.png

Slew
----

The violators of the full run were read pin by pin against the routed database
(``max_slew.rpt`` of its sign-off, 2,659 distinct pins on 221 nets):

========================= ============ ====== ======
slew at ss_100C_1v60 (ns) SRAM input   diode  other
========================= ============ ====== ======
0.5 to 0.6                17           765    397
0.6 to 0.8                24           863    20
0.8 to 1.0                6            424    2
1.0 to 1.5                9            132    0
worst                     1.442        1.089  0.931
========================= ============ ====== ======

Three causes stood out. The worst nets were single-sink nets into SRAM data and address pins, driven
by a buf_12 or buf_16 over 1.1 to 1.7 mm of routed wire where the estimate had 0.6 to 0.9 mm: the
port-0 pins face the die edge, and the route runs through the 60 um gap and around the macro. The same
nets carried 40 to 114 antenna diodes each, added by the antenna rounds after the last slew repair,
because the SRAM views give each input a small gate area. Long repeater chains elsewhere spaced their
buf_12 stages 1.1 to 1.2 mm apart, and the extracted wire capacitance came out up to 26% above the
global-route estimate on straight nets. Half the rows of the 20 um strips in the gaps and moats had no
tap cell, so a repeater could not be legalized there (the earlier ECO trial had left 37 cells untapped).

The fixes, all before routing:

* Every row without a tap gets one at its middle (817 rows), so the gaps and moats hold repeaters and
  spares, and the ECO round no longer copies the gap blockages as hard ones.
* Each SRAM input is buffered with a buf_4 just beyond the halo beside its pin (446 pins; 53 tied pins
  are left). The pin net is a few microns long and dont_touch, so the long wire and its diodes sit on
  the buffer's gate, and repair buffers the rest of the way on the estimate.
* ``repair_design`` runs with ``-max_wire_length 600`` at placement and global route, with margins of
  20% (placement) and 30% slew, 20% capacitance (global route).
* Antenna repair opens dont_touch nets for its diodes, since it stops on them (ODB-0373), and still
  runs before the last ``repair_design`` of global route, with a ratio margin of 30.

On the flow's own extraction of the routed database (``eco_electrical_before.rpt``) no pin was over
the slew limit, and sign-off found none at any corner in either mode.

One capacitance miss is left: ``u_post0.u_macro/dout1[0]`` carries 37.67 fF at ss_100C_1v60 against
the SRAM's 27.56 fF. Its capture flop sits 22 um above the pin, but the route leaves the pin on met3
110 um to the west and comes back on met1. A first run showed that a capacitance margin at global route
rebuffered such read data nets away from the pin (60 fF on the estimate), so those nets are now kept
from rebuffering. The ECO round then routes a read data net over its limit again from a new global
route, which chose the same detour. The item is in signoff/pending.

Spare pool
----------

The pool now holds one NAND2, NOR2, inverter, MUX2 and XOR2 at drive 1 and one sdfrtp_1 a cluster
(62.6 um2, against 73.8 um2 before), placed by a greedy cover of a 4 um sample of the logic area
within 53 um. The cover needs 417 clusters, the lattice of the full run 418. A cover at 55 um took
412 and left cells up to 59.2 um away before legalization, so 53 um leaves the margin. The strips
along the die edges, in the gaps and around the macros need a cluster about every 110 um, which sets
the size, so the share stays above 3% (signoff/pending). Every lattice flop runs on ``clk``; two
clusters beside the register file run on ``aclk``. After legalization the NOR2 (59.0 um) and the flop
(58.2 um) hold the 60 um reach, but the NAND2 (60.8 um), inverter (66.2 um), MUX2 (65.6 um) and XOR2
(65.8 um) do not: the legalizer moved spares next to the fixed read capture flops above the south
macros' halo by up to 10 um. The cover has to be computed on the legalized places, which is left open.

======================== ============== ==============
                         full run       this run
======================== ============== ==============
clusters                 418            419
cells a cluster          9              6
share of cell area       4.96%          4.04%
worst distance, any kind 52.8 um        66.2 um
======================== ============== ==============

A cover of every ``aclk`` flop by its own clusters (8 instead of 2, design review U2) reached global
routing in a second copy of this run (overflow 0, setup +1.151 ns, hold +0.059 ns) and was stopped in
detailed routing, so that the base and the respin could both finish in this session.

Clock tree and hold
-------------------

Clock arrivals of the full run's database were read at every register clock pin. At ss_100C_1v60 the
flops behind the clock gates (SISO and LDPC, 85% of them) arrived at 4.24 to 4.27 ns on the median,
the ungated register tree (controller, output unit, read capture flops, spares) at 4.50 to 4.72 ns.
At ff_n40C_1v95 the gap was 0.27 ns, as the hold path of ``spare_001_flop/SCD`` shows (launch at
1.62 ns from a gated leaf, capture at 1.90 ns on ``clk_regs``, behind three delay stages that the
tree builder put on that root). Of the 471 hold buffers, 191 sat on spare flops' scan inputs, and 93
at SRAM inputs.

After the tree, delay stages now come off the root of the ungated register tree while it runs more than
0.2 ns after the mean of ``clk`` at the slow corner, and a slow spare clock pin joins a neighbour's
leaf net within 60 um before it gets a clock buffer of its own (15 moved, 50 buffered).

================================= =========== ================= ================
on the same placement             as built    one stage off     two stages off
================================= =========== ================= ================
ungated tree after mean of clk    0.527 ns    0.341 ns          0.155 ns
hold buffers at the tree stage    536         (not built)       483
spare scan inputs among them      201                           54
================================= =========== ================= ================

A third stage (-0.248 ns) overshot and gave 610 hold buffers, with 324 on functional scan inputs, so the
threshold stops at half a stage. The mean arrival of ``clk`` at ss_100C_1v60 fell from 4.24 to 4.16 ns.
The remaining hold buffers sit mostly on scan inputs between neighbouring flops of different branches.

Stages
------

================ ====== ========== ============ ============ ========== ======= ==============================
stage            cells  area (um2) setup, ss    hold, ff     overflow   minutes note
================ ====== ========== ============ ============ ========== ======= ==============================
placement        62,738 568,396    +2.703 ideal +0.048 ideal 0          12      446 SRAM input buffers
clock tree       64,950 609,062    +1.453       +0.100                  3       483 hold buffers
global route     67,575 649,779    +1.151       +0.066       0          9       8 antennas left, 13 slew/cap
detailed route                                               0 DRC      60      0 antennas
ECO round                          +1.366       +0.023       0 DRC      6       11 nets routed again
sign-off                650,270    +1.449       +0.054       0 DRC      18      one capacitance pin open
================ ====== ========== ============ ============ ========== ======= ==============================

Verdict
-------

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_post0.u_macro/dout1[0] 37.72 fF (at most 27.56)
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 1086 s
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 6.5027e+05, recorded as 6.2349e+05 (within 1.25e+04)
           fail excepted_endpoints: 1940, recorded as 1926 (within 0.02)
   figures: bench_codeword_cycles=5341 synth_cells=49350 die_area_um2=3.7272e+06 core_area_um2=3.6776e+06 cell_area_um2=6.5027e+05 wire_length_um=2.6771e+06 power_mw=113.46 period_ns=13.333 setup_slack_ns=1.4489 hold_slack_ns=0.054098 timed_endpoints=40314 exceptions=12 excepted_endpoints=1940 max_delays_ns=63.333
   SIGNOFF FAIL ppmd (not signed off): 28 passed; failed: record; open: electrical; not applicable: frozen, rebuilt, levels, faults

The record check compares with runs/signoff.csv of the full run, whose cell area the repair margins and
SRAM input buffers raised by 4%. A second run with ``--record`` on the same database renewed runs/signoff.csv
and ended ``SIGNOFF OPEN ppmd (not signed off): 28 passed; open: electrical; not applicable: frozen,
rebuilt, levels, faults, record``.

The project's own checks on the final database (``make checks``): the floorplan, keep-out, pin, chain
and spare-name checks pass, the spare share is 4.04% (26,280 um2 of 650,267 um2), and four spare kinds
are over 60 um after legalization (listed open in signoff/pending); the scan shift simulation passed
9 of 9 and the four-state reset check found 0 unknown outputs in 2,678 checks.

What was not checked
--------------------

A first sign-off of this run's database before the capacitance reroute in the ECO round was stopped
during drc, with every other check passed but electrical (the same pin, and the pending slew row
reported as no longer needed). Metal density is not checked, since fill is left to the chip.
