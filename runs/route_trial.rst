Back-end trial: clock tree and routing
======================================

This trial ran the back-end stages of ``flow/backend.mk`` (``flow/cts.tcl``, ``flow/global_route.tcl``,
``flow/detail_route.tcl``) on the database of placement run 7, outside ``build/ppmd``, to judge the
clock tree and the routing before a full run. The stage scripts were still being changed during the
trial, so its figures belong to the trial and not to the committed scripts. No GDS was written and no
``signoff run`` was made on it. Timing below comes from the flow's own estimates, with ss_100C_1v60 and
ff_n40C_1v95 loaded together, not from extracted parasitics.

Results
-------

=================================== ================ ================ ================
figure                              after placement  after clock tree after global route
=================================== ================ ================ ================
setup slack, ss_100C_1v60           +2.78 ns (ideal) +1.03 ns         +0.50 ns, TNS 0
hold slack, ff_n40C_1v95            +0.050 ns (ideal) +0.098 ns       +0.069 ns
hold slack, ss_100C_1v60            +0.050 ns (ideal) +0.312 ns       +0.338 ns
cells                               63,123           65,834           68,836
cell area (um2)                     561,436          604,270          620,325
global-route overflow               0 (estimate)                      0
antenna violations left                                               24 before diodes
=================================== ================ ================ ================

Hold repair after the tree found 757 endpoints and inserted 706 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 757 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 706 hold buffers.
   9_groute: ss_100C_1v60 setup 0.486 (TNS 0.000) hold 0.350, ff_n40C_1v95 setup 4.258 (TNS 0.000) hold 0.061

Detailed routing converged from 39,276 violations after the first pass to 1 after 32 stubborn-tile
iterations, and had not finished when this revision was recorded:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39276.
   [INFO DRT-0195] Start 32nd stubborn tiles iteration.
       Completing 20% with 1 violations.

Observations
------------

The clock latency reaches about 4.6 ns at the slow corner, and the worst reported skew between a
synchronizer and the register file is 0.61 ns. The SISO's clock gates start their branches about
2.9 ns earlier than the flops they feed. The setup slack fell by 1.75 ns from placement to the tree,
mostly through this skew and the hold buffers, and by another 0.5 ns at global route.

What was not checked
--------------------

No parasitics were extracted, and no sign-off timing, DRC, LVS, antenna, power or IR check was run on
the trial. The shift mode was timed once after global route (setup +20.7 ns, hold +0.069 ns at ff),
but its clock slew was not measured.

The trial route was later finished outside ``build/ppmd``: 0 router violations after the first
pass and three antenna rounds, 7 antenna nets left, and 4 after a further repair, in 118 minutes
with 4 threads. The sign-off run on it is recorded in the run record *Sign-off trial on the routed trial database*.
