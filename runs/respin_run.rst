Respin run on the release run's base
====================================

``make signoff`` of the release run (run record *Release run*) went on to ``make signoff-respin``: the
change scripts ran on the signed-off base, each at 4 threads, at commit 2666ec7. Earlier runs of the
scripts on the closure run's base found the faults entered as design review rows U3, U4, U8 and U9;
they are summarized at the end.

Change 1
--------

.. code-block:: text

   eco1: free spares: 427 flop, 427 inv, 427 mux2, 427 nand2, 427 nor2, 427 xor2
   eco1: load pins of the flag: 5 in the controller, 1 elsewhere
   eco1: iters_1_2_clear: spare_305_nor2 (nor2) 30.9 um from its logic
   eco1: iters_3_parity_clear: spare_075_nor2 (nor2) 49.4 um from its logic
   eco1: after_second: spare_305_nand2 (nand2) 32.1 um from its logic
   eco1: converged_n: spare_075_nand2 (nand2) 50.4 um from its logic
   eco1: converged: spare_305_inv (inv) 29.6 um from its logic
   eco1: flag_n: spare_075_inv (inv) 35.6 um from its logic
   eco1: round 1: 16 vias onto li1 added and 9 removed, 3 change the li1 mask
   eco1: round 2: 13 vias onto li1 added and 7 removed, 0 change the li1 mask
   eco1: round 2: 0 routing and 0 antenna violations
   eco1: 6 spare gates and 0 spare flops (2 inv, 2 nand2, 2 nor2), worst distance 50.4 um

Six gates against the limit of 30, 14 nets changed, no cell added or moved, and the li1 mask kept by
the script's own via check after a second round. Sign-off of this revision and its layout XOR:

.. code-block:: text

   signoff run signoff/ppmd_change1.toml -j 8 -D base=build/ppmd --record
   PASS  frozen       4 of 4 items passed        (placement, base layers, pins, outline: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  goals        6 of 6 items passed        (cells added, removed, resized, moved: 0)
   figures: setup_slack_ns=1.4559 hold_slack_ns=0.050822 power_mw=113.4 synth_cells=49676
   SIGNOFF PASS ppmd_change1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

   scripts/layout_xor.py build/ppmd/final.gds build/ppmd_change1/final.gds --threads 3
   layout_xor: note: 67/20 li1 has 7,640,139 shapes in the base and 7,640,145 in the respin, with the same union
   layout_xor: PASS, 33 layers through li1 identical, 296 s

Change 1 is signed off on the release base with every layer through li1 identical to it. The sign-off
ran by hand in the release run's folder, after the respin stage of ``make signoff-respin`` had been
stopped (below); ``record`` wrote its figures to runs/signoff.csv. ``signoff run --release`` on it then ended ``SIGNOFF PASS ppmd_change1: 30 passed``
(run record *Release run*).

Change 2
--------

The script chose 14 gates and the ``aclk`` spare flop ``spare_423_flop``, 22.2 um from its logic
(89.4 um on the closure base, whose pool had two ``aclk`` clusters: review row U2), and routed 35
nets. No try ended clean:

.. code-block:: text

   change2: try 1, spares given up: none
   eco2: round 1: 43 vias onto li1 added and 28 removed, 7 change the li1 mask
   eco2: round 1: 0 routing and 2 antenna violations
   eco2: round 4: 38 vias onto li1 added and 24 removed, 1 change the li1 mask
   eco2: round 4: 0 routing and 2 antenna violations
   eco2: 1 vias change li1; spare_302_mux2, 8.3 um from the nearest, is given up for the next try
   change2: try 2, spares given up: spare_302_mux2
   eco2: round 1: 48 vias onto li1 added and 33 removed, 9 change the li1 mask
   eco2: round 4: 41 vias onto li1 added and 28 removed, 1 change the li1 mask
   eco2: round 4: 0 routing and 2 antenna violations
   eco2: 1 vias change li1; spare_302_inv, 10.6 um from the nearest, is given up for the next try
   change2: try 3, spares given up: spare_302_mux2,spare_302_inv     (stopped in its first round)

Two faults remain in every try:

* Two antenna violations on the met2 side-area rule: ``spare_423_q``, the new flop's output, into the
  scan input of ``u_regs.irq_status``, and ``_34217_`` (the read decode that the change taps) into
  ``_72855_/A3``. The scripts route such nets again on met1 and met2 alone, which leaves the long
  wire on met2 (ratios 711 and 431 against 400). Review row U4.
* One via that changes li1: after try 1, a removed via of ``scale[1]``, a net that the change does not
  touch, at (2359.11, 779.11) um; the removed via of ``status_decoded`` was fixed by the rounds. Review
  row U9.

Try 3 was stopped to free the machine for the base's last runs, since it could not clear the antenna
violations, which giving up a spare near a li1 via does not address. A trial then gave the two
antenna nets guides with met1 and met2 only in their pins' gcells and met3 and met4 over their pins'
box, so that the long run climbs beside the gate; the router refused the guides in the second round
(``[ERROR DRT-0218] Guide is not connected to design for net _34217_``), and the trial is not in the
scripts. The respin database was not
written, so the respin has no GDS, no sign-off, no layout XOR, and no scan shift or reset check on
this base.

Earlier runs on the closure run's base
--------------------------------------

* Change 1 with a loop through its own NAND2 failed structure, equiv, rtl and constrained (review
  U8); with the fix, its sign-off passed every check but ``record`` (30 passed), its layout XOR
  passed after the XOR was made to judge the merged polygons (review U3), and
  ``signoff run --only electrical`` showed no slew miss (review U1).
* Change 2 stopped on li1 changes of ``net15171`` (the D input of ``u_regs.write_index[0]``) in
  each try (review U9).
