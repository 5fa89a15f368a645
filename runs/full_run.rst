Full run at the frozen outline
==============================

``make signoff`` took the design from synthesis to GDS on the 2,400 x 1,553 um die that the
utilization rule gives at RTL freeze (specification, Floorplan), wrote the hand-off views, ran
``signoff run signoff/ppmd.toml --record`` with every check in both modes at all three corners, and
ran the project's own checks. Every stage ran with 8 threads. A run on the earlier 1,530 um die with
the same scripts was stopped during the antenna rounds of detailed routing once the outline had been
derived. Its global route missed setup by 1.11 ns at ss_100C_1v60 (TNS 2.6 ns) where the taller die
gave +1.17 ns, so the extra band height also relieved the detours of the east half.

.. image:: final_layout.png

The picture (``make snapshot``, ``flow/snapshot.py``) shows met1 to met4 and the cell outlines. The
keep-out at the north-east corner is empty.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL ppmd (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_codeword_cycles=5341 synth_cells=49350 die_area_um2=3.7272e+06 core_area_um2=3.6776e+06 cell_area_um2=6.2349e+05 wire_length_um=2.6523e+06 power_mw=111.41 period_ns=13.333 setup_slack_ns=1.2332 hold_slack_ns=0.057296

The record check wrote runs/signoff.csv in this run, so it compared nothing. The electrical miss is
listed in signoff/pending.

Stages
------

================ ====== ========== ============= ============== ============ ======= ========================
stage            cells  area (um2) setup, ss     hold, ff       overflow     minutes note
================ ====== ========== ============= ============== ============ ======= ========================
placement        63,309 563,255    +2.761 ideal  +0.048 ideal   0            14      42.3% by the flow's count
clock tree       65,508 603,560    +1.321        +0.100                      3       460 hold buffers
global route     68,747 617,300    +1.171        +0.054         0            5       15 antennas left
detailed route                                                  0 violations 60      10 antenna nets left
ECO round                                                       0 violations 15      9 SRAM inputs buffered
sign-off         71,177 623,488    +1.233        +0.057         0 DRC        18      cells with taps
================ ====== ========== ============= ============== ============ ======= ========================

Timing before sign-off is the flow's estimate with both corners loaded. The clock latency is 4.12 ns
at ss_100C_1v60, the skew 0.61 ns, the skew at port registers 0.37 ns and the clock slew 114 ps at
the typical corner.

Detailed routing reached 0 violations in its first pass. Three antenna rounds followed, each a repair
of 5 iterations and another detailed route, and placed 2,268 diodes. They left 10 nets, 9 of them on
met4 into SRAM ``din0`` pins, because the SRAM views give each input only 0.06 um2 of gate area.

ECO round
---------

``flow/eco.tcl`` works on the routed database with the parasitics that ``flow/extract.tcl`` writes in
a session of its own. Sign-off on the routed database before the ECO (the same database, finished
and streamed outside ``build/ppmd``) gave:

.. code-block:: text

   SIGNOFF FAIL ppmd-t9 (not signed off): 27 passed; failed: antenna, electrical, record
   fail slew/func/ss_100C_1v60: 2389 pins over; worst u_slot0.u_macro/din0[14] 1.443 ns (at most 0.5)
   fail nets: 10 nets break an antenna rule: net10314 on met4 at u_post1.u_macro/din0[9] (ratio 11510.53, at most 9407.24) ...

The first version of the round also repaired slew and setup. The repair has no parasitics for the
nets it creates, and it freed resized cells for legalization, which moved some of them into the
untapped rows between macros:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2197 pins over; worst u_post2.u_macro/din0[30] 4.804 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 15 pins over; worst wire17002/X 204.1 fF (at most 81.49)
   fail taps: 37 cells lie on a well with no tap cell (LEF class CORE WELLTAP): place12842 at (1098.02, 1340.96) ...

The round now buffers only the SRAM inputs whose nets break an antenna rule and repairs hold, with the
macro gaps blocked while it legalizes. Its detailed route also got stuck at about 20 markers in the
first trials, so the nets of leftover markers are now routed again from their global routes.

========================== ================ ================ ================
figure                     before the ECO   first version    final
========================== ================ ================ ================
antenna nets               10               0                0
slew, pins over at ss      2,389            2,197            2,668
worst slew at ss           1.443 ns         4.804 ns         1.442 ns
capacitance, pins over     0                15               0
cells on untapped wells    0                37               0
setup, ss                  +1.232 ns                         +1.233 ns
hold, ff                   +0.037 ns                         +0.057 ns
========================== ================ ================ ================

The final round buffered 9 SRAM inputs, added 1 hold buffer and rerouted 20 nets. The slew misses
it leaves are the subject of the pending row: about 230 nets that the last slew repair at global
route judged on estimates, and the antenna diodes put on them afterwards. The next step is a slew
and capacitance margin in that repair.

Own checks
----------

``make checks`` on the final database: ``scripts/check_floorplan.py --routed`` passed 30 items
(utilization 45.2%, spare pool 4.96% with every point within 52.8 um of each kind, no cell, strap or
wire in the keep-out, pins on their edges), the four-state reset check on the final netlist ended
``XCHECK PASS`` with 0 unknown outputs in 2,678 checks, and the scan shift simulation traced and
shifted all 8 chains (1,345 to 1,346 flops on ``clk``, 124 on ``aclk``). Its first call in this run
stopped on a relative work folder, which was fixed, and it was run again on the same database.
