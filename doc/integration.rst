Muscatel-PPMD integration
=========================

``ppmd`` is a hard block of 2,400 x 1,553 um in sky130hd. It is one flat level with nine SRAM macros,
signals on met1 to met4 and its supply straps on met5. You place it as a macro in the chip, continue
the chip's met5 grid onto its straps, and time it with the views that its build writes. Two revisions
are delivered. The base goes on the first wafers. The respin keeps decoding past a zero syndrome
before the third global iteration and adds a sticky decode-failure bit that is ORed into ``irq``
(specification, Respin). It keeps every port and changes only the masks from mcon up, so every layer
through li1 is the same in both revisions and a chip can move from one to the other by its metal
masks alone.

Figures in this guide come from the full run at the frozen outline (run record *Full run at the frozen
outline* in runs/), unless another run is named. Release 1.0 is the third release run (run record
*Third release run* in runs/), which built the base and the respin with Change 1 and Change 2 from
one ``make signoff`` of a clean checkout; each ended SIGNOFF PASS and passes ``signoff run
--release``. Its base is byte-identical to that of the second release run (run record *Second
release run* in runs/); where the signed-off base changed a figure of the full run, both are given.

Outline and keep-out
--------------------

The outline is the rectangle (0, 0) to (2,400, 1,553) um, and the pin edges below assume that you
place the block without rotation or mirroring. The core is inset by 5.52 um on the west and east edges
and 5.44 um on the south and north edges.

The north-east corner, (2,200, 1,353) to (2,400, 1,553) um, is a keep-out of 200 x 200 um for the
chip's PLL. The block has no cell, macro, wire, strap or pin there, and its met5 straps in those rows
stop at x = 2,198.4 um. Its GDS holds nothing in that corner on any mask layer. The block surrounds
the corner on its west and south sides, so the PLL must be reached from the north and east.

The abstract LEF obstructs the outline on every layer from nwell to met5 but the keep-out, which
its obstructions leave open (the hand-off step cuts the corner out of the bloated obstructions), so
your placer and router can use the corner for the PLL.

Pins
----

Every signal pin lies on the outline, with met3 pins of 1.0 x 0.3 um on the west and east edges and
met2 pins of 0.14 x 1.0 um on the south edge. The positions are the pin centres along their edge,
measured from the south-west corner, and the abstract LEF gives every shape. The budget is the
external delay that the block was closed against, counted from the mean arrival of the pin's clock at
the block's registers (see Timing below). The minimum external delay is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 9 7 7 24 8

   * - pins
     - dir
     - width
     - clock
     - edge
     - layer
     - position (um)
     - budget
   * - ``slot_data``
     - in
     - 64
     - clk
     - west
     - met3
     - y 444.4 to 583.1
     - 5.3 ns
   * - ``slot_valid``, ``slot_last``
     - in
     - 1
     - clk
     - west
     - met3
     - y 511.7, 513.7
     - 5.3 ns
   * - ``slot_ready``
     - out
     - 1
     - clk
     - west
     - met3
     - y 515.8
     - 5.3 ns
   * - ``dec_data``
     - out
     - 32
     - clk
     - east
     - met3
     - y 446.4 to 638.9
     - 6.7 ns
   * - ``dec_valid``, ``dec_last``
     - out
     - 1
     - clk
     - east
     - met3
     - y 645.0, 651.1
     - 6.7 ns
   * - ``dec_ready``
     - in
     - 1
     - clk
     - east
     - met3
     - y 657.2
     - 6.7 ns
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - both
     - 8 (address), 32 (data)
     - aclk
     - east
     - met3
     - y 664.0 to 999.3
     - 12 ns
   * - ``s_axi_ar*``, ``s_axi_r*``
     - both
     - 8 (address), 32 (data)
     - aclk
     - east
     - met3
     - y 1,005.4 to 1,303.9
     - 12 ns
   * - ``irq``
     - out
     - 1
     - aclk
     - east
     - met3
     - y 1,310.0
     - 12 ns
   * - ``clk``
     - in
     - 1
     -
     - south
     - met2
     - x 1,302.0
     -
   * - ``aclk``
     - in
     - 1
     -
     - south
     - met2
     - x 1,838.9
     -
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - met2
     - x 1,295.6
     -
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - met2
     - x 1,289.6, 1,308.0
     -
   * - ``scan_in``
     - in
     - 8
     - clk (0 to 6), aclk (7)
     - south
     - met2
     - x 737.6 to 754.6 (0 to 2), 1,276.7 to 1,283.2 (3, 4), 1,817.2 to 1,831.5 (5 to 7)
     - 20 ns in shift
   * - ``scan_out``
     - out
     - 8
     - clk (0 to 6), aclk (7)
     - south
     - met2
     - x 762.9 to 779.9 (0 to 2), 1,314.5 to 1,320.9 (3, 4), 1,846.2 to 1,860.5 (5 to 7)
     - 20 ns in shift

