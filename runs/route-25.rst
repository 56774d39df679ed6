Route-25 and route-26: antenna diodes at the hard blocks, release 1.7
=====================================================================

Both runs start from one routed base, built by ``make finish FLOW_CORES=8``
in a clean clone of 47be1c5 with an empty build folder and a HOME of its own
(03:14 to 04:07). Its database is route-22's to route-24's byte for byte
(6_final.odb MD5 ``cbf136e1...``), since no input of the base changed, so
the base's figures in the flow's report are runs/route-24.rst's: setup
-1.12 ns (TNS -1.49 ns), no hold violation, the same slew misses.

Antenna check of the base
-------------------------

``scripts/antenna_gds.py`` (the check of ``make antenna-gds``) ran on the
base's unsealed GDS (04:10 to 04:27, four threads) and marked 46 gates::

   Ant.b_Metal3 27 · Ant.b_Metal4 29 · Ant.b_Metal5 46 · TopMetal1 46 · TopMetal2 46 markers

The marked gates lie in three SRAMs (the gain SRAM at 221.4 on Metal3, the
macrocode SRAM at 203.2, bank 3 at 206.8), in 17 cells near the converter
that take its data outputs (four ``buf_4`` and 13 ``nor2b_1``, up to 571 on
Metal5; the converter has no layout in the GDS, so no driver's diffusion is
on those nets there), and in one cell of an ordinary net (``_63670_``,
below). Instances were found from the base database at each marked gate's
place.

Route-25
--------

``git pull`` of a36ccda into the same clone, then ``make signoff FLOW_CORES=8
SIGNOFF_ARGS='-j 8 --record'`` from 04:10. The ECO's first block-diode pass
added 514 diodes at block inputs and 49 at cell inputs that blocks drive;
1,606 inputs had a driver within 50 um, most of them the SRAMs' tie cells.
Round 1's check gave +0.110 ns and +0.077 ns and was kept.

