Eleventh release run: the change route's design-rule check in a session of its own
==================================================================================

``make signoff`` of a clean checkout of commit b38f72a failed Change 1's sign-off on two
machines elsewhere: an mcon cut-spacing and a met1 spacing marker on ``ldpc_parity_only`` at
(2261.59, 837.08) um, in the routing and DRC checks, and the comparison with runs/signoff.csv
(``excepted_endpoints`` 1908 against 1910, ``setup_slack_ns`` 1.9469 against 1.4882). This record
gives the cause as found on this machine, the fix, and the run that built the three revisions with
it. Every stage ran at 8 threads.

Cause
-----

A clean clone of b38f72a was built with ``make signoff`` (no ``--record``) into an empty build folder
and stopped while it wrote the base's hand-off views, after the final database; ``make
build/ppmd_change1/eco.odb`` then ran Change 1 of that commit on it. The change script's log says::

    eco1: round 1: via L1M1_PR_MR of ldpc_parity_only put back at (2261.59, 836.91)
    eco1: round 1: 0 design-rule markers within 3 um of the vias put back
    eco1: round 1: 0 routing and 0 antenna violations

The route had moved the access of ``ldpc_parity_only`` to the pin of its flop, the script put the
removed via back with its 0.3 um met1 stub beside the new one, and its design-rule check
(``drt::check_drc``) ran in the session that had just routed. The router builds its copy of the
design at its first command in a session and does not follow later edits of the database, so that
check never saw the put-back via. ``flow/respin/check_route.py``, which reads the database in a new
session, gave on the same ``eco.odb`` in a 6 um box around the via::

    violation type: Metal Spacing   srcs: net:ldpc_parity_only  bbox = (2261.4450, 837.0250) - (2261.7350, 837.1350) on Layer met1
    violation type: Cut Spacing     srcs: net:ldpc_parity_only  bbox = (2261.5050, 836.9950) - (2261.6750, 837.1650) on Layer mcon

the two routing markers of the report. The same blindness on a small database: on a routed gcd of
the flow scripts, a via of another net appended to a pin gave 0 markers in the session that had run
``detailed_route`` and 10 in a fresh one.

The check's other use had the same fault. Markers against the round's own met1 blockages were judged
again after the blockages were removed, in the same session, so the router still saw them; Change 2
of the tenth release run stopped on such markers in each try (run record *Tenth release run: the
current flow from a clean clone, and the narrowed unread-input allowance*).

Fix (commits 9bcaad1 and 8bfbb6e)
---------------------------------

Each round writes its database and ``flow/respin/check_route.py`` checks it in a session of its own,
over boxes 3 um around every changed or rerouted net, every put-back via and every router marker. It
checks the change's start database over the same boxes in a second session and leaves out each marker
that is there too: run bare on the whole base, the router's checker gives 151 markers, each an li1
spacing marker of a single net, which sign-off's routing check passes, and two of them (net14293 at
(2175.6, 842.6)) lie in Change 1's box. The markers kept are the round's violations. A put-back via
with a marker within 1 um is taken out again, so its removed via stays among the changes of the li1
mask and the next round blocks the new accesses beside it.

``tests/check_route/run.sh`` tries the check on the base (0 markers), on a copy with a via of another
net planted on a pin (7 markers on this base), and on that copy against the base as start (7 again);
``make signoff-change1`` runs it. It fails when the faulty copy is given as the clean database
(tried on gcd).

The run
-------

