Second release run: one make signoff from a clean clone
=======================================================

The run built the base and both respin revisions from a clean clone of the repository into an empty
build folder, every base stage at 8 threads, with ``make signoff SIGNOFF_FLAGS=--record``. Since the
first release run (run record *Release run*) the flow carries the fixes of the run record *Base with the clock tree fix*: the
clock tree stage keeps a spare flop's clock on its own tree, each ECO round routes in a session of
its own and starts again after DRT-1231, a resize that cannot grow in its row is undone and its
output buffered, and the change scripts route a net over an antenna ratio along a comb of guides.

.. image:: final_layout.png

How the run went
----------------

The clone was made at commit 9fba638 and ``make signoff`` ran from synthesis, at 13:16 UTC. While
the base's ECO round ran, the checkout was moved forward twice; neither commit changes an input of a
base stage (``git diff --stat 9fba638 cbb2d97``: the change scripts' router ``flow/respin/route.py``,
their thread count in ``flow/respin.mk``, the design review and run records):

================= ================================================================================
commit            what it changed, and when
================= ================================================================================
1baf42f           the antenna comb with a met3 bus a row clear of the pins (run record *Base with the clock tree fix*);
                  pulled at 14:34, during the base's functional ECO round
cbb2d97           change scripts at 8 threads instead of 4; pulled at 14:41, during the shift round
================= ================================================================================