Sign-off failed structure, equiv, gatesim and rtl on one cause: the ECO's
clock-leaf pass counted the diode beside the converter's clk pin as a tree
buffer, took the converter's clock net for a trunk, and gave the converter
a copy of the net's driver, an ``and2_1`` whose B input stayed open
(``eco_clock_leaf_1.B`` undriven, ``u_afe/clk`` differing from the RTL, and
the bench's converter clock at 0 ns in gate simulation). 35409d3 makes the
pass skip antenna cells. The run was stopped during drc. Its antenna check
of the sealed GDS had ended: 4 gates marked, the same two cell inputs as
route-26 below.

Route-26
--------

A clean clone of 35409d3 with the base's results, logs, objects and
reports copied from route-25's clone (same MD5), then ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS='-j 8 --record'`` from 04:48. This is not one
``make signoff`` in one piece from a clean checkout: the base was built at
47be1c5, and no input of the base differs between the two commits. The
copy kept the results' old dates, so the floorplan check's ``make place``
rebuilt synthesis and placement of the base variant in that clone after
sign-off; the check passed on the rebuilt placement.

ECO, one round (05:07), check +0.045 ns setup and +0.092 ns hold, kept::

   block_diodes          added   sg13g2_antennanp     563
   macro_inputs          added   sg13g2_buf_4          21
   electrical            added   sg13g2_buf_4          10
   changed_macro_inputs  added   sg13g2_buf_4         492
   clock_fanout          added   sg13g2_buf_16          2
   hold_func             added   sg13g2_dlygate4sd3_1  17
   antennas              added   sg13g2_antennanp       4
   resized (repair_design 2, electrical 2, setup 1)       5

The second block-diode pass added none: 8 block inputs had a diode, 2,119 a
driver within 50 um. The 492 buffers come from the ECO's rule that a macro
input on a net that repair changed gets a driver beside the pin, since such
a net is routed again and can detour round a bank row; the diodes changed
those nets.

Sign-off, shortened::

   PASS  design 14 · size 2 · structure 6 · equiv 6 · placement 3 · antenna 1 · crossings 16
   PASS  electrical 19 · slack 39 · corners 12 · bench 17 · clocks 19 · constrained 19 · sdc 22
   PASS  exceptions 3 · grid 15 · coverage 3 · routing 6 · power 5 · ir 4 · macros 23 · gatesim 24
   PASS  lvs 27 · rtl 7 · mutants 2 · drc 3 (2,521 s) · goals 3
   OPEN  parasitics   0 of 3 items passed
   figures: setup_slack_ns=0.045443 hold_slack_ns=0.097223 power_mw=103.69 cell_area_um2=6.497e+05
            wire_length_um=2.3701e+06 synth_cells=42777
   SIGNOFF OPEN wola_chip (not signed off): 27 passed; open: parasitics

The parasitics row is the README's 'tool:' row, the same four analog port
nets. The mutants' survivors are 21, 93, 106 and 108 on the same lines. The
bench's twelve runs took 29.3 s of RTL simulation by wall clock. The size
check counts 33,919 cells, buffers and ties aside, and the placement check
46,389 placed cells and 54.3% utilization with the macros.

Release bars (``signoff run --release -j 4``): SIGNOFF FAIL, 28 passed, on
the parasitics row alone, record 20 of 20.

Antenna check of the sealed GDS
-------------------------------

``make antenna-gds`` (beside sign-off, 05:22 to 05:45, four threads)::

   Ant.b_Metal3 2 · Ant.b_Metal4 4 · Ant.b_Metal5 4 · TopMetal1 4 · TopMetal2 4 markers
   Ant.b_Metal3 gate (1109.85,874.06;1109.98,874.90): m3_ratio 521.2, sum_m1_m3 525.5
   Ant.b_Metal3 gate (1109.85,875.63;1109.98,876.18): m3_ratio 521.2, sum_m1_m3 525.5
   Ant.b_Metal4 gate (1473.36,1270.67;1473.49,1271.41): m4_ratio 190.7, sum_m1_m4 200.4
   Ant.b_Metal4 gate (1473.36,1272.14;1473.49,1273.26): m4_ratio 190.7, sum_m1_m4 200.4
   ANTENNA GDS FAIL: 4 gates marked, 18 markers

No gate inside an SRAM is marked. The two marked cell inputs, found from the
final DEF and database:

- ``_39995_`` (``nor2b_1``) input B_N on ``afe_mic1[4]``, which the
  converter's ``mic1_data[4]`` drives. Its route runs on Metal2 and Metal3
  alone from the converter's Metal2 pin to the cell, so the converter's
  driver would join it by Metal3 once its layout is merged; in the GDS the
  converter is empty. The net's diode, ``block_diode_21``, stands 11 um
  above the cell (the row beside it is full), and the router joined it
  through a Metal4 jog, so at Metal3 no diffusion is on the gate.
- ``_63670_`` (``nor2_1``) input A on ``net12837``, an ordinary net from a
  ``buf_1`` 300 um away, at 200.4 against 200: the driver joins the gate's
  Metal4 wire only above it. The timer's antenna check, with the LEF's
  areas, puts the net under its limit, so ``repair_antennas`` gave it no
  diode.

Antenna-trial-1
---------------

A clean clone of 7b088f0 with route-26's base copied in and one change that
is not committed: ``repair_antennas -ratio_margin 10`` and a detailed route
after the ECO's first detailed route, before its antenna loop. ``make
sealed-gds FLOW_CORES=8`` and the antenna check (06:50 to 07:51). The ECO's
check gave the same +0.045 ns and +0.092 ns. The margin repair found 3 nets
under its margin. The antenna check marked the same 4 gates with the same
ratios (525.5 and 200.4), so the margin does not reach ``_63670_``'s net in
the timer's model.

Project checks
--------------

``make signoff`` ended with status 2 (04:48 to 06:42), on ``make
antenna-gds`` alone::

   FLOORPLAN CHECK PASSED
   XCHECK PASS: rtl;  XCHECK PASS: netlist
   SRAM PIN CHECK PASS: midreset keep
   SCAN SHIFT PASS: four chains at 50 ns
   IDLE POWER PASS: idle standard-cell power is 4.7% of full load (1.486 of 31.283 mW)
   IR LIMITS PASS: VDD and VSS within 3% and the technology LEF's current limits
   CAPTURE TIMING PASS at the slow and the fast corner
   ANALOG SPEF PASS;  PAD PROTECTION FIGURES COMPLETE
   ANTENNA GDS FAIL on the bad input, as it must (make antenna-gds-bad)
   ANTENNA GDS FAIL: 4 gates marked, 18 markers (make antenna-gds)

Hand-off
--------

``make handoff`` and ``make handoff-check`` (06:42 to 06:46): HANDOFF
VIEWS PASSED, HANDOFF TIMING PASSED in func, shift and capture at the slow,
typical and fast corners, HANDOFF CHECK PASSED. ``make handoff-check-bad``
failed the read-back on the 32 microphone capture registers, as it must.

Other figures
-------------

Static IR drop: VDD 0.40%, VSS 0.35%, avdd 0.46%, avss 0.56%. The worst
grid segment carries 38.0% of its technology LEF limit (VDD on Metal1,
0.380 mA/um of 1; route-24: 34.9%). Coverage: 99.24% of lines and 98.54%
of branches. Mutants: 96.7% of all and 85% of control mutants.

Clock wire beyond the pin boxes: 15,828 of 124,683 um (12.7%), led by a
leaf of ``clock_south_mac`` (303 um beyond). ``make results`` wrote
doc/results.rst from this run. runs/layout.png is this run's picture.
