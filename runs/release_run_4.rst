Fourth and fifth release runs: the spare pool on a lattice
==========================================================

These runs carried a new spare pool (a staggered lattice in place of the greedy cover) through the
whole flow from clean clones, aiming at release 1.1. Neither reached it. The pool meets its targets
on the final database (3.02% of the cell area, every kind within 60 um), but the base's sign-off
failed ``electrical`` on seven clock pins and on one scan input without a port buffer, and Change 1
stops before routing on its own slew estimate. A sixth, development run with the fixes of both base
misses (continuing the fourth run's folder from the scan stitch on) passed every check of the base's
sign-off but the bookkeeping ones (section *Sixth run*). Release 1.0 (run record *Third release
run*) stays the signed-off release. Every stage ran at 8 threads.

The spare pool, before and after
--------------------------------

``flow/spares.py`` now puts the cluster centres on a staggered lattice of radius 55 um (specification,
*Scan and spare cells*): 36 offsets searched, points that others already cover dropped, points added
where a spot is out of reach, and clusters of three rows that keep each spare within about 3.5 um
of its centre. The ``aclk`` spare flops stand alone beside the register file, and the pool is sized
for 3% of the cell area expected on the final database (the other cells grown by 1.15 after the spare
stage; release 1.0 measured 1.154). The pictures are drawn by ``scripts/spare_map.py`` from the placed
databases (blue: a cluster with its flop on ``clk``; red: a spare flop on ``aclk``):

.. image:: spares_release_1_0.png

.. image:: spares_lattice.png

========================== ================================ ==========================================
figure                     release 1.0 (third release run)  lattice pool (fourth and fifth runs)
========================== ================================ ==========================================
clusters                   417 by the cover, 8 with an      302 by the lattice, 1 more for the share,
                           ``aclk`` flop, 2 added where a   1 added where a kind missed the reach: 304,
                           kind missed the reach: 427       and 8 lone ``aclk`` flops
share, final database      4.12% (26,778 of 649,956 um2)    3.02% (19,337 of 639,996 um2)
share, placed database     4.71%                            3.45% as placed, 3.01% of the area expected
NAND2, worst distance      59.4 um                          57.7 um
NOR2                       58.2 um                          57.5 um
inverter                   58.1 um                          57.6 um
MUX2                       58.2 um                          59.0 um
XOR2                       59.5 um                          58.8 um
flop                       57.3 um                          57.7 um
own checks, final database 32 passed, 1 open (spare_share)  33 passed, 0 open, 0 failed
========================== ================================ ==========================================

The distances are those of ``flow/check_floorplan.py`` on the final database (2 um raster of the
logic area to the nearest cell centre of each kind). The spare stage reported 302 lattice clusters
within 55.0 um (worst 54.9 um from a spot to a centre), and 538,510 um2 of cells at that stage.

How the runs went
-----------------

*Fourth run* (clean clone of 7834d45, started 00:54 UTC): synthesis to global route as expected
(global placement 460 s, spares 83 s, clock tree 149 s, global route 337 s), detailed route 3,088 s
with 0 violations. The functional ECO then stopped in its placement check (``DPL-0033``): the
detailed route's antenna repair had put two diodes against tie cells, ``ANTENNA_1817`` against
``spare_140_tie`` and ``ANTENNA_1744`` against ``u_post1.u_macro_16690``, inside the one-site padding
that keeps ``conb_1`` clear of npc.2. As read in the repair's source, it checks a new diode against the
diode's own padding only, and the route session set no padding. Fixed in commit 6ad5078: the route sessions set the
padding, each diode within a tie cell's padding is legalized again with every other cell held, and
both route stages check the placement. On the fourth run's routed database that step moved both
diodes by one site and the placement check then passed.

*Fifth run* (clean clone of 6ad5078, started 02:36 UTC) and a continuation of the fourth run's folder
at the same commit (from global route on, since the antenna script is an input of that stage) built
the same databases (``9_groute_func.odb`` and ``10_route.odb`` with the same MD5 sums). With the
padding set in the session the repair placed no diode inside a tie cell's padding. Detailed route
2,997 s (3,211 s in the continuation, which ran beside it), both ECO rounds with 0 routing and 0
antenna violations and no DRT-1231 stop (430 s and 245 s of routing).

Sign-off of the base
--------------------

The fifth run's ``make signoff SIGNOFF_FLAGS=--record`` ended at 04:21 UTC (base hand-off views at
04:05, 89 minutes after the start). Its final database and DEF have the same MD5 sums as the
continuation's. With the lock folder beside the clone, ``lock`` was judged and passed (3 of 3). The
base's sign-off, the same in both:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_leaf_120_clk_regs/A 0.6896 ns (at most 0.5), clock_pin_buffer_7816831/A 0.6866 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 7 pins over; worst clkbuf_leaf_120_clk_regs/A 0.6896 ns (at most 0.5), clock_pin_buffer_7816831/A 0.6866 ns (at most 0.5)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   SIGNOFF FAIL ppmd (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed (DRC, LVS, antennas, timing in both modes at all corners, IR, clock skew
and clock slew, the bench, equivalence). Before and after:

