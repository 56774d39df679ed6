Route-20: release 1.5's sign-off
================================

A clean clone of commit 8566da2 (release 1.5's RTL), with an empty build
folder and a HOME of its own, ran ``make sealed-gds`` at 8 threads from
14:57 to 16:03: synthesis to the routed base, the post-route ECO, the seal
and fill. The clone was then moved to b22b8b4, which changes the bench, the
documents, the records and the project checks but no input of the flow
(``git diff --stat 8566da2 b22b8b4 -- rtl flow constraints views design.json
signoff`` is empty), and ran ``make signoff SIGNOFF_ARGS='-j 8 --record'``,
which kept the layout and ran sign-off and the project checks. Sign-off's
release bars and the hand-off views ran on the same database beside the
project checks. This is not one ``make signoff`` in one piece from a clean
checkout of one commit.

Base and ECO
------------

Global route gave +0.116 / +0.091 ns after its repairs, with the fanout
misses after the antenna diodes taken from 5 to 1. The routed base met the
target in the flow's report (worst setup slack +0.47 ns, no setup or hold
violation). The post-route ECO needed one round: setup +0.353 ns (slow),
hold +0.085 ns (fast), no slew or capacitance miss, cells 45,835 to 45,893.
It added 12 delay cells, 30 buffers (12 ``buf_4`` for macro inputs, 15
``buf_4`` electrical, 2 ``buf_16`` for clock fanout, 1 ``buf_1``), 16
antenna diodes, and resized 11 cells.

Sign-off
--------

Shortened::

   PASS  design 14 · size 2 · structure 6 · equiv 6 · placement 3 · crossings 16 · electrical 19
   PASS  slack 39 · corners 12 · bench 17 · antenna 1 · clocks 19 · constrained 19 · sdc 22
   PASS  exceptions 3 · grid 15 · power 5 · coverage 3 · routing 6 · macros 23 · ir 4
   PASS  gatesim 24 · rtl 7 · lvs 27 · drc 3 (2,859 s) · goals 3
   OPEN  parasitics   0 of 3 items passed (4 analog port nets, the 'tool:' row)
   ERROR mutants      0 of 1 items passed
         error run: with no mutant on, run test=minreset of wola_tb does not pass on the RTL as
         Yosys reads it: BENCH FAIL minreset at 3480037.7 ns: converter inputs changed 117.2 ns
         after a rising edge of its clock, not at a falling edge (... enable 0)
   figures: setup_slack_ns=0.35308 hold_slack_ns=0.094404 power_mw=103.77 cell_area_um2=6.4183e+05
            wire_length_um=2.3499e+06 synth_cells=43136
   SIGNOFF FAIL wola_chip (not signed off): 26 passed; failed: mutants; open: parasitics

The mutants check failed on the bench, not on the design: in the model that
Yosys reads, the chip reset reached the converter's ``enable`` 2.24 ns after
``rst_n`` fell, while the new launch check excused a change only in the same
time step as the fall. Commit 803a7ce excuses every change while ``rst_n``
is low and judges each change 1 ps after it; with it, ``signoff --only
mutants`` passes (2 of 2, survivors 21, 93, 106 and 108 as before) and the
bench passes 17 of 17. Sign-off was not run again on the layout.

Release bars (``signoff run --release -j 4``): SIGNOFF FAIL, on the same
mutants error and the parasitics row, record 20 of 20.

Project checks
--------------

Every one passed::

   FLOORPLAN CHECK PASSED
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SRAM PIN CHECK PASS: midreset keep
   SCAN SHIFT PASS: four chains at 50 ns
   ratio: idle 1.485 mW over full load 31.361 mW is 4.7%, limit 15%;  IDLE POWER PASS
   IR LIMITS PASS: VDD and VSS within 3% and the technology LEF's current limits
   CAPTURE TIMING PASS at the slow and the fast corner
   ANALOG SPEF PASS;  PAD PROTECTION FIGURES COMPLETE

``make`` ended with status 2, on sign-off alone.

Hand-off
--------

HANDOFF CHECK FAILED, in the shift and capture modes at the slow corner::

   FAIL check_setup/shift/slow: unconstrained endpoints: 32 {u_core.u_afe_if.mic0_negq[0]$_DFF_NN0_/D} ...

The 32 microphone capture registers now take the core reset at their D pin
through a gate, and the check's tracer, which excuses data pins fed by the
converter (held in test mode) only through single-input cells, stops at that
gate. Sign-off's constrained check, which times the same modes, passed. The
tracer has not been changed.

Other figures
-------------

Clock wire beyond the pin boxes: 15,667 of 124,023 um (12.6%), led by a
leaf of ``clock_south_mac`` (573 um beyond) and the pad branch's first net
(426 um). Not run for this record: ``make path-report`` and
``make spare-image``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-17 (release 1.4)
     - route-20 (release 1.5)
   * - routed base, flow's report
     - setup +0.30 ns, hold -0.05 ns
     - setup +0.47 ns, no violation
   * - ECO
     - 46 delay cells, 40 buffers, 9 diodes, 7 resized
     - 12 delay cells, 30 buffers, 16 diodes, 11 resized
   * - sign-off setup, slow
     - +0.459 ns
     - +0.353 ns
   * - sign-off hold, fast
     - +0.106 ns
     - +0.094 ns
   * - full-load power
     - 103.7 mW
     - 103.8 mW
   * - idle power
     - 4.7%
     - 4.7%
   * - synthesized cells
     - 42,615
     - 43,136
   * - floorplan check
     - failed
     - passed
   * - hand-off check
     - passed
     - failed (shift and capture, microphone capture registers)
