Route-23: release 1.6's sign-off in one piece
=============================================

A clean clone of commit e57c8fc, with an empty build folder and a HOME of
its own, ran ``make signoff FLOW_CORES=8 SIGNOFF_ARGS='-j 8 --record'`` in
one piece: synthesis to the routed base, the post-route ECO, the seal and
fill (04:22 to about 05:50), then sign-off (to 06:36) and the project checks
(to 07:10). Sign-off's release bars (``signoff run --release -j 4``) ran on
the same database beside the project checks, and ``make handoff``,
``make handoff-check`` and ``make handoff-check-bad`` after them. The run
shared the machine with route-22, so its times are long.

Route-22 ran the same command from a clean clone of 6ba73d3, the RTL repair
of the TDM port without its bench case, an hour earlier to judge the
layout. No flow input differs between 6ba73d3 and e57c8fc, and the flow
repeats at a fixed thread count: the ECO netlist and the routed base
database of the two runs are byte for byte the same (MD5
``2f9df282...`` and ``cbf136e1...``). Route-22's sign-off gave the same
verdict and figures.

The RTL change
--------------

At the rising ``tdm_bclk`` edge that samples the last bit of slot 0, the
TDM port raised the request for the received word while the port reset
from the ``CTRL.tdm_enable`` synchronizer, falling at that same edge,
cleared the slot shifter that was the word. ``afe_if`` then took a word of 0
and ``CTRL.rx_mix`` added nothing to the receiver while the port stayed
disabled. The port now copies bits 31:16 of the completed slot into a held
word on the chip reset alone (6ba73d3). The bench case of e57c8fc fails on
the RTL of 18cd946 (38 of 67 receiver words are channel 0 alone) and passes
on 6ba73d3, at ``NUM_CMUL`` = 2 and on copies set to 3. Synthesis gives
``u_core.u_tdm.rx_word[0]`` to ``[15]`` as sixteen new enable flops, and the
shifter's bit 31, which no longer drives anything, is gone.

Base and ECO
------------

Global route ended with no overflow at setup +0.230 ns and hold +0.082 ns
(route-21: +0.116 and +0.091 ns). The routed base missed the release 1.4
goal in the flow's report: setup -1.12 ns (TNS -1.49 ns), against -0.087 ns,
and no hold violation. The worst path runs from the sequencer's ``pass[1]``
to bank port 0's ``a_addr[3]`` through an ``a221oi_1`` and an ``o21ai_1``
that each drive a net across bank 3. Each net is about 235 um by its pin
box, and detailed routing took each round the bank over 776 um and 778 um,
mostly on Metal4 and Metal5. Their slews are 3.49 and 2.18 ns against
2.507 ns. Global route had given neither net a slew miss. The cause of the
detour between global and detailed routing was not analysed further.

The post-route ECO needed one round. Its check gave setup +0.082 ns at the
slow corner and hold +0.101 ns at the fast corner, with no slew or
capacitance miss. It added 20 delay cells, 31 buffers, 2 clock buffers and
8 diodes and resized 5 cells (route-21: 12, 30, 2, 16 and 11).

Sign-off
--------

Shortened::

   PASS  design 14 · size 2 · structure 6 · equiv 6 · placement 3 · antenna 1 · bench 17 · electrical 19
   PASS  slack 39 · corners 12 · crossings 16 · constrained 19 · clocks 19 · sdc 22 · exceptions 3
   PASS  grid 15 · coverage 3 · routing 6 · gatesim 24 · power 5 · macros 23 · ir 4 · rtl 7
   PASS  lvs 27 · mutants 2 · drc 3 (3,250 s) · goals 3
   OPEN  parasitics   0 of 3 items passed (4 analog port nets, the 'tool:' row)
   figures: setup_slack_ns=0.08152 hold_slack_ns=0.098201 power_mw=103.62 cell_area_um2=6.3956e+05
            wire_length_um=2.3428e+06 synth_cells=42777
   SIGNOFF OPEN wola_chip (not signed off): 27 passed; open: parasitics

The mutants check names the same survivors as route-21 on the same lines:
21 (``rtl/sram_1p_256x16.sv:17``), 93 (``rtl/butterfly.sv:390``), 106
(``rtl/bank_port.sv:54``) and 108 (``rtl/sequencer.sv:399``), each with a
project proof that it changes no output. The bench's twelve runs took
41.8 s of RTL simulation by wall clock, on a machine that route-22 was
loading at the time (route-21: 37.2 s). The ``tdm`` run took 3.0 s.
``--record`` wrote these figures to runs/signoff.csv.

Release bars (``signoff run --release -j 4``): SIGNOFF FAIL, 28 passed, on
the parasitics row alone (the bars admit no open row), record 20 of 20.

Project checks
--------------

``make signoff`` ended with status 2 on the idle-power check alone::

   FLOORPLAN CHECK PASSED
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SRAM PIN CHECK PASS: midreset keep
   SCAN SHIFT PASS: four chains at 50 ns
   IDLE POWER FAIL: power analysis ended with status 1
   IR LIMITS PASS: VDD and VSS within 3% and the technology LEF's current limits
   CAPTURE TIMING PASS at the slow and the fast corner
   ANALOG SPEF PASS;  PAD PROTECTION FIGURES COMPLETE

The timer stopped reading the full window's activity dump with
"Error: stoll" on the line ``r3833418420 #q#``, the bench's
``spi_rise_time`` at a whole number of picoseconds. Its dump reader fails
on a real value without a decimal point. Commit 14c4f65 drops the bench's
real variables, which drive no cell pin, from both dumps, and
``make idle-power`` then ran again in the same clone at 14c4f65 on this
run's netlist and extraction::

   IDLE POWER PASS: idle standard-cell power is 4.8% of full load (1.485 of 31.214 mW)

Hand-off
--------

HANDOFF CHECK PASSED: views, and timing in func, shift and capture at the
slow, typical and fast corners. ``make handoff-check-bad``, which drops the
bound on ``rst_n`` from a copy of the shift constraints, failed the
read-back on the 32 microphone capture registers, as it must.

Other figures
-------------

Clock wire beyond the pin boxes: 15,803 of 124,631 um (12.7%), led by a
leaf of ``clock_south_mac`` (303 um beyond) and the pad branch's second
chain net (299 um). The floorplan check put every spare cluster within
23 um of its unit, with utilization 51.9% at placement.
``make path-report`` was not run on this database, and neither was
``make results``: the machine that held the clone was replaced before
they ran, and the database went with it. Route-24 repeats this run from a
clean clone of 14c4f65 for the results document.

.. list-table::
   :header-rows: 1

   * - figure
     - route-21 (release 1.5)
     - route-23 (release 1.6)
   * - commit of the run
     - 0d7d1d4
     - e57c8fc
   * - sign-off verdict
     - OPEN (parasitics alone)
     - OPEN (parasitics alone)
   * - sign-off setup, slow / hold, fast
     - +0.353 / +0.094 ns
     - +0.082 / +0.098 ns
   * - routed base, flow's report
     - setup +0.47 ns, no violation
     - setup -1.12 ns, no hold violation
   * - full-load power
     - 103.8 mW
     - 103.6 mW
   * - cell area, synthesized cells
     - 641,826 um2, 43,136
     - 639,563 um2, 42,777
   * - clock wire beyond the boxes
     - 12.6%
     - 12.7%
