Base with the clock tree fix: ECO restart, a resize moved away, and the Change 2 antenna fix
============================================================================================

This record covers the runs that led from the release run (run record *Release run*) to the flow of the
second release run. All ran at 8 threads for the base stages and 4 for the change scripts, in a
build folder of their own that held the release run's flow from synthesis through placement (the
same content, so those stages did not rerun).

Clock tree stage: a spare flop's clock stays on its own tree
------------------------------------------------------------

The release run's own check failed ``chain_clocks``: ``flow/cts.tcl`` had moved the clock pin of the
slow spare flop ``spare_116_flop`` (chain 6, on ``clk``) to the nearest ungated leaf of either tree,
``clknet_4_5__leaf_aclk``. The stage now moves such a pin only to a leaf of its own clock's tree
(commit 8ee449d). Run from the clock tree stage: global route setup +1.165 ns at ss_100C_1v60, hold
+0.054 ns at ff_n40C_1v95, overflow 0; detailed route 0 violations, 0 antennas.

ECO round: DRT-1231, and why the retry runs in a new session
-------------------------------------------------------------

The ECO round's detailed route stopped 70% into its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ldpc.u_sched.pop_index_q\[6\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: eco.tcl, 237 DRT-1231

First fix (commit 7444c50, since replaced): catch the error, destroy the wires of the
nets on that cell (6 nets) and call ``detailed_route`` again in the same session. The route then ran
to its end but kept 20 shorts through all 20 iterations and both marker-reroute rounds:

.. code-block:: text

   route_retry: attempt 1 stopped on DRT-1231 at u_ldpc.u_sched.pop_index_q\[6\]$_DFFE_PN0P_/RESET_B; wires of 6 nets within 0 um of its cell destroyed, routing again
   [INFO DRT-0199]   Number of violations = 122.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 20.      (iterations 3 to 19 alike)
   eco: round 1, 21 nets of 20 markers routed again
   eco: round 2, 21 nets of 20 markers routed again
   eco: 20 routing violations, 0 antenna violations

The shorts lay on one column at x = 1931.93 um, y 544 to 676 um, on met1 and met2, between nets that
the round had not touched (and with VDD and VSS), 150 um from the stopped cell. Diagnosis: the
stopped route leaves state behind in the session's router that the second call does not clear.
Fix (commit a92b902): each ECO round now writes its unrouted database and routes it in a session of
its own (``flow/eco_route.tcl``). On DRT-1231 the wrapper in ``flow/route_retry.tcl`` destroys the
named cell's nets' wires (those within 5 um of it on a second stop at the same cell), writes the
database back and ends with exit code 3, and ``flow/backend.mk`` starts the route again, five
sessions at most. On the same database:

.. code-block:: text

   route_retry: stopped on DRT-1231 at u_ldpc.u_sched.pop_index_q\[6\]$_DFFE_PN0P_/RESET_B; wires of 6 nets within 0 um of its cell destroyed, the route starts again in a new session
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations, 0 antenna violations              (functional round)
   eco: 0 routing violations, 0 antenna violations              (shift round, 2 nets)

Sign-off of that base: a resize legalized 35 um away
----------------------------------------------------

