Release run: a clean clone to sign-off
=====================================

This run built the base from a clean clone of the repository into an empty build folder, every
stage at 8 threads, with an empty ``HOME``, and ended in ``make signoff SIGNOFF_FLAGS=--record``. It
carries three changes since the closure run (run record *Closure run*): the SRAM output guides of the ECO
round (run record *SRAM output detour*), spares fixed on free sites with ``aclk`` clusters along the
whole register file, and an ECO round for hold in scan shift mode.

.. image:: final_layout.png

How the run went
----------------

The clone was made at commit 38a1df7 and ``make signoff`` ran from synthesis. While it ran, the
checkout was moved forward four times, each time before the stages that the new commit touched had
started; the content stamps then reran only the stages whose inputs had changed:

================= ================================================================================
commit            what it changed, and what ran again
================= ================================================================================
4988763           change scripts and layout XOR only; pulled before any respin stage ran
af2c8f4           ECO rounds (slew repair, shift-mode hold round); the first base had failed
                  sign-off with one net at 0.530 ns slew and one shift-mode hold miss of
                  -0.006 ns at ff. The ECO stages ran again from the routed database.
a814225           ECO round releases resized cells; the ECO of af2c8f4 had left ``_63934_``
                  overlapping a neighbour and the finish step stopped (DPL-0005). The ECO stages
                  ran again, then the final database, GDS, hand-off views and sign-off.
2666ec7, 7a7ac6b  respin retry and the own check's share target; no base stage ran again
================= ================================================================================

So the signed-off base is that of commit a814225 and later; synthesis to detailed routing ran once,
from 38a1df7, whose flow files for those stages are unchanged since.

