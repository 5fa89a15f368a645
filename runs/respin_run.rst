Respin run on the closure run's base
====================================

``make respin`` ran both change scripts on the final database of the closure run
(runs/closure_run.rst): ``flow/respin/change1.py`` on the base, then ``flow/respin/change2.py`` on
the result, each at 4 threads. This record covers what had finished when the session's work was
landed.

Change 1
--------

The script found the controller's stop term by query and rewired four spare gates. It added no cell
and moved none.

.. code-block:: text

   eco1: free spares: 419 flop, 419 inv, 419 mux2, 419 nand2, 419 nor2, 419 xor2
   eco1: iters_1_2_clear: spare_305_nor2 (nor2) 33.5 um from its logic
   eco1: iters_3_parity_clear: spare_075_nor2 (nor2) 52.7 um from its logic
   eco1: after_second: spare_305_nand2 (nand2) 34.6 um from its logic
   eco1: converged_n: spare_075_nand2 (nand2) 53.7 um from its logic
   eco1: round 1: 18 vias onto li1 added and 12 removed, 4 change the li1 mask
   eco1: round 2: 12 vias onto li1 added and 8 removed, 0 change the li1 mask
   eco1: round 2: 0 routing and 0 antenna violations
   eco1: 4 spare gates and 0 spare flops (2 nand2, 2 nor2), worst distance 53.7 um

Thirteen nets changed, and the router moved one other net (a spare tie net). The first routing round
put four vias onto li1 where the li1 mask would change. The script routed those nets again with the
vias blocked, and the second round left the li1 mask as the base's.

Change 2
--------

On the Change 1 database the script chose 14 gates and one ``aclk`` spare flop, the farthest gate
42.1 um from its logic, and was routing its 35 nets when this record was written.

What is not done
----------------

Neither revision has been through ``signoff run`` on this base, and the layout XOR through li1 has
not run on their GDS. Earlier runs of the scripts on the previous full run's database were used to
develop them (design review, rows U1 to U4), and their partial sign-off runs there are not a
verdict on either revision. The release run (``signoff run --release`` on each configuration) has
not been made.
