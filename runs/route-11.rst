route-11: the whole sign-off from a clean checkout, in one piece
===============================================================

A clean clone of commit ee451b1, with an empty build folder and a HOME of its
own, ran ``make signoff SIGNOFF_ARGS='-j 8 --record'`` once, from 12:45 to
17:19 (4 h 34 min): synthesis to the routed database (variant ``base``, 8 threads), the
ECO's two rounds, the seal and fill, ``signoff run signoff/wola_chip.toml
-j 8 --record``, and the project's checks. Nothing was copied into the clone's
build folder and no stage was run by hand. The run renewed runs/signoff.csv.

Beside it, once the sealed layout was built, ``signoff run
signoff/wola_chip.toml --release -j 6`` ran on the same database into a
folder of its own (runs/release-1.0.rst).

Repeatability
-------------

The base's netlist (6_final.v) is byte for byte route-9's and route-8's; the
base's final report differs from route-9's only in run times. Both ECO
rounds gave the figures of route-10's rounds (route-10 ran the same ECO
scripts on a copy of route-9's base), and the routed picture (runs/layout.png)
is byte for byte route-10's. Sign-off's figures equal route-10's to the last
digit that sign-off prints.

ECO rounds
----------

The round check is the extraction and timing of the round's routed result
in a session of its own, with both corners loaded::

   round 1  83 macro inputs given a driver beside the pin; test_mode: a buffer beside the pad and 6 beside its loads
            3 drivers sized up and 7 buffers inserted for slew and capacitance; 187 hold buffers (func), 4 (shift)
            2 macro inputs on changed nets given a driver; 1,005 nets touched, the wires of 521 removed
            check: setup -0.190 ns (TNS -0.613), hold +0.028 ns (func, shift, capture), 0 slew and 0 capacitance violations
   round 2  2 macro inputs given a driver; 16 hold buffers; 56 nets touched, the wires of 35 removed
            check: setup +0.089 ns (TNS 0), hold +0.029 ns (func) / +0.096 ns (shift, capture),
                   0 slew and 0 capacitance violations

The flow kept round 2.

Sign-off
--------

``signoff run signoff/wola_chip.toml -j 8 --record`` (runs/signoff-route-11.rst
holds its lines): SIGNOFF OPEN, 28 checks passed, the one open check being
parasitics, on its 'tool:' row. Worst slacks (sign-off's figures)::

   func  slow  setup +0.089 (u_bfly.a_im_q[1][1] to u_bfly.b_im_q[3][15])   hold +0.275
   func  typ   setup +3.179                                                 hold +0.183
   func  fast  setup +4.976                                                 hold +0.062
   shift slow  setup +4.682   hold +0.275;  typ +8.377 / +0.183;  fast +10.365 / +0.062

Layout figures: 45,911 placed cells, 649,236 um2 of cells, 54.3% of the core
with the macros, 2.667 m of wire, 296,670 vias, 0 router markers, 0 DRC
violations; full-load power 143.7 mW (98.1 mW pads, 18.0 mW clock, 8.8 mW
SRAMs, 1.2 mW leakage); static drop 0.64%.

Project checks
--------------

The project's checks, in the same ``make``, on the same output::

   FLOORPLAN CHECK PASSED  (die 2,496 um square, 6,230,016 um2; utilization 51.7% at placement; pad order; scan chains)
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SCAN SHIFT PASS: four chains at 50 ns (880, 880, 881 and 880 flops)
   ratio: idle 5.586 mW over full load 37.383 mW is 14.9%, limit 15%;  IDLE POWER PASS
   VDD: static drop 7.73 mV, 0.64%;  VSS: 6.17 mV, 0.51%;  worst current a Metal1 VSS rail at 45.8%
   IR LIMITS PASS
   CAPTURE TIMING PASS: slow corner setup 4.652, hold 0.260 ns; fast corner setup 9.989, hold 0.015 ns
   ANALOG SPEF PASS  (every corner: 2 pins and the port of each of the eight nets, bond pad pin left out)

``make`` ended with status 0.