The scan pins carry a budget only in the scan shift mode, where every port has 20 ns. ``rst_n`` is
asynchronous, and ``test_mode`` and ``scan_en`` are static in each mode. The budgets assume that a
``sky130_fd_sc_hd__buf_4`` drives each input (``sky130_fd_sc_hd__clkbuf_8`` each clock pin) and that
each output drives 20 fF. What the ports carry, cycle by cycle, is given in the interface description.

Every data and valid input is registered at the boundary, and every output leaves a register. A ready
input (``dec_ready``, ``s_axi_bready``, ``s_axi_rready``) passes a few gates to the load enable of its
output register. No port path passes through an SRAM.

Supplies
--------

The block has two supply nets, ``VDD`` at 1.8 V and ``VSS``, and its supply pins are its met5 straps.
They run east to west across the core, 1.6 um wide, from x = 5.52 um to x = 2,394.3 um, or to
x = 2,198.4 um above y = 1,353 um beside the keep-out. The abstract LEF lists 17 of them for each net:

======== ========================================================= =====================================
net      regular straps, lower edge (um)                           moat straps, lower edge (um)
======== ========================================================= =====================================
``VDD``  81.14 + 102 k, for k = 0 to 14 (81.14 to 1,509.14)        14.50 and 1,521.53
``VSS``  30.14 + 102 k, for k = 0 to 14 (30.14 to 1,458.14)        22.80 and 1,518.33
======== ========================================================= =====================================

The SRAMs are joined to the same straps, so the block needs no other supply connection. Your met5
grid must continue the straps, either on the same tracks across the block or joined to each strap at
both ends. Because met5 carries the block's straps over its whole area, you must route no signal over the
block and add no met5 shape there other than on the straps' own tracks.

The block's own static drop, with an ideal supply on every strap along its whole length, is 1.54 mV
(0.086%) on ``VDD`` at ``u_slot0`` and 1.47 mV (0.082%) on ``VSS`` at ``u_slot1``. The power on the
testbench's workload at tt_025C_1v80 is 111.4 mW, about 62 mA from 1.8 V, of which 55.6 mW is the
SRAMs' estimate. The drop of a hierarchy adds up across its levels, so the drop of your grid to the
block's straps plus the block's own must stay within 3% of 1.8 V (54 mV) on each rail. Because the
block's figure assumes every strap is fed along its length, it holds only where your grid feeds every
strap. Where your grid reaches the straps only at their ends, the drop along the straps is yours to
compute.

Clocks
------

The block has two clocks. ``clk`` is the core clock at 75 MHz (13.333 ns). ``aclk`` clocks the register
port at 37.5 MHz and must be ``clk`` divided by two in the chip's clock controller. The functional
constraints define ``aclk`` as a clock generated from the ``clk`` pin, divided by two, on the ``aclk``
pin. Its rising edge therefore coincides at the pins with every second rising edge of ``clk``, and
paths between the two domains are timed as synchronous over one ``clk`` period. The block has no
asynchronous crossing. Any skew between the two pins comes out of the margin of those paths, so you
must deliver both clocks with matched insertion delay to the block's pins.

The block has a clock tree of its own behind each pin. At ss_100C_1v60 the mean arrival at the
registers is 4.12 ns after the ``clk`` pin and 3.96 ns after the ``aclk`` pin (2.32 ns and 2.23 ns at
tt_025C_1v80, 1.54 ns and 1.50 ns at ff_n40C_1v95), with a skew of 0.61 ns. The Liberty models carry
this delay as the clock tree path of each clock pin.

