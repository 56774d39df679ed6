signoff-route-8: sign-off of route-8, without its drc verdict
=============================================================

``signoff run signoff/wola_chip.toml -j 8 --record`` from ``make signoff`` in
the clean clone of route-8 (runs/route-8.rst), on the ECO's second round.
Its lines as written when this record was made; drc's deck extra0 was still
running, so the run has no verdict line and wrote no figures::

   PASS  lock 2 of 2 · design 14 of 14 · size 2 of 2 · structure 6 of 6 · equiv 6 of 6
   PASS  placement 3 of 3 · antenna 1 of 1 · crossings 16 of 16 · bench 15 of 15
   OPEN  parasitics   0 of 3 items passed   (the tool row: 8 analog terminal nets)
   OPEN  electrical   7 of 19 items passed
         slew/func/slow_1p08V_125C: 18 pins over; worst u_core.u_bank3.u_macro/B_ADDR[5] 1.931 ns
           (at most 0.5952), u_pad_test_mode/p2c 2.142 ns (at most 1.2)
         capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout17047/X 408.4 fF (at most 300),
           u_core.u_bfly.op_w_q[0][11]$_DFFE_PP_/Q 650 fF (at most 600)
   OPEN  slack        37 of 39 items passed
         hold/func/fast_1p32V_m40C: -0.060038 ns, u_core.u_bfly.y_im_q[0][15]$_DFFE_PP_/Q to
           u_core.u_bfly.g_two.y0_im_q[0][10]$_SDFFCE_PN1P_/D; 10 of 7491 endpoints miss, by 0.2724 ns in all
         hold/shift/fast_1p32V_m40C: -0.060046 ns, the same pair; 10 of 7455 endpoints
   PASS  corners 12 of 12 · grid 15 of 15 · clocks 19 of 19 · constrained 19 of 19 · sdc 22 of 22
   PASS  exceptions 3 of 3 · coverage 3 of 3 · gatesim 20 of 20 · power 5 of 5 · macros 23 of 23
   PASS  routing 6 of 6 · ir 4 of 4 · rtl 7 of 7 · mutants 2 of 2 · lvs 27 of 27
   drc:  density, front, wells and extra decks 1, 2, 4 and 5 with 0 markers; back 818 (a bond pad
         against its I/O cell, inside black boxes, as on route-6); extra0 not finished

Worst slacks from the timing reports (setup.rpt and hold.rpt of each mode and
corner):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.016
     - +0.290
   * - func
     - typical
     - +3.218
     - +0.173
   * - func
     - fast
     - +4.982
     - -0.060
   * - shift
     - slow
     - +4.675
     - +0.290
   * - shift
     - typical
     - +8.371
     - +0.134
   * - shift
     - fast
     - +10.361
     - -0.060

The worst setup path is ``u_seq.pass[1]`` to ``u_bank_port2.b_addr[2]``; the
worst path inside a complex multiplier has +0.844 ns (``re_negative_q[1]`` to
``sum_im_q[6]`` of unit 1), against -0.79 ns on route-6.

The project's checks, run on the same database and extraction in a folder of
their own while drc ran::

   FLOORPLAN CHECK PASSED   (utilization 51.7%, die area 6230016 um2 within 6220000 to 6390000)
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SCAN SHIFT PASS: four chains at 50 ns   (chains of 880, 880, 881, 880)
   ratio: idle 5.590 mW over full load 37.421 mW is 14.9%, limit 15%
   VDD: static drop 7.73 mV, 0.64%;  VSS: 6.18 mV, 0.52%;  worst current a Metal1 VSS rail at 46.0%
   IR LIMITS PASS
   CAPTURE TIMING PASS: setup and hold met at the slow corner   (setup 4.650, hold 0.257 ns)
   CAPTURE TIMING FAIL: hold slack -0.102 ns at the fast corner
   ANALOG SPEF FAIL: mic0_p, mic0_n, mic1_p, mic1_n, vref: no port (every corner);
     mic_bias, rcv_p, rcv_n: 2 pins and the port, bond pad pin left out

Against route-6: setup from -0.79 ns on 17 endpoints to met everywhere, the
clock checks from failing (536 ps on 4 pad registers) to passing, slew misses
from 21 pins to 18 and capacitance from 12 to 2, hold from -0.031 ns on 1
endpoint to -0.060 ns on 10, capture hold from -0.052 to -0.102 ns, idle power
from 12.6% to 14.9% of full load, and the analog-parasitics stand-in from
passing to failing on five nets.
