Sixth to ninth release runs: a spare pool for the respin
========================================================

These runs aimed at release 1.1: the spare pool at 3% of the cell area, and the base, Change 1 and
the respin signed off again from one ``make signoff SIGNOFF_FLAGS=--record`` of a clean clone into an
empty build folder, with the lock folder beside the checkout. None reached it. The pool now meets its
share and reach (3.02% of the final cell area, every kind within 58.3 um) and serves both changes'
slew estimates, and the ninth run's base passed every sign-off check but one: the capacitance of one
SRAM read-data net, 28.47 fF against the SRAM's 27.56 fF (section *Ninth run*). The flow fixes of each
miss are committed; the last one (commit 16330a5) had not been through a release run when this record
was written. Release 1.0 (run record *Third release run*) stays the signed-off release. Every stage
ran at 8 threads.

Why the pool and the change scripts changed
-------------------------------------------

On the lattice pool of the fourth and fifth release runs (run record *Fourth and fifth release runs:
the spare pool on a lattice*) the base met its share and reach, but Change 1 stopped on its own slew
estimate, and Change 2 had never been tried. The lattice has one gate of each kind every 95 um or so,
so a change's gates lie in several clusters, a drive-1 spare drives 80 to 130 um of wire to the next,
and the slew repair found no free inverter near a weak driver. The change scripts were run in
plan-only mode (``ECO_PLAN_ONLY=1``: spares taken, nets edited, slew estimated on placement
parasitics at ss, no route) on the final database of the sixth (development) run, whose pool is the
lattice pool, and on copies of it where the pool was altered by script to stand for a candidate:

============================================ ====================================== ==========================================
scripts and pool                             Change 1                               Change 2 (on the base, not on Change 1)
============================================ ====================================== ==========================================
scripts of release 1.0's repair, lattice     stops: 0.905 ns after three inverter   stops: 31 gates, over the limit of 30
                                             pairs up to 269 um away