============================================ ============================ ==============================
figure (sign-off report)                     release 1.0                  lattice pool
============================================ ============================ ==============================
setup slack, ss_100C_1v60                    +1.488 ns                    +1.967 ns
hold slack, ff_n40C_1v95 (func / shift)      +0.054 / +0.054 ns           +0.047 / +0.047 ns
slew, ss, pins over 0.5 ns                   0                            7 (clock pins, worst 0.690 ns)
standard-cell area                           649,956 um2                  639,996 um2
utilization (own check)                      46.8%                        46.1%
cells placed                                 67,726                       66,853
wire length                                  2,675,233 um                 2,662,256 um
clock latency (mean clk arrival, ss)         4.063 ns                     4.000 ns
port skew, clk, ss                           0.355 ns                     0.331 ns
clock slew, tt                               106 ps                       112 ps
power, workload at tt                        113.4 mW                     111.8 mW
IR drop                                      0.086%                       0.086%
============================================ ============================ ==============================

The clock pins: ``clknet_5_30_0_clk_regs`` runs from ``clkbuf_5_30_0_clk_regs`` at (1855, 1074) to
seven loads along the west side of the keep-out, up to (2208, 1540), three of them clock buffers that
the tree stage gave to spare flop pins with no near leaf (``clock_pin_buffer_*``, clkbuf_2). Its
guides after global route were on met3 and met4 (met3 14, met4 5, plus the pin stacks), as
``-clock met3-met4`` asks. The detailed route's antenna repair found it over the ratio at
``clock_pin_buffer_7916832``, added ``ANTENNA_1877`` and rerouted the net, and the new guides are
mostly met1 and met2 (met1 22, met2 9, met3 3, met4 1): the routed net has 734 um of met1 and 711 um
of met2. At the tree stage the same pins were estimated at 0.39 to 0.40 ns; on the routed met1 and
met2 sign-off reads 0.69 ns. Why the repair's reroute leaves the clock layers was not found: a
clock net whose wires were destroyed, or whose load was reconnected, inside an incremental global
route kept its guides in a trial, and a repair with a 90% ratio margin on the routed database gave
no clear answer either. Candidate fixes for the next run: route the clock nets again on met3 and met4
after each antenna round, or keep the antenna repair after detailed routing off clock nets by
protecting them earlier (diodes at the global route stage, larger buffers than clkbuf_2 for the lone
clock pins).

