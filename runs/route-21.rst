Route-21: release 1.5's sign-off in one piece
=============================================

A clean clone of commit 0d7d1d4, with an empty build folder and a HOME of
its own, ran ``make signoff FLOW_CORES=8 SIGNOFF_ARGS='-j 8 --record'`` in
one piece: synthesis to the routed base, the post-route ECO, the seal and
fill (21:51 to 22:54), then sign-off (to 23:38) and the project checks (to
00:10). Sign-off's release bars (``signoff run --release -j 4``) ran on the
same database beside the project checks, and ``make handoff``,
``make handoff-check`` and ``make handoff-check-bad`` after them.

0d7d1d4 changes no input of the flow from 8566da2, and the flow repeats at a
fixed thread count: the ECO netlist and the routed base database are byte
for byte those of route-20 (same MD5 sums), so every layout figure below is
route-20's. What this run adds is one whole sign-off of one commit, with the
bench fix of 803a7ce and the hand-off tracer of 0d7d1d4.

Base and ECO
------------

As in route-20: the routed base met the target in the flow's report (setup
+0.47 ns, no setup or hold violation); the post-route ECO needed one round
(setup +0.353 ns slow, hold +0.085 ns fast, no slew or capacitance miss; 12
delay cells, 30 buffers, 16 diodes, 11 resized).

Sign-off
--------

Shortened::

   PASS  design 14 · size 2 · structure 6 · equiv 6 · placement 3 · antenna 1 · bench 17 · electrical 19
   PASS  slack 39 · corners 12 · crossings 16 · constrained 19 · clocks 19 · sdc 22 · exceptions 3
   PASS  grid 15 · coverage 3 · routing 6 · gatesim 24 · power 5 · macros 23 · ir 4 · rtl 7
   PASS  lvs 27 · mutants 2 (96.7% of all, 85% of control) · drc 3 (2,609 s) · goals 3
   OPEN  parasitics   0 of 3 items passed (4 analog port nets, the 'tool:' row)
   figures: setup_slack_ns=0.35308 hold_slack_ns=0.094404 power_mw=103.77 cell_area_um2=6.4183e+05
            wire_length_um=2.3499e+06 synth_cells=43136
   SIGNOFF OPEN wola_chip (not signed off): 27 passed; open: parasitics

The mutants check kills 29 of 30 mutants (two more proved equivalent) and
17 of 20 control mutants. The survivors are 21, 93, 106 and 108, as on the
RTL at 803a7ce, each with a project proof that it changes no output. The
bench's RTL simulation took 37.2 s by wall clock. ``--record`` wrote the
same figures to runs/signoff.csv as route-20.

Release bars (``signoff run --release -j 4``): SIGNOFF FAIL, 28 passed, on
the parasitics row alone (the bars admit no open row), record 20 of 20.

Project checks
--------------

Every one passed, and ``make signoff`` ended with status 0::

   FLOORPLAN CHECK PASSED
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SRAM PIN CHECK PASS: midreset keep
   SCAN SHIFT PASS: four chains at 50 ns
   IDLE POWER PASS: idle standard-cell power is 4.7% of full load
   IR LIMITS PASS: VDD and VSS within 3% and the technology LEF's current limits
   CAPTURE TIMING PASS at the slow and the fast corner
   ANALOG SPEF PASS;  PAD PROTECTION FIGURES COMPLETE

Hand-off
--------

HANDOFF CHECK PASSED: views, and timing in func, shift and capture at the
slow, typical and fast corners. The tracer of 0d7d1d4 follows every input of
a gate whose arcs case analysis leaves enabled, so the 32 microphone capture
registers, whose data has the converter and ``rst_n`` as sources, are
excused in test mode. ``make handoff-check-bad``, which drops the bound on
``rst_n`` from a copy of the shift constraints, failed the read-back on those
32 registers, as it must.

Other figures
-------------

Clock wire beyond the pin boxes: 15,667 of 124,023 um (12.6%), led by a
leaf of ``clock_south_mac`` (573 um beyond) and the pad branch's first net
(426 um). ``make spare-image`` drew runs/spares-route-21.png from this run's
placed database.

``make path-report`` ran afterwards in the same clone, on this run's ECO
netlist and sign-off's parasitics (one corner a session, without sign-off's
5% derate, so its slacks differ from sign-off's)::

   tdm_dout launch register CLK:  func slow 327.775 ns (edge 325.52), shift/capture slow 28.837 ns (edge 25.0)
   hold into the history SRAM:    slow +0.659 ns, typical +0.419 ns, fast +0.295 ns
   spare cells: 491, leakage 0.082 uW of 1210.6 uW in all cells at the typical corner (0.285 uW slow)

The 491 spare cells are the 382 spares and their 109 tie cells. The worst
hold path into the history SRAM runs from ``afe_if``'s ``hist_wdata[20]``
through two ``dlygate4sd3_1`` to ``A_DIN[20]`` (route-17: +0.245, +0.151 and
+0.104 ns). The ECO netlist leaves out the 132 antenna diodes that the
parasitics name, so each log carries 759 warnings (132 diode pins and 627
diode net entries not found) and these figures lack the diodes' pin
capacitance.

.. list-table::
   :header-rows: 1

   * - figure
     - route-20
     - route-21
   * - commit of the run
     - layout 8566da2, sign-off b22b8b4
     - 0d7d1d4, in one piece
   * - sign-off verdict
     - FAIL (mutants error, a bench fault; parasitics open)
     - OPEN (parasitics alone)
   * - sign-off setup, slow / hold, fast
     - +0.353 / +0.094 ns
     - +0.353 / +0.094 ns
   * - hand-off check
     - failed (shift and capture, microphone capture registers)
     - passed