Stage times (seconds, from ``build/ppmd/logs/*.time``): synthesis 42, floorplan, grid and scan
replacement 5, global placement 453, spares and scan stitching 59, detailed placement 35, clock tree
135, global route 386 and shift hold 31, detailed route 3,490, extraction and the two ECO rounds 853,
final database, GDS and hand-off views 150. About 95 minutes from an empty folder to the hand-off
views, on a machine shared with other runs.

Placement, tree and routing
---------------------------

.. code-block:: text

   spares: 417 clusters cover the logic area within 53.0 um, worst 55.3 um from the logic area to the nearest centre
   spares: 60.2 um from (1307.0, 435.0) to a spare, cluster 425 added there
   spares: 59.5 um from (1087.0, 1469.0) to a spare, cluster 426 added there
   spares: 427 clusters, 8 with the flop on aclk, 26713 um2 = 4.71% of 566826 um2 of standard cells
   detail_place: setup slack 2.688 ns, total negative 0.0 ns, hold slack 0.048 ns, 62796 cells, 568948 um2
   8_cts: ss_100C_1v60 setup 1.467 (TNS 0.000) hold 0.331, ff_n40C_1v95 setup 4.609 (TNS 0.000) hold 0.099
   9_groute: ss_100C_1v60 setup 1.162 (TNS 0.000) hold 0.246, ff_n40C_1v95 setup 4.483 (TNS 0.000) hold 0.055
   global_route: overflow 0 after the first route, 10 antenna violations left
   eco: _63934_ resized to sky130_fd_sc_hd__a22oi_2, released for legalization
   eco: 37 nets rerouted                                  (functional round: 1 slew fix, 16 hold buffers)
   eco: 2 nets rerouted                                   (shift round: 1 hold buffer, worst 0.026 -> 0.051 ns)
   eco: 0 routing violations, 0 antenna violations

The same placement, built a second time in another folder, gave a byte-identical placed DEF.

Sign-off of the base
--------------------

.. code-block:: text

   SIGNOFF PASS ppmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_codeword_cycles=5341 synth_cells=49350 die_area_um2=3.7272e+06 core_area_um2=3.6776e+06
            cell_area_um2=6.5017e+05 wire_length_um=2.6767e+06 power_mw=113.4 period_ns=13.333
            setup_slack_ns=1.4558 hold_slack_ns=0.050864 timed_endpoints=40315 exceptions=12

``lock`` is not applicable in the clone, which has no lock folder beside it; ``record`` wrote the
figures that are committed in runs/signoff.csv. Electrical: 0 pins over slew or capacitance at any
corner in either mode (``u_post0.u_macro/dout1[0]`` guided by the ECO round). DRC, LVS and antennas
clean; IR drop 0.086% (1.54 mV); clock latency 4.13 ns at ss, port skew 0.35 ns, clock slew 109 ps.

The project's own checks (``make checks``):

.. code-block:: text

   FAIL chain_clocks: chain 6: 1346 on clk, 1 on aclk
   PASS spare_share: 26778 um2 = 4.12% of 650167 um2 of standard cells, limit 3%
   OPEN spare_nand2: 427 cells, ..., worst distance 60.1 um at (2395, 1284), limit 60 um
   PASS spare_nor2 59.1 um, spare_inv 58.1 um, spare_mux2 58.5 um, spare_xor2 60.0 um, spare_flop 57.1 um
   PASS spare_flops: 427 spare flops, 9 on aclk, 0 faults
   check_floorplan: 31 passed, 1 open, 1 failed
   scan_shift_sim: 9 passed, 0 failed (67 s)
   XCHECK PASS (2678 output checks, 0 unknown)

The check then still passed any share of at least 3%; commit 7a7ac6b makes the share a target (3%
within 0.3 points), under which 4.12% is the open row ``spare_share``. The check at commit fbdabc0 on the same final database, with the pending rows:

.. code-block:: text

   OPEN chain_clocks: chain 6: 1346 on clk, 1 on aclk
   OPEN spare_share: 26778 um2 = 4.12% of 650167 um2 of standard cells, target 3% within 0.3 points
   OPEN spare_nand2: 427 cells, 0.25% of the standard-cell area, worst distance 60.1 um at (2395, 1284), limit 60 um
   check_floorplan: 30 passed, 3 open, 0 failed

``chain_clocks`` fails:
the clock tree stage moved the clock pin of ``spare_116_flop``, stitched on ``clk`` in chain 6, to an
``aclk`` leaf beside the register file. It is a listed miss (signoff/pending, ``chain_clocks``).

Second base with the clock tree fix (stopped)
---------------------------------------------

``flow/cts.tcl`` was corrected so that a slow spare clock pin moves only within its own clock's tree
(15 pins moved instead of 16, 63 given a buffer of their own), and the stages from the clock tree ran
again from the release run's placement in a second folder. Global route was as before (setup
+1.165 ns, hold +0.054 ns at ff, overflow 0) and detailed routing finished, but the functional ECO
round stopped in its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ldpc.u_sched.pop_index_q\[6\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: eco.tcl, 237 DRT-1231

The pin's net was not one that the round touched. The cure, removing that net's wires as well before
the round routes again, is not written, and the correction of ``flow/cts.tcl`` is not in the
repository, since the committed flow must rebuild the signed-off base; both are the first items for
the next base.

Release verdicts
----------------

``signoff run --release`` applies the release bars, under which an open item fails, and compares the
run's figures with runs/signoff.csv (``record``). It ran in the release run's folder at commit 7a7ac6b:

.. code-block:: text

   signoff run signoff/ppmd.toml -j 4 --release
   SIGNOFF PASS ppmd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/ppmd_change1.toml -j 6 -D base=build/ppmd --release
   SIGNOFF PASS ppmd_change1: 30 passed; not applicable: lock, rebuilt, levels, faults

The respin (both changes) has no database, so ``signoff/ppmd_respin.toml`` was not run. The pending
rows of the project's own checks (``spare_share``, ``spare_nand2``, ``chain_clocks``) are not
signoff's items, so the release bars do not see them; they stay open in signoff/pending and the
README.

The respin on this base
-----------------------

See the run record *Respin run on the release run's base*.
