route-9: the ECO with sign-off's extraction, from a clean clone
================================================================

A clean clone of commit 4385e02 ran ``make finish`` (synthesis to the routed
database, 8 threads). The clone then pulled commit 003ea38, whose changes
since 4385e02 are the ECO's scripts (flow/eco.tcl, flow/eco_extract.tcl), the
hand-off views' extraction (flow/write_views.tcl) and one line of
doc/integration.rst, none of them an input of the base, and ran ``make
signoff SIGNOFF_ARGS='-j 8 --record'``, which built the ECO rounds, the seal
and fill, and ran sign-off and the project's checks. The base's netlist
(6_final.v) is byte for byte the one of route-8, whose base ran from
commit 4eb5413 with the same base scripts.

What changed in the ECO, and why
--------------------------------

Each change has its cause in route-8's records:

.. list-table::
   :header-rows: 1

   * - route-8
     - cause found
     - change (commit 9c5dbfb)
   * - hold -0.060 ns at the fast corner where the ECO read +0.040 ns
     - a session with both corners that read sign-off's own SPEF files of
       route-8 gave sign-off's -0.060 ns hold and +0.016 ns setup exactly; the
       ECO's extraction scaled resistance by 0.9 at the fast corner, which
       shortened the capture clock's detoured tree wires (a 2-load tree net
       of 2,291 um between buffers 200 um apart)
     - the ECO's extraction scales as sign-off's: resistance nominal,
       capacitance 1.12 and 0.88
   * - analog-spef: five analog nets with no port
     - the second round's detailed router rewrote the analog terminals'
       ordinary wires without their port terminal point
     - each round draws the analog terminals again as special routes before
       routing and makes them ordinary wires after it
   * - slew on bank 3's B_ADDR[5] (1.93 ns) and bit-mask pins
     - nets from drivers below the bank row to pins on its top edge, routed
       again by a round, ran round the row (net15869: 572 um in the base,
       2,466 um after a round)
     - every macro input over 0.36 ns gets a driver beside the pin before any
       other repair, and again after repair
   * - slew on the test_mode pad's core-side pin (2.14 ns)
     - one net of 5.1 mm to 41 loads
     - a buffer beside the pad and the loads split by position between six
       buffers of their own
   * - capacitance on ``u_bfly.op_w_q[0][11]`` and slew on its loads through
       both rounds
     - the ECO's electrical repair looked nets up by the timer's name, which
       has no escapes, so it skipped every net with a bracket in its name
     - the repair takes the database's net from the timer's object
   * - hold endpoints left by ``repair_timing -hold`` (RSZ-0064)
     - the resizer stops short of its margin where setup is tight on a shared
       path
     - an endpoint still under 0.05 ns gets a delay cell in front of the pin
       where func's setup slack there is at least 1.5 ns

ECO rounds
----------

The round check is the extraction and timing of the round's routed result
in a session of its own, with both corners loaded::

   round 1  before repair: setup -0.775, hold -0.373, TNS -3.840
            83 macro inputs buffered; test_mode: 1 + 6 buffers; 4,400 nets touched, 3,790 wires removed
            global route overflow 0; antennas 39, 2 nets, then 0
            check: setup -0.226 ns (TNS -1.340), hold -0.020 (func) / +0.077 (shift, capture),
                   1 slew and 0 capacitance violations (bank 3's B_ADDR[5], 1.834 ns)
   round 2  before repair: setup -0.226, hold -0.020, TNS -1.340
            analog terminals drawn again as special routes; 14 macro inputs buffered; 10 hold buffers
            2,234 nets touched, 2,112 wires removed; global route overflow 0; antennas 9, 3, 1 nets
            check: setup +0.031 ns (TNS 0), hold -0.014 (func) / +0.084 (shift, capture),
                   1 slew and 0 capacitance violations (bank 3's A_BIST_BM[20])

The flow kept round 2. Both rounds' databases and checks are byte for byte
those of the same rounds run before from the same base in a build folder of
their own, so the ECO repeats exactly at 8 threads.

Round 1's func hold figure is on ``u_afe_if.afe_rcv[14]``, a register of
the divided converter clock: with both corners in one session the timer
gives that clock the slow corner's latency up to its divider at the fast
corner too, so the capture edge comes late. Round 2's database, timed with
one corner loaded from the same extraction (a session of the project's own,
run once by hand), read +0.084 ns of hold in every mode and +0.031 ns of
setup; sign-off read +0.063 ns of hold.

Round 2 touched 2,234 nets because the ECO sent every net of a cell whose
state changed to be routed again, and an SRAM that got one driver beside a
pin counts as changed: all of bank 3's nets were routed again, and
A_BIST_BM[20], within its limit before, ran round the bank row. Route-10
tries the fix.

Sign-off
--------

runs/signoff-route-9.rst holds sign-off's lines. In short: setup +0.031 ns
(slow corner, ``u_bfly.a_im_q[1][1]`` to ``u_bfly.b_im_q[3][15]``), hold
+0.063 ns (fast corner, ``u_cmul.p_im[30]`` of unit 1 to
``u_bfly.wr_data[85]``), so slack fails only on its stale pending row;
electrical has one pin over, bank 3's A_BIST_BM[20] (0.615 ns against
0.595 ns slow, 0.551 against 0.476 typical, 0.487 against 0.380 fast);
the analog nets' parasitics stay on the tool row; clocks, routing, LVS,
power, IR and every function and logic check pass.

Hand-off views
--------------

``make handoff`` and ``make handoff-check HANDOFF_DIR=build/handoff`` in the
clone, on route-9's database::

   PASS gds: 105.7 MB;  PASS netlist: 34 ports;  PASS lef: 34 signal pins, 2496.00 x 2496.00 um
   PASS liberty slow, typ, fast: 34 signal pins, 36 timing groups each
   PASS SPEF slow, typ, fast (44.6 MB each);  PASS SDC func, shift, capture
   HANDOFF VIEWS PASSED
   HANDOFF TIMING PASSED at every corner and mode (460 unannotated drivers, all within the listed exceptions)
   HANDOFF CHECK PASSED
