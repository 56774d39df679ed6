Route-19: release 1.4's run with the fanout repair at global route
==================================================================

Route-19 was one ``make signoff SIGNOFF_ARGS='-j 8 --record'`` in one piece
from a clean clone of 27c31fb, with an empty HOME, at 8 threads. The machine
that held its build folder was replaced before its records were written, so
only the figures below, read from its reports while it ran, remain, and the
project checks' and the release bars' results were never read. Route-20
(release 1.5) took its place.

Global route's fanout repair took the five nets over the limit after the
antenna diodes to none, at +0.100 / +0.102 ns. The routed base met its target
in the flow's report: setup +0.265 ns and hold +0.050 ns with no violation,
with one fanout miss left (``u_bfly.valid_q[7]``, 13 loads with the detailed
router's diodes), 20 slew and 4 capacitance misses. The post-route ECO needed
one round: before repair -0.360 ns at the slow corner, eight setup
violations (-0.117 ns on ``a_din[8]``) repaired to +0.172 ns; round check
setup +0.137 ns (slow), hold +0.102 ns (fast), no slew or capacitance miss.
It added 22 delay cells, 33 buffers (13 for macro inputs, 17 electrical, 3
``buf_1``), 11 antenna diodes and resized 5 cells, and renamed 109 nets
(45,457 to 45,523 cells).

Sign-off ended SIGNOFF OPEN, 28 passed, with only the parasitics 'tool:'
row open (still 4 of 44,887 loaded nets: ``mic_bias``, ``rcv_p``, ``rcv_n``,
``vref``), DRC 3 of 3 in 3,250 s, LVS 27 of 27, the mutant survivors those
of route-17. Its figures: setup +0.137 ns (below route-17's +0.459 ns),
hold +0.107 ns, full-load power 103.6 mW, wire 2.335 m, cell area
638,940 um2, hop 2,564 cycles, 42,615 synthesized cells.

.. list-table::
   :header-rows: 1

   * - figure
     - route-17
     - route-19
   * - routed base, flow's report
     - +0.30 ns, hold -0.05 ns
     - +0.265 ns, hold +0.050 ns, no violation
   * - ECO
     - 46 delay cells, 40 buffers, 9 diodes, 7 resized
     - 22 delay cells, 33 buffers, 11 diodes, 5 resized
   * - sign-off setup, slow
     - +0.459 ns
     - +0.137 ns
   * - sign-off hold, fast
     - +0.106 ns
     - +0.107 ns

Not read: the project checks, the worst sign-off path, the release bars and
the hand-off check.