The base was built by ``make signoff SIGNOFF_FLAGS=--record`` of a clean clone of 9bcaad1 into an
empty build folder, side by side with the clone of b38f72a above; the two final databases, DEFs and
netlists are byte-identical. After the base's stages, that run's Change 1 (9bcaad1, without the start
database's markers left out) was stopped, which stopped the whole ``make``; the clone was moved to
8bfbb6e, which changes only ``flow/respin``, its test and the design review, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again. It reused every base stage by its stamps and ran the base's
sign-off, the own checks, and Change 1 and Change 2 from their change scripts on. So this is a continuation
from the base's final stage, not one ``make signoff`` from a clean clone.

.. image:: final_layout_run_11.png

The picture (``make snapshot``, ``flow/snapshot.py``) is this run's base, met1 to met4.

Base
----

``SIGNOFF PASS ppmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Setup
+1.947 ns at ss_100C_1v60, hold +0.033 ns at ff_n40C_1v95 (both modes), 66,874 placed cells, 640,558
um2 of cells, 0 router and DRC violations, power 112.0 mW, IR drop 0.086%, clock latency 4.12 ns at
ss, port skew 0.32 ns. Own checks: 33 passed, 0 open, 0 failed (spare share 3.02%); scan shift 9
passed; XCHECK PASS. Detailed routing took 6,238 s with the b38f72a clone routing beside it.

These figures differ from the tenth release run's base, built from the same base flow on an earlier
machine (setup +2.062 ns, hold +0.036 ns, 640,798 um2, 40,095 timed and, as in release 1.0, 1,910
excepted endpoints against 40,094 and 1,908 here). The tool versions of that run were not recorded.
Here two clean clones gave byte-identical databases, and the figures that sign-off reported for
Change 1 elsewhere (setup 1.9469 ns, 1,908 excepted endpoints) are this base's. The comparison with
runs/signoff.csv failed there because the file still held release 1.0's figures; ``--record`` has
now written this run's rows for the base and Change 1.

Change 1
--------

One try of 6 spare gates (2 inverters, 2 NAND2, 2 NOR2), longest new connection 80.8 um, the same
gates as in the tenth run. Round 1 put back the removed via of ``ldpc_parity_only`` at
(2261.59, 836.91); the check found the met1 and mcon markers at it and took it out, leaving one
change of the li1 mask, and 0 markers that the base does not have (2 of the base left out). Round 2
routed ``ldpc_parity_only`` again with a met1 blockage on the new access: 0 markers, 0 changes of the
li1 mask, 0 antenna violations. The change took 1,755 s.

``SIGNOFF PASS ppmd_change1: 30 passed; not applicable: rebuilt, levels, faults, record``: routing
6 of 6 and DRC 3 of 3 passed, no marker at (2261.59, 837.08). Layout XOR through li1 against the
base: PASS, 33 layers identical (li1 has 7,635,546 shapes in the base and 7,635,554 here, with the
same union), 461 s. ``tests/check_route/run.sh`` on the base: PASS (0 markers on the base, 7 on the
planted copy, 7 on the copy against the base as start).

Change 2
--------

Change 2 ran on Change 1's final database: 21 spare gates and one ``aclk`` spare flop, as in the
tenth run. The rounds of its first try, as far as they had run when this record was committed (the
run was still going, and its end is not part of this record):

===== ================ =============== ======================================================
round router markers   markers kept    changes of the li1 mask left; put-backs taken out
      (its blockages)  (own session)
===== ================ =============== ======================================================
1     0 (none)         0               7; ``spare_197_low``, ``u_regs.wdata[1]``
2     3 (5)            0               7; ``spare_197_low``, ``u_regs.sample_finished[8]``,
                                       ``_34207_``
3     6 (9)            0               4; the same three
===== ================ =============== ======================================================

The put-back of ``spare_197_low`` at (2346.92, 964.41), where the tenth run's markers stood, has a
marker in every round and is taken out. No round has left a marker; what keeps the change from
ending is the li1 mask, which the script must keep as the base's (a try that ends with such a via
gives up the nearest spare and runs again, three tries at most). No respin was built or signed off.

Sign-off figures
----------------

``runs/signoff.csv`` holds this run's rows for ``ppmd`` and ``ppmd_change1`` (written by
``--record``). The rows of ``ppmd_respin`` are still release 1.0's, since this run built no
respin that passed sign-off.
