Route-24: release 1.6's sign-off in one piece, at 14c4f65
=========================================================

A clean clone of commit 14c4f65, with an empty build folder and a HOME of
its own, ran ``make signoff FLOW_CORES=8 SIGNOFF_ARGS='-j 8 --record'`` in
one piece on a machine that ran nothing else: synthesis to the routed base
(16:13 to 17:24), the post-route ECO (to 17:59), the seal and fill (to
18:22), then sign-off (to 19:33) and the project checks (to 20:17).
Sign-off's release bars (``signoff run --release -j 4``) started when
sign-off's verdict was written and ran beside the project checks, and
``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran
after both.

Route-23 ran the same command at e57c8fc, and its database was lost with
its machine before ``make results``. Commit 14c4f65 changes the idle-power
script alone, which is no flow input, and the flow repeats at a fixed thread
count: the routed base database (MD5 ``cbf136e1...``) and the ECO netlist
(``2f9df282...``) are byte for byte those of route-22 and route-23. The
RTL change, the base and the ECO are therefore as runs/route-23.rst gives
them: global route with no overflow at +0.230 / +0.082 ns, the routed base
at setup -1.12 ns (TNS -1.49 ns) with no hold violation in the flow's
report, and one ECO round (20 delay cells, 31 buffers, 2 clock buffers, 8
diodes, 5 resized) whose check gave +0.082 ns and +0.101 ns.

The routed base's slew misses in the flow's report: the eight output pads
at 3.75 ns against their Liberty limit of 1.2 ns (a board load above the
pads' Liberty limit, named with its reason in the sign-off configuration's
macro pin rules), two data pins of bank 3 (0.46 and
0.40 ns against 0.38 ns), and six nets, each driven by a 1x cell across a
pin box of 218 to 368 um (``_33689_`` from an ``a221oi_1`` at 3.49 ns,
then 3.07, 2.83, 2.78, 2.72 and 2.52 ns against 2.507 ns). The first is
the detour round bank 3 that runs/route-23.rst describes.

Sign-off
--------

Shortened::

   PASS  design 14 · size 2 · structure 6 · equiv 6 · crossings 16 · placement 3 · antenna 1
   PASS  electrical 19 · slack 39 · bench 17 · corners 12 · grid 15 · clocks 19 · constrained 19
   PASS  sdc 22 · exceptions 3 · gatesim 24 · power 5 · coverage 3 · macros 23 · routing 6
   PASS  ir 4 · rtl 7 · lvs 27 · mutants 2 (1,530 s) · drc 3 (4,230 s) · goals 3
   OPEN  parasitics   0 of 3 items passed
   figures: setup_slack_ns=0.08152 hold_slack_ns=0.098201 power_mw=103.62 cell_area_um2=6.3956e+05
            wire_length_um=2.3428e+06 synth_cells=42777
   SIGNOFF OPEN wola_chip (not signed off): 27 passed; open: parasitics

The figures are route-23's to the last digit. The parasitics row is the
'tool:' row of the README: the same four analog port nets, tried again with
signoff 1.6d. Coverage: 99.24% of lines (1,045 of 1,053) and 98.54% of
branches (471 of 478). Mutants: 96.7% of all and 85% of control mutants,
the same survivors as route-21 and route-23 on the same lines (21, 93, 106,
108). Static IR drop: VDD 0.40%, VSS 0.35%, avdd 0.46%, avss 0.56%. The
size check counts 33,919 cells, buffers and ties aside, and the placement
check 45,341 placed cells and 54.0% utilization with the macros.

The bench's twelve runs took 56.8 s of RTL simulation by wall clock (route-23:
41.8 s, route-21: 37.2 s). They ran beside sign-off's other checks at eight
jobs; sign-off notes that over 40 s makes gatesim and mutants slow, and
passes the check.

Release bars (``signoff run --release -j 4``, 19:33 to 20:16): SIGNOFF
FAIL, 28 passed, on the parasitics row alone (the bars admit no open row),
record 20 of 20.

Project checks
--------------

``make signoff`` ended with status 0: sign-off's verdict is OPEN, which
exits 0, and every project check passed::

   FLOORPLAN CHECK PASSED   (utilization 51.9% at placement, target 53 +/- 2)
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SRAM PIN CHECK PASS: midreset keep
   SCAN SHIFT PASS: four chains at 50 ns
   IDLE POWER PASS: idle standard-cell power is 4.8% of full load (1.485 of 31.214 mW)
   IR LIMITS PASS: VDD and VSS within 3% and the technology LEF's current limits
   CAPTURE TIMING PASS at the slow and the fast corner
   ANALOG SPEF PASS;  PAD PROTECTION FIGURES COMPLETE

The worst grid segment carries 34.9% of its technology LEF limit (VSS on Metal1,
0.349 mA/um of 1; route-21: 44.7%).

Hand-off
--------

``make handoff`` (20:17 to 20:19) wrote the views, one corner a session.
``make handoff-check``: HANDOFF VIEWS PASSED, HANDOFF TIMING PASSED in func,
shift and capture at the slow, typical and fast corners, HANDOFF CHECK
PASSED. ``make handoff-check-bad``, which drops the bound on ``rst_n`` from
a copy of the shift constraints, failed the read-back on the 32 microphone
capture registers, as it must.

Other figures
-------------

Clock wire beyond the pin boxes: 15,803 of 124,631 um (12.7%), led by a
leaf of ``clock_south_mac`` (303 um beyond) and the pad branch's second
chain net (299 um). ``make results`` wrote doc/results.rst from this run.
``make path-report`` was not run on this database.
