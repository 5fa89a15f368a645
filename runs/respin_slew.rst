Respin with slew-aware spare picks on the second release base
==============================================================

The respin of the second release run failed its sign-off on slew: 11 pins over 0.5 ns at ss, worst
1.022 ns, on three nets of Change 2 (design review U1). This record covers the change to the change
scripts (commit c7addf2) and the respin built with it on the same base, in the second release run's
folder.

The cause
---------

Read on that respin's database (OpenDB, placement of the pins of each failing net):

============================== ================================================ ===========
net                            from, to                                          wire (um)
============================== ================================================ ===========
``_34217_`` (read decode)      ``_72854_`` (nor2_1) at y = 927 um to              172.6
                               ``spare_292_mux2/A1`` at y = 1,055 um
``_34167_`` (read decode)      ``_72776_`` (nor2_1) at y = 933 um to              149.4
                               ``spare_292_mux2/S``
``spare_423_q`` (flag)         ``spare_423_flop`` (sdfrtp_1) at y = 884 um to     242.9
                               ``spare_420_nand2/B`` at y = 1,074 um
============================== ================================================ ===========

The scripts took each spare gate nearest the centroid of a list of cells that stood for where its
output goes (here the read data register ``s_axi_rdata[1]``, at y = 1,083 um). The terms that Change 2
taps (the read address decode) and the flag both sit near y = 900 um, so two size-1 NOR2 outputs of
the base and the flag's flop each drove 130 to 190 um of new wire.

The fix
-------

``flow/respin/eco.py`` now

* takes each spare gate where it needs the least new wire: the sum of the Manhattan distances from the
  spare to the drivers of its input nets and to the centroid that stands for its output's loads.
  Gates whose inputs lie together now sit by them, and one net carries the result away;
* estimates, before any routing, the slew of every net that the change touches, at ss_100C_1v60
  with placement parasitics (OpenSTA in the same session; the timing graph is rebuilt first, since it
  does not follow connections made through OpenDB). On the three failing nets of the old respin the
  estimate read 1.011, 0.912 and 0.609 ns where sign-off read 1.022, 0.837 and 0.606 ns;
* where a net's estimate is over 90% of the SDC's max transition (0.45 ns) and over its own value
  before the change, puts the loads farther than 40 um from its driver behind a pair of spare
  inverters, the first by the driver and the second halfway, and estimates again; after three such
  rounds a net still over stops the change before routing;
* reports the estimate with each change, and stops before routing under ``ECO_PLAN_ONLY=1``, which
  gave the plans below before the run.

The run
-------

The checkout of the second release run's folder (base built from commit 9fba638) was pulled to commit
c7addf2, whose only changes to the flow are ``flow/respin/eco.py`` and ``flow/respin.mk``, and
``make -k -j 2 signoff-respin`` ran from 17:34 to 18:29 UTC. The base's stamps were current, so the
base was not rebuilt.

Change 1 (try 1 of 1; 786 s):

.. code-block:: text

   eco1: iters_3_parity_clear: spare_124_nor2 (nor2), longest new connection 100.4 um
   eco1: estimated slew 0.620 ns on eco1_iters_3_parity_clear (new net)
   eco1: iters_3_parity_clear_repeat_n: spare_124_inv (inv), longest new connection 1.4 um
   eco1: iters_3_parity_clear_repeat: spare_415_inv (inv), longest new connection 89.7 um
   eco1: 1 loads of eco1_iters_3_parity_clear put behind a repeater
   eco1: estimated slew 0.416 ns on u_ctrl.iters[2] (0.244 ns before the change)
   eco1: round 1: via L1M1_PR_MR of ldpc_converged put back at (2246.87, 833.17)
   eco1: round 3: 21 vias onto li1 added and 12 removed, 0 change the li1 mask
   eco1: 8 spare gates and 0 spare flops (4 inv, 2 nand2, 2 nor2), longest new connection 104.4 um
   routing violations: 0
   antenna violations: 0

Change 2 on Change 1 (try 1 of 1; 1,007 s):

.. code-block:: text

   eco2: estimated slew 0.599 ns on eco2_failure_clear (new net)
   eco2: estimated slew 0.466 ns on eco2_read_failure_2 (new net)
   eco2: estimated slew 0.460 ns on status_decoded (0.319 ns before the change)
   eco2: 1 loads of eco2_failure_clear put behind a repeater
   eco2: 1 loads of eco2_read_failure_2 put behind a repeater
   eco2: 2 loads of status_decoded put behind a repeater
   eco2: estimated slew 0.422 ns on eco2_failure_clear_repeat (new net)
   eco2: round 3: 46 vias onto li1 added and 25 removed, 0 change the li1 mask
   eco2: round 3: 0 routing and 0 antenna violations
   eco2: 19 spare gates and 1 spare flops (1 flop, 8 inv, 6 mux2, 4 nor2, 1 xor2), longest new connection 230.6 um

Both changes stay under the limit of 30 spare gates (8 and 19). The repeaters cost Change 1 two
inverters and Change 2 six.

Sign-off of both revisions (``signoff run signoff/ppmd_change1.toml`` and
``signoff/ppmd_respin.toml``, each ``-j 4 -D base=build/ppmd``), layout XOR, scan shift and reset
check:

.. code-block:: text

   SIGNOFF PASS ppmd_change1: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: synth_cells=49676 setup_slack_ns=1.4882 hold_slack_ns=0.053691 power_mw=113.39
   layout_xor: PASS, 33 layers through li1 identical, 179 s

   PASS  frozen       4 of 4 items passed        (placement, base layers, pins, outline: 0 changes)
   PASS  electrical   19 of 19 items passed      (0 pins over at every corner, both modes)
   PASS  goals        6 of 6 items passed        (cells added, removed, resized, moved: 0)
   SIGNOFF PASS ppmd_respin: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: synth_cells=49778 setup_slack_ns=1.4882 hold_slack_ns=0.053692 power_mw=113.39 nets_rerouted=61
   layout_xor: PASS, 33 layers through li1 identical, 161 s
   scan_shift_sim: 9 passed, 0 failed (105 s)
   XCHECK PASS

Slew of the changed nets on each revision's sign-off parasitics at ss (``signoff/parasitics``, read
into OpenSTA with the revision's final database after the run), worst first:

========================================= ========= =========================================== =========
Change 1                                   ns        respin (Change 2)                            ns
========================================= ========= =========================================== =========
``ldpc_parity_only``                       0.429     ``eco2_failure_clear_repeat``                0.368
``u_ctrl.iters[2]``                        0.399     ``_37185_``                                  0.357
``u_ctrl.iters[3]``                        0.318     ``_34217_``                                  0.357
``eco1_iters_3_parity_clear_repeat``       0.314     ``_37187_``                                  0.356
========================================= ========= =========================================== =========

Notes
-----

* Change 2's repeater on ``status_decoded`` also took ``u_regs.sample_decoded/D``, a load of the base
  70 um from the driver, behind the two inverters, and its first inverter lies 82.6 um from the
  driver, since the nearest free inverter was used by Change 1 (design review U10). The function is the same (two
  inversions; ``equiv`` passes), and the crossing into ``aclk`` passes ``crossings``.
* The estimate takes placement parasitics, not the route; a detour of the router is seen only by
  sign-off. The margin of 10% covered the largest difference seen (0.075 ns on ``_34167_``).
* This run was made without ``--record`` and without ``--release``; the verdicts of record are
  those of the third release run.
