Third release run: release 1.0 from one make signoff
====================================================

The run built the base and both respin revisions from a clean clone of commit c7b2f8b into an empty
build folder with one ``make signoff SIGNOFF_FLAGS=--record``, every stage at 8 threads, and then ran
``signoff run --release`` on each of the three sign-off configurations in the same folder. The
checkout was not moved during the run. Since the second release run the flow carries the change
scripts' slew-aware spare picks (run record *Respin with slew-aware spare picks on the second release
base*); no base stage changed.

.. image:: final_layout.png

How the run went
----------------

``make signoff`` started at 18:36:20 UTC and ended at 20:52:16 UTC with exit code 0. Stage times
(seconds, from ``build/ppmd/logs/*.time``): synthesis 43, floorplan, grid and scan replacement 8,
global placement 451, scan stitching 23, spares 36, detailed placement 32 and its pictures 72, clock
tree 140, global route 406 and shift hold 31, detailed route 2,676, extraction 32, functional ECO 50
and its route 240 (the session after DRT-1231), extraction 33, shift ECO 40 and its route 484, final
database 14, GDS 10, hand-off views 145. The base's hand-off views were written at about 20:00 UTC,
83 minutes after the start; the base's sign-off, the own checks and the respin then ran side by
side (``make -k -j 3``): Change 1 728 s, Change 2 794 s, and each revision's final database, GDS and
hand-off views about 3 minutes.

The base reproduced the second release run's base exactly: its routed, functional ECO and final
databases and its final DEF have the same MD5 sums as that run's. The two final GDS files have the
same size and differ only in the dates of their BGNLIB record and 502 BGNSTR records (compared record
by record). Change 1 and the respin reproduced the databases of the respin run of the slew fix
exactly (final databases and DEFs, same MD5 sums).

.. code-block:: text

   route_retry: stopped on DRT-1231 at u_ldpc.u_sched.pop_index_q\[6\]$_DFFE_PN0P_/RESET_B; wires of 6 nets within 0 um of its cell destroyed, the route starts again in a new session
   eco: 0 routing violations, 0 antenna violations              (functional round)
   eco: 0 routing violations, 0 antenna violations              (shift round)

Sign-off of the base
--------------------

.. code-block:: text

   signoff run signoff/ppmd.toml -j 4 --out build/ppmd/signoff --record
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_codeword_cycles=5341 synth_cells=49350 die_area_um2=3.7272e+06 core_area_um2=3.6776e+06
            cell_area_um2=6.4996e+05 wire_length_um=2.6752e+06 power_mw=113.39 period_ns=13.333
            setup_slack_ns=1.4882 hold_slack_ns=0.053759 timed_endpoints=40315 exceptions=12
   SIGNOFF PASS ppmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The base's rows of runs/signoff.csv came out unchanged. ``lock`` is not applicable in the clone,
which has no lock folder beside it.

The project's own checks (``make checks``):

.. code-block:: text

   OPEN spare_share: 26778 um2 = 4.12% of 649956 um2 of standard cells, target 3% within 0.3 points [pending: ...]
   check_floorplan: 32 passed, 1 open, 0 failed
   scan_shift_sim: 9552 flops, chains traced in the database: 0:1347 1:1347 2:1347 3:1346 4:1347 5:1347 6:1347 7:124
   scan_shift_sim: 9 passed, 0 failed (126 s)
   XCHECK PASS

The respin
----------

.. code-block:: text

   change1: try 1, spares given up: none
   eco1: 1 loads of eco1_iters_3_parity_clear put behind a repeater
   eco1: round 1: via L1M1_PR_MR of ldpc_converged put back at (2246.87, 833.17)
   eco1: round 3: 21 vias onto li1 added and 12 removed, 0 change the li1 mask
   eco1: 8 spare gates and 0 spare flops (4 inv, 2 nand2, 2 nor2), longest new connection 104.4 um

   change2: try 1, spares given up: none
   eco2: 1 loads of eco2_failure_clear put behind a repeater
   eco2: 1 loads of eco2_read_failure_2 put behind a repeater
   eco2: 2 loads of status_decoded put behind a repeater
   eco2: round 1: via L1M1_PR_MR of status_decoded put back at (2289.19, 842.35)
   eco2: 19 spare gates and 1 spare flops (1 flop, 8 inv, 6 mux2, 4 nor2, 1 xor2), longest new connection 230.6 um

Sign-off of both revisions, their layout XOR through li1 against the base, and the respin's scan
shift and reset check:

.. code-block:: text

   signoff run signoff/ppmd_change1.toml -j 4 -D base=build/ppmd --out build/ppmd_change1/signoff --record
   figures: synth_cells=49676 setup_slack_ns=1.4882 hold_slack_ns=0.053691 power_mw=113.39 wire_length_um=2.6758e+06
   SIGNOFF PASS ppmd_change1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   layout_xor: PASS, 33 layers through li1 identical, 160 s

   signoff run signoff/ppmd_respin.toml -j 4 -D base=build/ppmd --out build/ppmd_respin/signoff --record
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: synth_cells=49778 setup_slack_ns=1.4882 hold_slack_ns=0.053692 power_mw=113.39 wire_length_um=2.6768e+06
   SIGNOFF PASS ppmd_respin: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   layout_xor: PASS, 33 layers through li1 identical, 164 s
   scan_shift_sim: 9 passed, 0 failed (97 s)
   XCHECK PASS

``record`` wrote each revision's figures to runs/signoff.csv: Change 1's hold slack and wire length
changed from the second release run's Change 1 (0.053736 to 0.053691 ns, 2.67567e+06 to 2.67583e+06
um), since the change now uses other spares, and so did the respin's (0.053736 to 0.053692 ns,
2.67696e+06 to 2.67685e+06 um; the earlier rows came from the respin of the second release run,
which failed sign-off).

Release verdicts
----------------

``signoff run --release`` applies the release bars, under which an open item fails, and compares the
figures with runs/signoff.csv (``record``). Each ran in the run's folder at commit c7b2f8b, with the
figures that ``make signoff`` had just recorded:

.. code-block:: text

   signoff run signoff/ppmd.toml -j 3 --release --out build/ppmd/signoff_release
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ppmd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/ppmd_change1.toml -j 3 -D base=build/ppmd --release --out build/ppmd_change1/signoff_release
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ppmd_change1: 30 passed; not applicable: lock, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/ppmd_respin.toml -j 4 -D base=build/ppmd --release --out build/ppmd_respin/signoff_release
   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ppmd_respin: 30 passed; not applicable: lock, rebuilt, levels, faults

The three release runs ran from 20:29 to 20:49 (base), 20:41 to 21:04 (Change 1) and 20:53 to 21:11 UTC
(respin), partly side by side with the end of ``make signoff``.

What the README states against this run
---------------------------------------

The README's targets table takes its base figures from the second release run; this run gave the
same base figures (same databases, same sign-off figures). Its Change 1 and respin figures are those
of this run and of the respin run of the slew fix, which built the same databases.