Stage times (seconds, from ``build/ppmd/logs/*.time``): synthesis 41, floorplan, grid and scan
replacement 7, global placement 465, detailed placement 32, clock tree 146, global route 370 and
shift hold 29, detailed route 2,850, extraction 35, functional ECO 56 and its route 290 (the time of
the last session; the first stopped on DRT-1231 and was started again), extraction 33, shift ECO 49
and its route 597, final database 14, GDS 10, hand-off views about 120. About 93 minutes from an
empty folder to the hand-off views; sign-off, the own checks and the respin then ran side by side.

The base reproduced the base of the run record *Base with the clock tree fix* exactly: its routed database and the
functional ECO round's database are byte-identical to that build's, and its placed DEF has the same
MD5 sum (299334fc98e8db95b735d4f428d1cfbb).

.. code-block:: text

   eco: _63934_ resize to sky130_fd_sc_hd__a22oi_2 undone: 4.14 um free in its row, 4.60 um needed
   eco: _63934_ output buffered by eco_slew_buffer_1 instead
   route_retry: stopped on DRT-1231 at u_ldpc.u_sched.pop_index_q\[6\]$_DFFE_PN0P_/RESET_B; wires of 6 nets within 0 um of its cell destroyed, the route starts again in a new session
   eco: 0 routing violations, 0 antenna violations              (functional round)
   eco: 0 routing violations, 0 antenna violations              (shift round)
   detail_route: 0 routing violations, 0 antenna violations

Sign-off of the base
--------------------

.. code-block:: text

   SIGNOFF PASS ppmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_codeword_cycles=5341 synth_cells=49350 die_area_um2=3.7272e+06 core_area_um2=3.6776e+06
            cell_area_um2=6.4996e+05 wire_length_um=2.6752e+06 power_mw=113.39 period_ns=13.333
            setup_slack_ns=1.4882 hold_slack_ns=0.053759 timed_endpoints=40315 exceptions=12

``lock`` is not applicable in the clone, which has no lock folder beside it; ``record`` wrote the
figures that are committed in runs/signoff.csv. Electrical 19 of 19 (no pin over its slew or
capacitance limit at any corner in either mode), DRC 3 of 3, LVS 11 of 11, antenna 1 of 1, IR drop
0.09% (1.54 mV), clock latency 4.06 ns at ss, port skew 0.35 ns, clock slew 106 ps, line coverage
99.6%, branch coverage 99.4%, mutants 29 of 30 and 16 of 20 in control.

The project's own checks (``make checks``):

.. code-block:: text

   PASS chain_clocks: chains 0 to 6 on clk, chain 7 on aclk
   OPEN spare_share: 26778 um2 = 4.12% of 649956 um2 of standard cells, target 3% within 0.3 points [pending: ...]
   PASS spare_nand2: 427 cells, 0.25% of the standard-cell area, worst distance 59.4 um at (2393, 1284), limit 60 um
   PASS spare_nor2 58.2 um, spare_inv 58.1 um, spare_mux2 58.2 um, spare_xor2 59.5 um, spare_flop 57.3 um
   PASS spare_flops: 427 spare flops, 8 on aclk, 0 faults
   check_floorplan: 32 passed, 1 open, 0 failed
   scan_shift_sim: 9 passed, 0 failed (147 s)
   XCHECK PASS (2678 output checks, 0 unknown)

The respin on this base
-----------------------

``make signoff`` built Change 1 at 8 threads (``flow/respin.mk``) beside the base's sign-off, at
commit cbb2d97. Every try routed clean of routing and antenna violations, and every try ended with vias that change li1,
so the change stopped after its three tries and the respin (Change 2 on Change 1) was not built:

.. code-block:: text

   change1: try 1, spares given up: none
   eco1: round 1: 0 routing and 1 antenna violations
   eco1: round 2: ldpc_parity_only routed again along a comb of guides, 4 pin gcells, met3 bus of 158.7 um +2 gcells from the middle pin row
   eco1: round 2: 0 routing and 0 antenna violations
   eco1: round 3: 16 vias onto li1 added and 9 removed, 1 change the li1 mask
   eco1: 1 vias change li1; spare_305_nand2, 14.1 um from the nearest, is given up for the next try
   change1: try 2, spares given up: spare_305_nand2
   eco1: round 2: 17 vias onto li1 added and 10 removed, 1 change the li1 mask
   eco1: 1 vias change li1; spare_305_nor2, 14.2 um from the nearest, is given up for the next try
   change1: try 3, spares given up: spare_305_nand2,spare_305_nor2
   eco1: round 2: 20 vias onto li1 added and 14 removed, 3 change the li1 mask
   SystemExit: eco1: 0 routing and 0 antenna violations, 3 vias that change li1
   make[1]: *** [flow/respin.mk:86: build/ppmd_change1/eco.odb] Error 1

The antenna comb cleared the one antenna net (``ldpc_parity_only``) in its first use. The via left in
try 1 was found by the script's own li1 comparison, run again on the try's database: an old
``L1M1_PR_MR`` of ``ldpc_converged`` (the flag whose loads Change 1 moves) at (2246.87, 833.17) um,
which the new route no longer uses, so its li1 square leaves the mask; no new via of the change's
nets lies near it, which is the case that the script gives up a spare for. Design review U9.

A trial after the run appended the old via to the net's wire again: the next detailed route
dropped it, and appended after the route it broke the met1 minimum area (``drt::check_drc`` in DBU
over a 6 um box: ``Min Area ... net:ldpc_converged ... on Layer met1``), since the via's met1 pad
alone is smaller than the rule. Putting such a via back needs a met1 patch of minimum area that the
check passes.

The scripts then put such a via back on the net that holds its pin, with a 0.3 um met1 stub, after
each round's route, judged by a design-rule check of its surroundings (commit 0364d67). On a copy
of try 1's database, routed once more, that gave 0 markers and 0 li1 changes, and the respin stage ran again in the same folder,
after ``git pull`` to commit 0364d67, with ``make -k -j 2 signoff-respin SIGNOFF_FLAGS=--record``
(the base was not rebuilt; its stamps were current):

.. code-block:: text

   change1: try 1, spares given up: none
   eco1: round 1: via L1M1_PR_MR of ldpc_converged put back at (2246.87, 833.17)
   eco1: round 1: 0 design-rule markers within 3 um of the vias put back
   eco1: round 1: 0 routing and 1 antenna violations
   eco1: round 3: 16 vias onto li1 added and 8 removed, 0 change the li1 mask
   eco1: round 3: 0 routing and 0 antenna violations
   eco1: 6 spare gates and 0 spare flops (2 inv, 2 nand2, 2 nor2), worst distance 50.4 um

   eco2: irq_failure: spare_423_flop (flop) 22.2 um from its logic
   eco2: round 1: via L1M1_PR_MR of status_decoded put back at (2289.19, 842.35)
   eco2: round 1: 0 design-rule markers within 3 um of the vias put back
   eco2: round 1: 0 routing and 2 antenna violations
   eco2: round 2: _34217_ routed again along a comb of guides, 3 pin gcells, met3 bus of 27.6 um +2 gcells from the middle pin row
   eco2: round 2: spare_423_q routed again along a comb of guides, 5 pin gcells, met3 bus of 20.7 um +2 gcells from the middle pin row
   eco2: round 2: 38 vias onto li1 added and 25 removed, 0 change the li1 mask
   eco2: round 2: 0 routing and 0 antenna violations
   eco2: 14 spare gates and 1 spare flops (1 flop, 3 inv, 5 mux2, 1 nand2, 4 nor2, 1 xor2), worst distance 40.4 um

Change 1's sign-off:

.. code-block:: text

   signoff run signoff/ppmd_change1.toml -j 4 -D base=build/ppmd --record
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        6 of 6 items passed
   figures: synth_cells=49676 cell_area_um2=6.4996e+05 power_mw=113.39 setup_slack_ns=1.4882 hold_slack_ns=0.053736
   SIGNOFF PASS ppmd_change1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. code-block:: text

   scripts/layout_xor.py build/ppmd/final.gds build/ppmd_change1/final.gds --threads 4
   layout_xor: PASS, 33 layers through li1 identical, 179 s

The respin's sign-off, layout XOR, scan shift and reset check:

.. code-block:: text

   signoff run signoff/ppmd_respin.toml -j 4 -D base=build/ppmd --record
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 11 pins over; worst spare_292_mux2/A1 1.022 ns (at most 0.5), _72854_/Y 1.022 ns (at most 0.5)
         fail slew/func/tt_025C_1v80: 3 pins over; worst spare_292_mux2/A1 0.5824 ns (at most 0.5), _72855_/A3 0.5824 ns (at most 0.5)
         (the same in shift mode)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: synth_cells=49778 setup_slack_ns=1.4882 hold_slack_ns=0.053736 power_mw=113.39
   SIGNOFF FAIL ppmd_respin (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

   layout_xor: PASS, 33 layers through li1 identical, 170 s
   scan_shift_sim: 9 passed, 0 failed (95 s)
   XCHECK PASS

The 11 pins lie on three nets of Change 2 (``max_slew.rpt`` at ss): ``_34217_``, the read decode that
the change taps, from ``_72854_`` to ``spare_292_mux2/A1`` (1.022 ns); ``_34167_`` from ``_72776_`` to
``spare_292_mux2/S`` (0.837 ns); and ``spare_423_q``, the new flag flop's output, to
``spare_420_nand2/B``, ``spare_419_nor2/B``, ``spare_423_mux2/A0`` and the scan input of
``u_regs.irq_status`` (0.606 ns). ``spare_292_mux2`` sits about 130 um from the decode that it taps and
``spare_420_nand2`` about 190 um from the flop: the script takes each gate by its loads and does not
estimate the new nets' slew before routing (design review U1). The respin is not signed off.

Release verdicts
----------------

``signoff run --release`` applies the release bars, under which an open item fails, and compares the
run's figures with runs/signoff.csv (``record``). It ran in the run's folder after ``make signoff``,
at commit cbb2d97:

.. code-block:: text

   signoff run signoff/ppmd.toml -j 4 --release --out build/ppmd/signoff_release
   SIGNOFF PASS ppmd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Change 1, after its sign-off in ``make signoff-respin`` at commit 0364d67:

.. code-block:: text

   signoff run signoff/ppmd_change1.toml -j 8 -D base=build/ppmd --release --out build/ppmd_change1/signoff_release
   SIGNOFF PASS ppmd_change1: 30 passed; not applicable: lock, rebuilt, levels, faults

``signoff/ppmd_respin.toml`` was not run with ``--release``, since the respin fails sign-off. The pending row of the project's own checks (``spare_share``) is not
one of signoff's items, so the release bars do not see it; it stays open in signoff/pending and the
README.

Summary: the base is signed off from one ``make signoff`` of a clean clone (SIGNOFF PASS, and the
release verdict SIGNOFF PASS), with the own checks passing but for the spare share. Change 1 is
signed off on it from ``make signoff-respin`` at commit 0364d67, with the layout XOR clean. The
respin (both changes) is built, with its layout XOR, scan shift and reset check clean, and fails
sign-off on slew.