Reset
-----

``rst_n`` is active low and asserted asynchronously. Its release passes a two-stage synchronizer in
each clock domain, so both clocks must run for the reset to end. The reset pulse must last at least
four ``aclk`` cycles (eight ``clk`` cycles). The two domains leave reset up to four ``clk`` cycles
apart, and no ready output of either port rises until both have. The interface description (Reset)
gives the first cycle in which a beat and a register transfer are taken.

Scan
----

Every flip-flop is a scan flop, in eight chains. In the full run the seven chains on ``clk`` hold 1,345
to 1,346 flops each and the chain on ``aclk`` holds 124. No chain mixes clocks, so no lockup latch is
needed. For scan test you drive both clock pins with the same 20 MHz test clock and hold
``test_mode`` high, which opens every clock gate and lets ``rst_n`` reach the registers directly.
``scan_en`` high selects the scan path of every flop. Each chain ends on a flop that reset clears, so
``scan_out`` is known once reset has been applied. Of the test modes only scan shift is constrained
(``ppmd_shift.sdc``), and no capture mode is.

In functional use you must hold ``test_mode`` and ``scan_en`` low. ``scan_out`` then shows the last flop
of each chain, which carries no defined value, so you should ignore it.

Hand-off views
--------------

``make signoff`` builds every view of both revisions from a clean checkout and signs both off,
and ``make gds`` and ``make handoff`` build the base's views alone. ``make respin`` applies both
changes of the respin to the base's routed database and builds the respin's views by the same
steps, with the same file names, in ``build/ppmd_respin/``. ``make signoff-respin`` signs the respin
off.

============== ========================================== ====================================== ===============================
view           base                                       respin                                 made from
============== ========================================== ====================================== ===============================
GDS            ``build/ppmd/final.gds``                   ``build/ppmd_respin/final.gds``        the final DEF, streamed with
                                                                                                 the cell and SRAM layouts
abstract LEF   ``build/ppmd/handoff/ppmd.lef``            ``build/ppmd_respin/handoff/``         the final database
Liberty        ``build/ppmd/handoff/ppmd_CORNER.lib``     ``build/ppmd_respin/handoff/``         a timing model at each corner,
                                                                                                 in functional mode
netlist        ``build/ppmd/handoff/ppmd.v``              ``build/ppmd_respin/handoff/``         the final database, without
                                                                                                 supply ports, fill, taps and
                                                                                                 decaps
SPEF           ``build/ppmd/handoff/ppmd_CORNER.spef``    ``build/ppmd_respin/handoff/``         extraction at each corner with
                                                                                                 the kit's rules
SDC            ``build/ppmd/handoff/ppmd.sdc``,           ``build/ppmd_respin/handoff/``         the functional and scan shift
               ``build/ppmd/handoff/ppmd_shift.sdc``                                             constraints
============== ========================================== ====================================== ===============================

CORNER is one of ss_100C_1v60 (with the maximum RC rules), tt_025C_1v80 (nominal) and ff_n40C_1v95
(minimum). Each Liberty model is written in a session that reads the standard cells of its corner
alone, with the functional constraints and propagated clocks. It therefore holds ``test_mode`` and
``scan_en`` low and does not model the shift mode, so you must time the shift mode flat.

The two revisions share the ports, pin shapes, outline and constraints. The respin has its own GDS,
netlist, SPEF and Liberty models, and you must use the set of the revision that you tape out. Its
layers through li1 are compared with the base's by a flat XOR of every layer from the wells to li1
with their pin and label purposes (mcon and above are left out), which must report no difference. On
the full run's GDS it takes about three and a half minutes on four threads:

.. code-block:: text

   python3 scripts/layout_xor.py build/ppmd/final.gds build/ppmd_respin/final.gds

Building the views
~~~~~~~~~~~~~~~~~~