a free MUX2 beside the driver as a one-stage 8 gates, worst 0.373 ns                stops: 31 gates
buffer (commit 219ca49)
that, and each new wire weighted by its      9 gates, 0.395 ns (after a repeater    stops: 31 gates
driver's output transition                   57.8 um from its driver)
repair as a search: repeaters, moves and     (not run)                              stops: 0.546 ns (a NOR2 driving 90 um to
exchanges of the change's gates, the                                                the next cluster)
estimate after each
that, and no tap on a net whose driver is    (not run)                              stops: 0.547 ns
weaker than twice an inv_1
that, with inverters and MUX2s at drive 2    7 gates, 0.439 ns                      stops: 0.543 ns
(same footprints)
that, with 13 clusters of gates alone over   (not run)                              24 gates and 1 flop, worst 0.427 ns
the register file and controller (drive 1)
that, with inverter, MUX2 and NOR2 at        6 gates, worst 0.379 ns, no repair     25 gates and 1 flop, worst 0.427 ns; the
drive 2                                      needed                                 same with Change 1's six spares held back
============================================ ====================================== ==========================================

The weighting was dropped, since it moved Change 1's gates farther apart and changed nothing for
Change 2. Neither drive 2 alone nor the search alone brought Change 2 within the estimate's limit
(0.450 ns, 90% of the SDC's 0.5 ns): its logic reads 14 registers of the register file and the
controller, which one cluster every 95 um serves with gates 90 to 160 um apart. The clusters of gates
alone did. They cost 0.07 points of the share; the flop without reset in every lattice cluster
(sdfxtp_1 for sdfrtp_1, 5 um2 less each) pays for them and for the wider NOR2, so the pool stays at
3% (specification, *Scan and spare cells*). The emulated clusters stood at the register flops'
centres without legalization, so the figures above are indications; the run below is the test.

The spare pool, before and after
--------------------------------

The picture is drawn by ``scripts/spare_map.py`` from the seventh run's placed database (blue: a
cluster with its flop on ``clk``; red: a lone ``aclk`` flop; green: a cluster of gates alone). The
ninth run placed the same pool, since nothing before the clock tree changed between the two.

.. image:: spares_pool_run_7.png

========================== ================================ ================================ =====================================
figure                     release 1.0 (third release run)  lattice pool (fifth release run)  this pool (ninth release run)
========================== ================================ ================================ =====================================
clusters                   427 (417 by the cover)           304 and 8 lone ``aclk`` flops     309 (302 by the lattice, 7 for the
                                                                                              share), 13 of gates alone, 8 lone
                                                                                              ``aclk`` flops
cell kinds                 drive 1, flop with reset         drive 1, flop with reset          NAND2, XOR2 drive 1; NOR2, inverter,
                                                                                              MUX2 drive 2; flop without reset
                                                                                              (lone ``aclk`` flops with reset)
share, final database      4.12% (26,778 of 649,956 um2)    3.02% (19,337 of 639,996 um2)     3.02% (19,324 of 640,798 um2)
NAND2, worst distance      59.4 um                          57.7 um                           56.0 um
NOR2                       58.2 um                          57.5 um                           55.9 um
inverter                   58.1 um                          57.6 um                           56.0 um
MUX2                       58.2 um                          59.0 um                           58.3 um
XOR2                       59.5 um                          58.8 um                           58.3 um
flop                       57.3 um                          57.7 um                           57.2 um
own checks, final database 32 passed, 1 open (spare_share)  33 passed                         33 passed
========================== ================================ ================================ =====================================

The distances are those of ``flow/check_floorplan.py`` on the final database. The spare stage
reported 302 lattice clusters within 55.0 um, 13 clusters of gates alone for the 176 flops of the
register file and the controller, 7 clusters added for the share, and 3.01% of the 639,773 um2 that
it expected on the final database.

How the runs went
-----------------

*Sixth run* (clean clone of 219ca49, the one-stage MUX2 buffer alone, started 06:48 UTC): stopped
at 07:15 during global placement, once the plan-only trials above showed that Change 2 could not
pass on that pool. Nothing of it is used.

*Seventh run* (clean clone of c46bbaa, started 07:17): synthesis to detailed route as expected
(global placement 496 s, detailed route 3,353 s, 0 violations). The base ECO then stopped at 08:37
with ``ODB-0359``: repair had resized ``place13209`` to a buf_6 that still fitted in its row, and the
stage moved it while it was locked, a path that no earlier run had taken. Fixed in commit eeac327
(the cell is unlocked for its move). The run's folder was continued at that commit from the ECO stage
on (08:56). The base's sign-off then gave ``SIGNOFF FAIL ppmd: 28 passed; failed: clocks``:
``port_skew/func/ss_100C_1v60/clk`` 0.611 ns against 0.5 ns, with 69 of 102 port registers more than
0.5 ns before the mean arrival (the slot inputs' registers at 3.53 ns against 4.14 ns). The clock
tree stage had taken three delay stages off the ungated register tree, the third (0.41 ns) at 0.21 ns
late, since the rule was to stop below 0.2 ns; the fifth and sixth runs had stopped at 0.199 ns. On
the routed database the ungated flops arrive about 0.4 ns earlier against the mean than the
placement estimate says, and the port registers are ungated. Fixed in commit a549262: a stage comes
off only while the tree is later than that stage's own delay. Everything else of the seventh base
passed: setup +2.434 ns, hold +0.065 ns, DRC, LVS and antennas clean, 112.03 mW, own checks 33
passed, scan shift 9 passed, XCHECK PASS. Change 1 stopped in routing: its first try left vias that
change li1 and gave up ``spare_320_nor2``, and its second try left one short of ``spare_152_low`` at an
access that the script had blocked, with no spare named for a third try, so the loop ended. Fixed in
commit 32b40c6: a router marker against the script's own blockage is checked again without it (the
short was still there), and a routing violation left after the rounds gives up the nearest used spare
as a via that changes li1 does. With that commit in the same folder, Change 1 passed in its third try
(``spare_320_nor2`` and ``spare_152_nand2`` given up, 0 violations, li1 kept), and Change 2 was in its
second try when it was stopped at 10:55 to free the cores for the ninth run.

*Eighth run* (clean clone of eeac327, started 08:56): stopped at 09:24 once the seventh run's clock
failure was read, since it had the same clock tree stage.

*Ninth run* (clean clone of a549262, started 09:29): base hand-off views at 10:50 (81 minutes;
detailed route 2,486 s, 0 violations). ``SIGNOFF FAIL ppmd (not signed off): 28 passed; failed:
electrical``: ``capacitance/func/ss_100C_1v60`` and ``capacitance/shift/ss_100C_1v60``, one pin,
``u_post2.u_macro/dout1[2]`` at 28.47 fF against 27.56 fF. Every other check passed, clocks included
(port skew 0.269 ns). The base ECO reroutes SRAM outputs over their limit, but took them from the
timer's list of violators, and that list did not hold this pin, although the stage's own parasitics
gave it 28.47 fF as well (measured afterwards on the run's routed database). Fixed in commit 16330a5:
each SRAM output net is also measured against its macro's bus limit. On the ninth run's routed
database the stage now finds the pin and guides it with ``u_post0.macro_dout1[0]``. Change 1 passed
in its first try (6 gates, one round, 0 routing and 0 antenna violations, li1 kept). Its sign-off
and Change 2 were stopped by hand at 11:10, to free the cores for the two continuations below.

*Continuations of the ninth run* (copies of its build folder, not release runs): at 32b40c6 the respin
(both changes, their hand-off views and sign-off) on the ninth run's base, and at 16330a5 the base from
the ECO stage on with its sign-off and own checks. The base's continuation rerouted
``u_post0.macro_dout1[0]`` and ``u_post2.macro_dout1[2]`` along their corridors, its ECO route ended
with 0 routing and 0 antenna violations, and its sign-off gave ``SIGNOFF PASS ppmd: 29 passed`` with
setup, hold and the other figures of the ninth run unchanged (setup +2.062 ns, hold +0.036 ns, port
skew 0.269 ns), own checks 33 passed, scan shift 9 passed and XCHECK PASS. ``signoff run --release`` on
it then gave ``SIGNOFF PASS ppmd: 30 passed``, with the lock judged. The respin's continuation had
Change 1 as in the ninth run (one try, clean). Change 2 planned 20 gates (21 in its second try) and one
``aclk`` flop within its slew estimate, but its routing left violations in each try: 6 routing
violations and one via that changes li1 in the first (``spare_220_nand2`` given up), 5 routing
violations in the second (``spare_323_mux2`` given up); the third try was running when this record was
written, and neither revision's sign-off was reached. Change 2's nets cross the register file's column
beside the east edge, where the clusters of gates alone now stand; why the router leaves shorts there
was not read.

Sign-off
--------

============================= ============================================================== ==================
run and revision              verdict                                                        own checks
============================= ============================================================== ==================
seventh run, base             ``SIGNOFF FAIL ppmd: 28 passed; failed: clocks`` (port skew)   33 passed; scan
                                                                                             shift 9 passed;
                                                                                             XCHECK PASS
ninth run, base               ``SIGNOFF FAIL ppmd: 28 passed; failed: electrical`` (one      33 passed; scan
                              SRAM output at 28.47 fF)                                       shift 9 passed;
                                                                                             XCHECK PASS
ninth run's folder at 16330a5 ``SIGNOFF PASS ppmd: 29 passed`` (a continuation from the      33 passed; scan
from the ECO stage, base      ECO stage, not a release run)                                  shift 9 passed;
                                                                                             XCHECK PASS
============================= ============================================================== ==================

``signoff run --release`` was run on the base's continuation only (``SIGNOFF PASS ppmd: 30 passed``); it is not a
release run, since that folder was not built from one commit.

Before and after
----------------

=========================== ==================================== ====================================
figure                      release 1.0 (third release run)      ninth release run
=========================== ==================================== ====================================
setup, ss_100C_1v60         +1.488 ns                            +2.062 ns
hold, ff_n40C_1v95          +0.054 ns (both modes)               +0.036 ns (both modes)
slew, every corner          0 pins over                          0 pins over
capacitance                 0 pins over                          1 pin over (28.47 fF, 27.56 fF)
standard-cell area          649,956 um2, 46.8% utilization       640,798 um2, 46.2% utilization
clock latency, ss           4.06 ns                              4.07 ns
port skew, ss               0.35 ns                              0.27 ns
clock slew at the pins      106 ps                               125 ps
power, workload, tt         113.4 mW                             112.0 mW
spare pool                  4.12%                                3.02%
=========================== ==================================== ====================================

DRT-1231
--------

The base's ECO rounds of the seventh and ninth runs did not stop on DRT-1231 (the restart in
``flow/route_retry.tcl`` stays; the cause as read is in the run record *Fourth and fifth release runs:
the spare pool on a lattice*).
