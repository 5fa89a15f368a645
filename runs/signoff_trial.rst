Sign-off trial on the routed trial database
===========================================

The routed database of the back-end trial (run record *Back-end trial*), finished after three antenna rounds
with 0 router violations and 4 antenna violations, was filled, written to DEF and streamed to GDS with
``flow/finish.tcl`` and ``flow/stream_gds.py``, and ``signoff run`` was made on it with every check, in
both modes and at all three corners. The database comes from placement run 7, whose scan chain 0 still
ended on a flop without reset. The run took 19 minutes with 6 jobs.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL ppmd-t8 (not signed off): 25 passed; failed: rtl, structure, antenna, electrical, record

========================= ========= ==============================================================
check                     result    figure or cause
========================= ========= ==============================================================
slack (2 modes, 3 corners) pass     setup +1.333 ns at ss_100C_1v60, hold +0.023 ns at ff_n40C_1v95
clocks                    pass      latency 4.04 ns at ss, skew 0.95 ns, port skew 0.53 ns, clock slew 113 ps
drc, lvs                  pass      0 markers from 236 KLayout rules; every pin on its net
routing                   pass      0 router violations, 2.68 m of wire, 465,343 vias
power, ir                 pass      111.6 mW on the workload at tt_025C_1v80; 0.086% drop on VDD
gatesim, equiv, bench     pass      bench on both netlists; final netlist equal to the synthesized one
structure                 fail      37 unread inputs and 4 constant outputs of the register port
antenna                   fail      4 nets on met4 into SRAM ``din0`` pins, side-area ratio up to 21,969 against 11,320
electrical                fail      1,246 pins over the 0.5 ns slew limit at ss_100C_1v60, worst 0.921 ns at ``u_post3.u_macro/din0[0]``
rtl                       fail      893 of 8,890 registers and 72 SRAM inputs not matched to the RTL
record                    error     runs/signoff.csv had no row yet
========================= ========= ==============================================================

Causes and fixes
----------------

The unread inputs and constant outputs are the register port's ignored address, protection, strobe
and data bits and its OKAY responses. They are listed under ``[[allow]]`` with the interface's reason.

The four antenna nets reach their SRAM pins on met4. The run-time LEF gives each SRAM input a gate area
of 0.06 um2, so even with diodes the side-area ratio of a long met4 wire stays over the limit, and the
router's antenna repair could not place more diodes on these nets. The slew misses sit on nets whose
diodes and detours came after the last repair at global route: the flow's estimate had no miss, and
the extracted wires gave 248 nets over the limit.

Both were taken up by an ECO stage on the routed database (``flow/eco.tcl``), which times on
parasitics that ``flow/extract.tcl`` writes with sign-off's rules in a session of its own. Its first
version, tried on this database, buffered 4 SRAM inputs, resized 133 cells, added 50 slew buffers and
26 hold buffers and rerouted 571 nets. Its detailed route stalled at 28 markers and was stopped. The
round that the flow keeps is described in the run record *Full run at the frozen outline*. An earlier try extracted inside the ECO
session, and the router then stopped on wires that the extraction had reordered:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(146.37, 1477.3) end=(146.74, 1480.7), layer met4 on net net16033

The register mismatches of the ``rtl`` check are not real. Flat synthesis widens four SISO register
arrays into fewer words (Yosys ``opt_mem_widen``), so the netlist's flop ``sum_1[1][b]`` holds another
entry than the RTL's ``sum_1[1][b]``, and the check's pairing by name then failed for those arrays and
everything that reads them. With the four arrays listed under ``[[retimed]]`` the check proved 9,220
of 9,298 registers and all 517 SRAM inputs on this database, and the other 78 compare points showed
no difference in 64 random runs of 20,000 cycles.

The four-state reset check on the final netlist of this database showed ``scan_out[0]`` unknown after
reset, as on its placed netlist. ``flow/scan_stitch.py`` now ends each chain on a flop with a working
reset (spare flops have their reset tied off), and later runs start from a new placement.

The project's own checks passed on this database: 30 floorplan, keep-out (no wire of 63,043 routed
nets in the keep-out), spare and chain items of ``scripts/check_floorplan.py``, and a scan shift
through all 8 chains (1,343 to 1,344 flops on ``clk``, 127 on ``aclk``) in ``scripts/scan_shift_sim.py``.
