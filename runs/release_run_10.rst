Tenth release run: the current flow from a clean clone, and the narrowed unread-input allowance
================================================================================================

The run built commit 86ea226 from a clean clone into an empty build folder, with the lock folder
beside the checkout, by one ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads a stage. That commit
narrows the unread-input allowance of the three sign-off configurations to ``s_axi_wdata`` bits 8 to
31, named one by one; before it, the names ``s_axi_wdata[1*]`` and ``s_axi_wdata[2*]`` also matched
bits 1 and 2, which the register file reads. The run had two aims: judge that list with each
configuration's structure check on its revision's final netlist, and take the current flow (spare
pool of the sixth to ninth release runs, base ECO fix of commit 16330a5) through a release run.

The base and Change 1 were signed off. Change 2 stopped in routing in each of its three tries, as in
the ninth run's continuation (run record *Sixth to ninth release runs: a spare pool for the
respin*), so the run stopped with exit status 2 after 11,664 s (3 h 14 min) and built no respin.
Release 1.0 stays the release.

To judge the respin's list on a respin netlist, release 1.0 (commit c7b2f8b) was rebuilt side by
side in another clean clone, at ``nice 10``, by ``make final gds handoff`` and then
``make respin change1``, which ended with exit status 0. Its databases were not compared with the
released ones. The two builds shared the machine's 15 cores, so the stage times below are longer
than on an idle machine (detailed routing 3,830 s against 2,676 s in the third release run).

.. image:: final_layout_run_10.png

The picture (``make snapshot``, ``flow/snapshot.py``) is the tenth run's base, met1 to met4.

Structure check of the narrowed list
------------------------------------

Each configuration was taken at commit 86ea226. The count of listed unread inputs is 37: two bits
each of ``s_axi_araddr`` and ``s_axi_awaddr``, three each of ``s_axi_arprot`` and ``s_axi_awprot``,
``s_axi_wstrb[3:1]`` and ``s_axi_wdata[31:8]``. With the old names the list also took in bits 1 and
2 of ``s_axi_wdata``.

============================= ========================================================= ============
configuration                 final netlist and command                                 structure
============================= ========================================================= ============
``signoff/ppmd.toml``         tenth run, base, in ``make signoff`` (``--record``)       PASS, 7 of 7
``signoff/ppmd_change1.toml`` tenth run, Change 1, in ``make signoff`` (``--record``)   PASS, 7 of 7
``signoff/ppmd_respin.toml``  release 1.0 rebuilt, respin, ``--only structure``         PASS, 7 of 7
``signoff/ppmd.toml``         release 1.0 rebuilt, base, ``--only structure``           PASS, 7 of 7
``signoff/ppmd_change1.toml`` release 1.0 rebuilt, Change 1, ``--only structure``       PASS, 7 of 7
============================= ========================================================= ============

In each, the items ``unread_input`` (0 unlisted unread inputs) and ``listed`` (0 names that match no
finding) passed, so every one of the 37 names is unread in the netlist and no other input is. The
respin's list was judged on release 1.0's respin, since the current flow built none; the respin
netlist of the current flow is not judged.

Base
----

``SIGNOFF PASS ppmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The
figures equal those of the ninth run's base continued at commit 16330a5 (same cell area, slack and
power to the last digit): setup +2.062 ns at ss_100C_1v60, hold +0.036 ns at ff_n40C_1v95 (both
modes), 66,891 cells, 640,798 um2 of cells, 0 router and DRC violations, power 111.99 mW, IR drop
0.086%, clock arrival 4.07 ns at ss. The base ECO found ``u_post2.u_macro/dout1[2]`` at 28.47 fF
against its bus's 27.56 fF and routed it again with ``u_post0.macro_dout1[0]``; afterwards no SRAM
output net was over its limit. No ECO round stopped on DRT-1231. Own checks: 33 passed, 0 open, 0
failed; scan shift 9 passed; XCHECK PASS.

Change 1
--------

``SIGNOFF PASS ppmd_change1: 30 passed; not applicable: rebuilt, levels, faults, record``. One try:
6 spare gates (2 inverters, 2 NAND2, 2 NOR2), longest new connection 80.8 um, 0 routing and 0
antenna violations; layout XOR PASS, 33 layers through li1 identical.

Change 2
--------

The plan took 21 spare gates and one ``aclk`` spare flop (7 inverters, 6 MUX2, 5 NOR2, 2 XOR2, 1
NAND2), within the slew estimate. The route did not end clean:

===== ========================================= ===============================================
try   spares given up before the try            routing violations after each round
===== ========================================= ===============================================
1     none                                      0, 4, 6
2     ``spare_220_nand2``                       0, 3
3     ``spare_220_nand2``, ``spare_323_mux2``   0, 3, 5
===== ========================================= ===============================================

Each first round routed clean, but two to four of its new vias onto li1 changed the li1 mask, so
the next rounds routed those nets again and put back removed li1 vias, and the violations came from
those rounds. The last try's report holds two shorts and two spacing markers on met1, each between
an obstruction and the tie-low net of a taken spare: ``spare_197_low`` at (2346.92, 964.40), the
point where the script had put back that net's removed li1 via, and ``spare_172_low`` at
(2386.0, 885.2). The change script judged them again without its own met1 blockages and they
stayed. Which obstruction they touch was not read further; the cause is open, and Change 2 on the
current pool has not routed clean in any run.

Sign-off figures of the run
---------------------------

``runs/signoff.csv`` keeps release 1.0's rows, since the respin of this run was not built. The rows
that ``--record`` wrote for the base and Change 1 of this run differ from release 1.0's in these
figures:

================ ============ ============ ================ ================
figure           base, 1.0    base, run 10 Change 1, 1.0    Change 1, run 10
================ ============ ============ ================ ================
cell_area_um2    649,956      640,798      649,956          640,798
setup_slack_ns   1.488        2.062        1.488            2.062
hold_slack_ns    0.054        0.036        0.054            0.036
power_mw         113.39       111.99       113.39           111.99
timed_endpoints  40,315       40,095       40,315           40,095
wire_length_um   2,675,230    2,656,770    2,675,830        2,657,040
================ ============ ============ ================ ================