``signoff run signoff/ppmd.toml -j 8`` on this base:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst _63936_/A1 0.5575 ns (at most 0.5), _63934_/Y 0.5574 ns (at most 0.5)
         fail slew/shift/ss_100C_1v60: 2 pins over; worst _63936_/A1 0.5575 ns (at most 0.5), _63934_/Y 0.5574 ns (at most 0.5)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL ppmd (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=1.483 hold_slack_ns=0.053655 power_mw=113.39 cell_area_um2=6.4996e+05

Every other check passed (timing, hold, DRC, LVS, antennas, IR, equivalence, rtl). The project's own
check passed ``chain_clocks`` for the first time: ``check_floorplan: 32 passed, 1 open, 0 failed``
(the open row is ``spare_share``, 4.12%); scan shift 9 passed; four-state reset check XCHECK PASS.

Diagnosis: the ECO's slew repair, with its 5% margin, resized ``_63934_`` from a22oi_1 to a22oi_2 and
released it for legalization. Its row is full there (1.38 um free to its left, a tap cell on its
right: 4.14 um for the 4.60 um of the new cell), so the legalizer moved it 34.9 um into another
row, and its longer output wire put the slew over the limit that the resize was to keep. The
release run had made the same move and passed by a few ps. Fix (commit e953d9a): a resized cell
keeps its row and takes its width from the free sites beside it, sliding left where needed;
where they are too few, the resize is undone and the cell keeps its place, with the slew that
the routed database had (within the limit, short of the margin).

That was not enough: with the resize undone, ``signoff run --only electrical,slack`` on the ECO's
result still failed ``_63934_/Y`` at 0.5354 ns (``_63936_/A1`` 0.5355 ns). The a22oi_1 drives 43 um of
wire (34.7 um on met3, 8.2 um on met2) to its one load, and the routed slew was already over the
limit in sign-off's extraction. Fix (commit 9fba638): where the resize is undone, the cell's output
is buffered beside it (``insert_buffer`` of a buf_1, which fits the 1.38 um gap beside the cell; a
buf_2 was legalized 16.8 um away in a trial and was not kept). On the same routed database:

.. code-block:: text

   eco: _63934_ resize to sky130_fd_sc_hd__a22oi_2 undone: 4.14 um free in its row, 4.60 um needed
   eco: _63934_ output buffered by eco_slew_buffer_1 instead
   eco: 25 nets rerouted
   route_retry: stopped on DRT-1231 at u_ldpc.u_sched.pop_index_q\[6\]$_DFFE_PN0P_/RESET_B; wires of 6 nets within 0 um of its cell destroyed, the route starts again in a new session
   eco: 0 routing violations, 0 antenna violations              (functional round)
   eco: 0 routing violations, 0 antenna violations              (shift round)

   signoff run signoff/ppmd.toml -j 4 --only electrical,slack
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=13.333 setup_slack_ns=1.4882 hold_slack_ns=0.053759

The DRT-1231 stop comes back on the same pin with the resize undone, so it does not come from that
cell; the restart in a new session clears it each time.

Change 2: a comb of guides for a net over an antenna ratio
----------------------------------------------------------

On the database that the release run's Change 2 left (run record *Respin run on the release run's base*), its two antenna nets
were routed again in a scratch copy:

* with the global router's incremental mode, restricted to met3 and met4: the guides came back
  unchanged (met2 193.2 um, met3 27.6 um for ``_34217_``), since in a fresh session that mode did not
  route the net again at all (with its guides destroyed it wrote none); both ratios stayed 711.53 and
  430.56 against 400. The release run's met1-and-met2 reroute had met the same fault;
* with ``repair_antennas -jumper_only`` after that mode: the same route, and the next detailed route
  stopped on DRT-1231 at ``spare_292_mux2/A1``;
* with a comb of guides written by the script (each pin's gcell from li1 to met3, met3 along the
  pin's row to one met4 trunk at the median column, the trunk across the pins' rows; commit
  d1749b9): ``0 routing and 0 antenna violations``, 5 vias that change li1 left for the later rounds.

Change 1 on the tree-fix base (its ECO with the buffered resize) then left one antenna violation in
four rounds: ``ldpc_parity_only`` into ``_77223_/A`` on the met3 side-area rule, ratio 1,813 against 400,
since that comb's met3 run along the pin's row to a trunk 158 um away stays on the gate until met4.
A second comb climbs each pin to met4 in its own gcell and joins the pins' columns by a met3 bus in a
row with no pin. With the bus in the row next to a pin's, the router joined the two guides and the
ratio was 619; with the bus a gcell row clear of every pin's (commit 42f470c):

.. code-block:: text

   eco1: round 5: ldpc_parity_only routed again along a comb of guides, 4 pin gcells, met3 bus of 158.7 um +2 gcells from the middle pin row
   eco1: round 5: 16 vias onto li1 added and 9 removed, 1 change the li1 mask
   eco1: round 5: 0 routing and 0 antenna violations

The base fixes are in the flow as of commit 9fba638; the second release run (run record *Second release run*)
builds the base and both revisions from a clean clone of that commit.
