signoff-clean: make signoff in one piece from a clean clone
===========================================================

A clean clone of commit 9820d0e, with an empty build folder, ran
``make signoff`` once: synthesis, floorplan, placement, clock tree, routing
and the final report of the base (8 threads), the ECO of that commit (which
routed every net again from scratch), the final report, GDS, seal and fill,
``signoff run signoff/wola_chip.toml`` and the project's checks. It took 258
minutes and ended with make's error, as it must while a check fails.

Its base database's final netlist equals route-5's byte for byte, and
sign-off's timing equals route-5's (setup -0.482 ns, hold -0.373 ns at the
slow corner in func). With the ECO's database written before its closing
extraction (commit b9f3e51), routing and DRC are clean: both fail only on
the pending rows that route-5 needed ("nothing fails under the pending row
... remove the row").

Its lines::

   SIGNOFF FAIL wola_chip (not signed off): 24 passed; failed: routing, drc; open: parasitics,
     slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   FLOORPLAN CHECK PASSED
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset
   XCHECK PASS: netlist, 12000 cycles after a 20 ns reset
   SCAN SHIFT PASS: four chains at 50 ns
   IDLE POWER PASS: idle standard-cell power is 12.7% of full load
   IR LIMITS PASS: VDD and VSS within 3% and the technology LEF's current limits
   CAPTURE TIMING FAIL: hold slack -0.415 ns at the slow corner
   CAPTURE TIMING FAIL: hold slack -0.395 ns at the fast corner

The commits after it change the ECO stage (route-6), the sign-off
configuration (falling-edge port registers listed under timing.offset),
a stand-in check for the analog nets' parasitics, documents and records;
route-6's ``make signoff`` reran every stage from the ECO on, on the same
base.