``make signoff`` builds everything from the RTL to the GDS and the hand-off views of the base in
``build/ppmd/`` (hand-off views in ``build/ppmd/handoff/``), then runs ``signoff run
signoff/ppmd.toml``, the project's own checks of the final database (``make checks``) and ``make
signoff-respin`` side by side (``make -k -j 3``). ``make signoff-respin`` runs both change scripts on
the base's final database (``build/ppmd_change1/`` and ``build/ppmd_respin/``, each with the same
hand-off views), ``signoff run`` on ``signoff/ppmd_change1.toml`` and ``signoff/ppmd_respin.toml``, the
layout XOR through li1 of each against the base (``scripts/layout_xor.py``), and the scan shift and
reset check of the respin. ``make place`` builds the flow through detailed placement alone. The own
check reads the project's rows of ``signoff/pending`` and reports a listed miss as open.

Each stage saves its database in the build folder (``1_synth.v``, ``2_floorplan.odb`` to
``11_eco.odb``, ``final.odb``, ``final.gds``), its log and run time in ``logs/`` and its reports in
``reports/``. A stage reruns only when its settings or the content of its inputs change: its stamp in
``stamps/`` holds a hash of both, so a build folder moved or copied with its file dates (``cp -a``)
reruns nothing under its new ``OUT``. A build folder whose stamps still hold input paths is converted
once with ``python3 flow/stamp.py --adopt build/ppmd``, which rewrites the stamp of every current stage
without rerunning it and lists the stages that are not current.

From an empty ``build/``, the base took about 83 minutes on 8 threads to its hand-off views in the
third release run, 45 minutes of it in detailed routing, and the whole ``make signoff`` took 2 hours
16 minutes (run record *Third release run*).

What the top level must do
--------------------------

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The block's GDS carries no density fill on any layer, and the full run did not check the density
rules. You must fill the block's area with the chip and check density with the block in place.
Any fill that you add on li1 or below must be the same in both revisions, or the respin will no longer
share those masks with the base.

IR drop
~~~~~~~

As given under Supplies, compute the drop of your own grid to the block's met5 straps and
keep the sum within 3% on each rail.

Timing
~~~~~~

Time the chip at the three corners in both modes with the block's views. With the Liberty
models you time the block as a cell. With the netlist and SPEF you time it flat, which also covers the
shift mode. The SDC files state the budgets that the block was closed against, counted from the mean
clock arrival at the block's registers. The hand-off step writes them with that arrival resolved
against the layout (a ``-reference_pin`` on a register clock pin), so they need no helper script; the
project's own SDC files in ``constraints/`` compute it with the sign-off command's ``sdc.tcl``. The SRAMs are derated by 10% in
both directions, because their one timing view is typical.

DRC and LVS
~~~~~~~~~~~

The full run's DRC and LVS took the SRAMs as black boxes, since they are the
kit's own layouts. Your chip-level DRC and LVS will be the first to check the block with the SRAMs'
insides in place.

Figures from the SRAMs' typical view
------------------------------------

The SRAMs have one Liberty view, at the typical corner, which serves every corner with the 10% derate.
The figures below rest on it and are estimates.

=================================================== ============================ ======================================
figure                                              value (full run)             how it rests on the typical view
=================================================== ============================ ======================================
setup slack at ss_100C_1v60, both modes             +1.233 ns (functional)       paths from and to the SRAMs use it
hold slack at ff_n40C_1v95, both modes              +0.057 ns                    paths from and to the SRAMs use it
minimum period and pulse width at the SRAM clocks   slack 11.38 ns and 5.61 ns   taken from it alone
                                                    at ss_100C_1v60
slew and capacitance at SRAM inputs                 worst slew 1.442 ns at       SRAM pin capacitance from it
                                                    ``u_slot0`` ``din0[14]``
power on the workload at tt_025C_1v80               111.4 mW, 55.6 mW of it in   SRAM power from its tables and the
                                                    the SRAMs                    3 mW a macro of the requirements
static IR drop                                      0.086% on ``VDD``            the SRAM power above
=================================================== ============================ ======================================

In the second and third release runs these figures are +1.488 ns, +0.054 ns, no pin over its slew or
capacitance limit (the SRAM output ``u_post0`` ``dout1[0]`` that the closure run left at 37.72 fF is
guided along its pins by the ECO round), 113.4 mW and 0.09% (1.54 mV).

The port arcs of the block's Liberty models start or end at flip-flops, so they do not rest on the
SRAM view. The worst setup path of the full run (``dec_ready`` to an output register at ss_100C_1v60)
does not touch an SRAM either.
