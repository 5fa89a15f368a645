Floorplan
=========

The floorplan is built by ``flow/floorplan.py`` in stage 2 (``make floorplan``) and checked by
``flow/check_floorplan.py`` in the same stage and again in ``make ci-flow``. The nine SRAMs stand in
two rows along the south and north edges, with ``u_slot1`` at the west end of the logic band between
them. Each row turns its read port (port 1) towards the band, so the read data reach their capture
flops and the datapath without crossing a macro, and its write port towards the moat along the die
edge, which the write data reach through the gaps between macros.

Outline
-------

The die is 2,400 um by 1,530 um (ratio 1.57), with the core 5.52 um inside it on the west and east
sides and 5.44 um on the south and north sides, so that the rows and sites start on the core edge.

The width is set by the south row. With 40 um channels at both ends and 60 um gaps, the row needs
40 + 683.10 + 3 x (60 + 479.78) + 40 = 2,382.44 um. Each macro is moved east onto the 0.46 um site
grid, which widens the gaps to between 60.04 and 60.26 um, and the east channel comes out at 45.54 um.
The north row needs 40 + 4 x 479.78 + 3 x 60 + 40 = 2,139.12 um west of the keep-out, which leaves a
channel of 54.56 um beside it.

The west column sets the least height: 40 + 416.54 (``u_slot0``) + 100 + 416.54 (``u_slot1``) + 60 +
397.50 (``u_msg0``) + 40 = 1,470.58 um. Each macro's top edge is moved onto 0.8 um above a multiple of
6.9 um, where the SRAM pins land on the router's grid, and each move keeps or widens its channel, so
the core needs at least 1,482.40 um, a die of 1,495 um.

The utilization rule then sets the height. It asks for 45% of the area left after the macros, their
20 um halos and the keep-out, and every micron of height adds 2,388.78 um2 to that area. The standard
cells were measured on placement run 6, on a 1,495 um die:

=============================================== ============
part                                            area (um2)
=============================================== ============
cells after synthesis                           376,152
scan flops in place of plain ones (9,125)       57,122
tap cells                                       21,018
spare clusters (403)                            31,944
repair, port and tie buffers, resized cells     98,579
standard cells at placement                     584,815
clock tree and hold buffers (estimate)          15,000
standard cells expected at sign-off             about 600,000
=============================================== ============

At 45% these need 1,333,000 um2 of free area. The 1,495 um die offers 1,251,584 um2 (46.7% at
placement), so the die grows by 35 um to 1,530 um, which offers 1,335,982 um2. The extra height widens
the logic band between ``u_slot1`` and the north row, where the routing demand is highest. The gap
between the slot buffers measures 100.96 um, the one above ``u_slot1`` 99.30 um, and the south and north
channels 41.12 um and 45.80 um.

At RTL freeze the outline was derived again from the cell area of a routed database at 1,530 um
(621,516 um2 with the clock tree, hold buffers and diodes; run record *Sign-off trial on the routed trial database*), and the die grew to
1,553 um. The derivation is in the specification (Floorplan). The figures above describe the earlier
1,495 and 1,530 um dies.

Macros
------

Every macro is found by its instance name (``u_NAME.u_macro`` in the flat netlist) and placed FIRM on
the 5 nm grid. Coordinates are of the lower-left and upper-right corners, in um.

========== ============= =========== ====================== ======================
instance   place         orientation lower left             upper right
========== ============= =========== ====================== ======================
u_slot0    south row     R0          (45.54, 46.56)         (728.64, 463.10)
u_post0    south row     R0          (788.90, 51.80)        (1268.68, 449.30)
u_post1    south row     R0          (1328.94, 51.80)       (1808.72, 449.30)
u_post2    south row     R0          (1868.98, 51.80)       (2348.76, 449.30)
u_slot1    band          MX          (45.54, 564.06)        (728.64, 980.60)
u_msg0     north row     MX          (45.54, 1079.90)       (525.32, 1477.40)
u_msg1     north row     MX          (585.58, 1079.90)      (1065.36, 1477.40)
u_post3    north row     MX          (1125.62, 1079.90)     (1605.40, 1477.40)
u_msg2     north row     MX          (1665.66, 1079.90)     (2145.44, 1477.40)
========== ============= =========== ====================== ======================

Rows are cut 20 um around every macro, which leaves rows of at least 20 um in every channel and
gap, so each of them receives tap cells at the kit's 14 um spacing (17,915 taps). Soft placement
blockages cover the six gaps between macros of a row, where the write data pass to the moats and
global routing would otherwise overflow at the gap mouths.

Keep-out
--------

The 200 um square at the north-east corner, (2200, 1330) to (2400, 1530), carries a hard placement
blockage and a routing blockage on li1 and met1 to met5. The rows that cross it are shortened to end at
its west edge, so no tap or filler lands there, and the power grid stops at it.

Pins
----

Pins are on met3 along the west and east edges and on met2 along the south edge, spread evenly over
a window opposite the logic that uses them.

============================== ====== ===================== ==============================================
ports                          edge   window (um)           reason
============================== ====== ===================== ==============================================
``slot_*`` (67)                west   y 443.1 to 584.1      the slot writer between ``u_slot0`` and
                                                            ``u_slot1``; bits 0 to 31 nearer ``u_slot0``
``dec_*`` (35)                 east   y 443.1 to 654.8      the output unit at the east end of the band
``s_axi_*``, ``irq`` (105)     east   y 654.8 to 1290.0     the registers, south of the keep-out
``scan_*``, ``test_mode``,     south  gaps of the south row the band above each gap; ``clk`` and ``rst_n``
``rst_n``, ``clk``, ``aclk``          (21 pins)             in the middle gap, ``aclk`` in the east one
============================== ====== ===================== ==============================================

Checks
------

``flow/check_floorplan.py`` fails if a macro is not fixed, off the 5 nm grid, closer than 40 um to a
core edge or the keep-out, or closer than 60 um to another macro; if a cell, row, pin or supply wire
lies in the keep-out or a routing layer there lacks its blockage; if a pin is off its edge or layer;
and, in ``make ci-flow``, if the utilization lies outside 40% to 50%. It was seen to fail once, on a
first outline of 2,390 um, where the 0.46 um site grid narrowed the gaps to 59.80 um and the east
channel to 36.80 um:

.. code-block:: text

   check_floorplan: FAIL u_post0.u_macro and u_post1.u_macro are 59.80 um apart
   check_floorplan: FAIL u_post2.u_macro leaves 36.80 um to the east core edge, under 40.0
   check_floorplan: 7 faults

The macros are now moved onto the site grid upwards, and the die is 2,400 um wide.
