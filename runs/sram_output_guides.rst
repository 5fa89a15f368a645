SRAM output detour: guides along the pins
=========================================

The closure run (run record *Closure run*) left one electrical miss: ``u_post0.u_macro/dout1[0]`` carried
37.72 fF at ss_100C_1v60 against the SRAM's 27.56 fF, in both modes and at every corner. This record
covers the trial that found the cause and the ECO round that fixed it on the closure run's database.

Cause
-----

The net's wiring on the closure run's final database, read from OpenDB:

.. code-block:: text

   pin u_post0.u_macro/dout1[0]   (929.85, 448.77) um, met4, top edge of the macro
   pin u_post0.rd_data[0] D       (931.37, 471.76) um, sdfxtp_4, just past the 20 um halo
   met4  (929.85, 448.80) to (929.66, 455.26)
   met3  (929.66, 455.26) to (820.87, 455.26)    110 um west
   met2  (820.87, 455.26) to (820.87, 470.05)
   met1  (820.87, 470.05) to (931.27, 470.05)    110 um east

Its global route guides held the same path: met3 in the gcell row at the pin from x = 786.6 to
931.5 um, met2 down at x = 786.6 um, met1 back. The global router counts the gcells along the macro's
top edge as full, since 32 read data pins and the macro's own obstruction share them, so it leaves the
pin sideways. The ECO round's incremental global route, which routes such a net again, chose the same
detour.

Trial
-----

On the closure run's ECO database, the net's wire and guides were removed and replaced by guides over
the box of its three pins grown by one gcell (34.5 x 41.4 um) on met1 to met4, keeping the li1 guides
of the cell pins; then ``detailed_route`` ran on the whole design at 8 threads. The router took the
net straight up on met2 (met4 2.4 um, met3 1.4 um, met2 20.6 um, met1 9 um to the diode) with 0
violations, in 41 s of routing after its set-up.

Fix
---

``flow/eco.tcl`` now gives each SRAM output over its capacitance limit these guides after the
incremental global route. The ECO stage ran again on the closure run's routed database
(``make -o build/ppmd/10_route.odb eco final gds handoff``, 8 threads, 308 s):

.. code-block:: text

   eco: 1 SRAM output nets over their capacitance limit routed again
   eco: 11 nets rerouted
   eco: u_post0.macro_dout1\[0\] guided over 34.5 x 41.4 um around its pins
   eco: setup slack 1.366 ns and hold slack 0.023 ns before the round
   eco: 0 routing violations, 0 antenna violations

``signoff run signoff/ppmd.toml --only electrical,slack`` on the result:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 111 s
           fail pending/capacitance/*: nothing fails under the pending row ppmd:electrical:capacitance/*: remove the row
   PASS  slack        45 of 45 items passed, 111 s
   figures: period_ns=13.333 setup_slack_ns=1.4489 hold_slack_ns=0.054098

Every electrical item passes; the one failure is the pending row that no longer has a miss under it,
and the row was removed. Setup and hold are those of the closure run. This was a partial run (only two
groups), not a sign-off; the release run (run record *Release run*) carries the fix through the whole flow.
