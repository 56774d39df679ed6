signoff-route-6: the whole sign-off of route-6
==============================================

``make signoff SIGNOFF_ARGS='-j 8 --record'`` at commit a1f0ef4, on route-6's
ECO database, its synthesized netlist and its sealed and filled GDS: every
check of ``signoff run signoff/wola_chip.toml`` in both modes (func, shift)
at the slow, typical and fast corners, in one run, which wrote
runs/signoff.csv, then the project's checks (their lines are in
runs/route-6.rst). The make ran the ECO, the final report, the GDS, the seal
and the fill first, in the same command; it took 172 minutes.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, structure, size, bench (14 of 14), crossings, placement,
       equiv, antenna, corners, grid, constrained, sdc, exceptions, coverage,
       gatesim (18 of 18), power (145.4 mW), macros, ir, rtl (7 of 7),
       mutants, lvs (27 of 27), goals
   * - open (pending with figures)
     - parasitics (a 'tool:' row: the bond pad pins of the eight analog
       nets), slack, clocks, electrical
   * - fail
     - routing and drc, each only because its pending row from route-5 was
       still listed: "nothing fails under the pending row ... remove the
       row"; both rows were removed after the run
   * - not applicable
     - frozen, rebuilt, levels, faults, record (nothing listed, or no
       earlier record)
   * - verdict
     - SIGNOFF FAIL wola_chip (not signed off): 23 passed; failed: routing,
       drc; open: parasitics, slack, clocks, electrical

Sign-off's lines for the open and failed items::

   fail setup/func/slow_1p08V_125C: -0.79284 ns, u_core.u_bfly.g_unit[0].u_cmul.y_im_q[10]
        to u_core.u_bfly.g_unit[0].u_cmul.ir_high_q[18]; 17 of 7747 endpoints miss, by 5.998 ns in all
   fail hold/func/fast_1p32V_m40C: -0.03112 ns, u_core.u_bfly.order_q[4][1] to order_q[5][1]; 1 of 7729
   fail hold/shift/fast_1p32V_m40C: -0.031124 ns, the same pair; 1 of 7693
   fail slew/func/slow_1p08V_125C: 21 pins over; worst eco_slew_2716473/A 4.727 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst place11015/X 385.2 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 6 pins over; worst u_core.g_twiddle_one_port.u_twid.u_macro/A_DIN[28]
        0.847 ns (at most 0.476)
   fail slew/func/typ_1p20V_25C (clocks): 535.51 ps (at most 150), u_core.u_sync_prog.stage1_q/CLK;
        4 of 3640 pins over
   fail parasitics (each corner): 8 of 50529 loaded nets have no or partial parasitics: mic0_n, mic0_p, ...
   fail pending/* (routing): nothing fails under the pending row wola_chip:routing: remove the row
   fail pending/* (drc): nothing fails under the pending row wola_chip:drc: remove the row
   note (drc): not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   note (clocks): 3 listed registers are not held to the mean arrival
   figures: power_mw=145.37 setup_slack_ns=-0.792837 hold_slack_ns=-0.031124 cell_area_um2=713542

After the run, with the routing and drc rows removed from signoff/pending,
``signoff run signoff/wola_chip.toml --only routing -j 4`` on the same
database passed (6 of 6 items, 382 s); drc was not run again. ``make
handoff`` then wrote the GDS, LEF, Liberty, netlist, SPEF and SDC of route-6
into build/handoff.