``scan_in[3]``: the ports are buffered at global placement, when the scan inputs have no load yet,
so the scan stitch connected each chain's first flop straight to its port. Release 1.0 passed
``port_buffers`` only because repair had put a buffer or a hold buffer on every scan input; on this
placement chain 3 starts at ``spare_059_flop`` beside its pin and got none. ``flow/scan_stitch.py``
now gives every unbuffered scan input a buffer beside its pin (checked by running the stitch on the
fourth run's database: all eight inputs buffered); no run has taken it through sign-off yet.

Own checks and the respin
-------------------------

.. code-block:: text

   check_floorplan: 33 passed, 0 open, 0 failed
   PASS spare_share: 19337 um2 = 3.02% of 639996 um2 of standard cells, target 3% within 0.3 points
   scan_shift_sim: 9437 flops, chains traced in the database: 0:1330 1:1331 2:1330 3:1331 4:1330 5:1331 6:1330 7:124
   scan_shift_sim: 9 passed, 0 failed (99 s)
   XCHECK PASS

Change 1 stopped before routing in both runs (the fifth run's ``make signoff`` then ended with the
base's sign-off failed and no respin). Its new net ``eco1_iters_1_2_clear`` is driven by a
spare NOR2 and was estimated at 0.748 ns at ss. The slew repair put its far loads behind a spare
inverter pair, the estimate was still 0.535 ns, and a second repair of the same net stopped the
script with ``net eco1_iters_1_2_clear_repeat_n exists already``. With that naming fault fixed
(``flow/respin/eco.py`` numbers a second pair), a rerun on the same base took three repeater pairs,
from inverters up to 269 um away, and stopped on its estimate (0.905 ns on ``eco1_iters_1_2_clear``,
0.825 ns on a repeater's output). The lattice has one inverter a cluster about 95 um apart, so the
nearest free inverter to a driver is rarely beside it, which is the weakness of design review U10
made fatal. Change 2 and the respin's sign-off were not reached. A trial of the plan alone
(``ECO_PLAN_ONLY=1``) on the fifth run's final database, with NAND2 and NOR2 on tied inputs allowed as
repeaters beside the inverters, made it worse (1.386 ns after two rounds) and was not kept: the first
plan already takes its gates from two clusters 82 to 133 um from their inputs and loads, and the
size-1 NOR2 on ``eco1_iters_1_2_clear`` drives that wire at 0.748 ns. Directions for the next
attempt: a denser pool where the changes fall (the controller and the register file), spares of
drive 2 for the gates that drive far, or a repair that places one repeater pair along the wire
instead of taking the nearest free spare.

DRT-1231
--------

Release 1.0's ECO rounds stopped once each on DRT-1231 at ``u_ldpc.u_sched.pop_index_q[6]``/RESET_B.
What was found, on the routed database of the third release run: the pin's met1 runs from x =
2,073.225 to 2,076.955 um; its access points lie on the met2 tracks at or west of x = 2,076.67 um.
The base's route reached the pin from the east along its met1 bar, with a wire that starts at x =
2,076.9 um, which is 301 gcells of 6.9 um and, if the first iteration's workers are seven gcells
wide as we read the router, a worker boundary (43 x 48.3 um). In the router's source the message is
raised where a terminal's access points are collected for a worker and none lies inside it; a worker
east of that boundary holds the net's wire over the pin's east end and none of its access points.
This reading comes from the source and the geometry; the run was not traced inside the router. Ruled out: a moved neighbour (the cells around it are
the same before and after the ECO's placement), a grid via (the met4 strap's stack at x = 2,074.72 to
2,076.32 um sits on the VDD rail above the pin and leaves both ends of the pin open), a tap (the taps
nearby are in the rows above and below) and a fixed spare (none within 5 um). On the lattice base the
same flop stands at the same place, but its RESET_B net reaches the pin at y = 789.99 um, west of
that boundary, and neither ECO round stopped. The route-again step stays in ``flow/route_retry.tcl``,
since the cause lies in the router and can come back at any pin.

Sixth run: both base fixes
--------------------------

The fourth run's folder was brought to commit eb48cc3 (scan input buffers at the scan stitch) with
one more change in ``flow/cts.tcl``: the buffers that the tree stage gives to lone clock pins are
clkbuf_8 (0.426 um2 of gate) in place of clkbuf_2 (0.213 um2), so that the long upper branches they
hang on keep their antenna ratio after detailed routing. ``make signoff`` reran from the scan stitch
(04:18 to 05:51 UTC; a local CI run and the plan-only trial ran beside it). The cts change went into
the repository after the run, with a comment added and nothing else. Results:

.. code-block:: text

   cts: 89 clock pins given a buffer of their own
   detail_route: 0 routing violations, 0 antenna violations
   PASS  slew/func/ss_100C_1v60: 0 pins over; worst u_post3.u_macro/addr1[6] 0.1093 ns (at most 0.5)
   PASS  port_buffers: 0 ports meet logic with no buffer or pad between
   FAIL  electrical   19 of 21 items passed
           fail pending/slew/*: nothing fails under the pending row ppmd:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row ppmd:electrical:port_buffers: remove the row
   FAIL  record       14 of 16 items passed
           fail excepted_endpoints: 1906, recorded as 1910 (within 0.02)
           fail setup_slack_ns: 1.9539, recorded as 1.4882 (within 0.267)
   SIGNOFF FAIL ppmd (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults
   check_floorplan: 33 passed, 0 open, 0 failed
   PASS spare_share: 19337 um2 = 3.02% of 640777 um2 of standard cells, target 3% within 0.3 points
   scan_shift_sim: 9 passed, 0 failed (93 s)
   XCHECK PASS

The two ``electrical`` failures are the pending rows that nothing fails under any more; both rows
were removed after the run. ``record`` compares the figures with release 1.0's rows of
runs/signoff.csv, since the run was made without ``--record``: setup slack is 0.47 ns better and two
fewer endpoints are excepted. DRC, LVS, antennas, timing in both modes and every other check passed.
Setup +1.954 ns at ss, hold +0.050 ns at ff in both modes, 640,777 um2 of cells (46.2%), 112.2 mW,
clock latency 4.10 ns, port skew 0.34 ns, clock slew 111 ps. The longest met1 and met2 run on a clock
net is now 524 um of 808 um (``clknet_5_22_0_clk_regs``; release 1.0 had 410 of 727 um on the same
net), against 1,445 of 1,485 um on the failing net of the fifth run. Change 1 stopped on its slew
estimate as before (0.905 ns), so the respin was not built. This is a development run in a reused
folder, not a release run: release 1.1 still needs one ``make signoff`` from a clean clone, and the
respin needs Change 1's slew fixed first.

Run table rows: ``release_4``, ``release_5`` and ``dev_6`` in runs/runs.csv.
