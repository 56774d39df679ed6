route-17: release 1.4's sign-off
================================

A clean clone of commit 24322cd, with an empty build folder and a HOME of
its own, ran ``make signoff SIGNOFF_ARGS='-j 8 --record'`` from 02:30:
synthesis to the routed base (variant ``base``, 8 threads), the post-route
ECO, the seal and fill, and sign-off. Sign-off stopped six checks on the
final netlist::

   ERROR rtl          0 of 1 items passed, 11 s
         error run: yosys exited with 1: .../layout/final.v:154742: ERROR: Cannot add cell
         `\spare_afe_tiehi_0' because a signal with the same name was already created
   ERROR structure, equiv, crossings, power, ir, gatesim (the same line)
   OPEN  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 113 of 44839 loaded nets have no or partial parasitics:
         spare_cmul0_tielo_0, spare_cmul0_tielo_1, ... and 108 more

Each spare tie net carried its tie cell's name (flow/spare_cells.tcl), which
a Verilog netlist does not allow, and sign-off's extraction left those 109
nets unmatched. The run was stopped there. Commit 50b7f52 makes the ECO's
last step give such a net the suffix ``_net`` (109 nets), and the same clone,
moved to 50b7f52, ran ``make signoff SIGNOFF_ARGS='-j 8 --record'`` again
from 03:48. make kept the base, whose inputs are the same at both commits,
and ran the ECO, the seal and fill, sign-off and the project's checks.
Nothing was copied into the clone's build folder and no stage was run by
hand. This is not one ``make signoff`` in one piece from a clean checkout of
the release commit; a clean checkout of 50b7f52 rebuilds the same base, as
below.

An earlier clean clone, of 252ac31, had started at 02:11 and was stopped at
detailed routing once respin-2's ECO showed that the converter's clock pin
would need a second round (runs/respin-dev.rst).

Base
----

The routed base is respin-2's to the byte (5_2_route.odb sha1
7475509c90e9d359c60d1478dab5d34a9b869a43 in both), so its figures are
respin-2's: the flow's report gives setup +0.30 ns with no setup violation,
and hold -0.05 ns with 7 violations. One corner at a time, with the flow's
parasitics, setup is +0.703 ns and hold -0.093 ns at the slow corner and
hold -0.080 ns at the fast corner, every hold miss on the window SRAM's data
inputs from the host memory port. Setup meets the base's target of at least
-0.087 ns, hold misses it. Respin-1 (hold -0.04 ns) and respin-2 are the
first two attempts at the hold part, and respin-3, with the SRAM hold rule
of e3ac51f, the third, which met it (+0.35 ns and no hold violation in the
flow's report).

Post-route ECO
--------------

One round, kept without a second: its check gave setup +0.459 ns (slow),
hold +0.099 ns (fast, func, shift and capture) and no slew or capacitance
violation. Cells that it added or resized, by master (eco_cells.txt),
against route-16's two rounds::

                                  route-16 (two rounds)   route-17 (one round)
   sg13g2_dlygate4sd3_1 (hold)    111                     46
   sg13g2_buf_4                   129                     37 (23 macro inputs, 14 slew)
   sg13g2_buf_1, _2, _8, _16      12                      3
   sg13g2_antennanp               29                      9
   cells resized                  27                      7 (and2_1 to and2_2 on the converter's clock among them)

The ECO's last step renamed 109 nets, the spare tie nets. Final database
sha1 634dbde74045218506824ace87258706351893a1.

Sign-off
--------

``signoff run signoff/wola_chip.toml --out build/signoff/wola_chip -j 8
--record`` ran from the second ``make signoff`` (sign-off 1.6d). Its lines,
shortened::

   PASS  lock 3 of 3 · design 14 of 14 · size 2 of 2 · structure 6 of 6 · equiv 6 of 6 · antenna 1 of 1
   PASS  placement 3 of 3 · electrical 19 of 19 · slack 39 of 39 · corners 12 of 12 · crossings 16 of 16
   PASS  bench 17 of 17 · clocks 19 of 19 · sdc 22 of 22 · constrained 19 of 19 · exceptions 3 of 3
   PASS  grid 15 of 15 · gatesim 24 of 24 · coverage 3 of 3 · routing 6 of 6 · power 5 of 5 · macros 23 of 23
   PASS  ir 4 of 4 · rtl 7 of 7 · lvs 27 of 27 · goals 3 of 3
   PASS  mutants      2 of 2 items passed, 1335 s
         note: survivor 21 (all): rtl/sram_1p_256x16.sv:17: u_core.u_gain.wen stuck at 0
         note: survivor 93 (control): rtl/butterfly.sv:390: u_core.u_bfly.op_valid_q[0] stuck at 1
         note: survivor 106 (control): rtl/bank_port.sv:54: 'rd_rot == BANK' stuck at 1
         note: survivor 108 (control): rtl/sequencer.sv:389: the case match for 'if (drained_q) begin' stuck at 1
   PASS  drc          3 of 3 items passed, 3338 s
   OPEN  parasitics   0 of 3 items passed
         fail (each corner): 4 of 44839 loaded nets have no or partial parasitics: mic_bias, rcv_n, rcv_p, vref [open: tool: ...]
   N/A   frozen, rebuilt, levels, faults; record (18 figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.45872 hold_slack_ns=0.10643 power_mw=103.74 wire_length_um=2.3411e+06 cell_area_um2=6.3862e+05
   SIGNOFF OPEN wola_chip (not signed off): 28 passed; open: parasitics

The mutant draw and its survivors are release 1.2's and 1.3's, on the same
lines of the same files (rtl/ is release 1.3's patched RTL), so each keeps
its project proof. The parasitics row now names four nets (route-16:
eight): the microphone port nets have no wire.

Project checks
--------------

The project's checks, in the same ``make``, on the same output::

   FLOORPLAN CHECK FAILED (5)   scan chain 0 to 3: does not reach scan_outN
                                spare cluster pads: 197.4 um from its unit, limit 100
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SCAN SHIFT PASS: four chains at 50 ns (895 flops each, 56 of them spares in all)
   ratio: idle 1.484 mW over full load 31.335 mW is 4.7%, limit 15%;  IDLE POWER PASS
   IR LIMITS PASS (VDD 0.40%, VSS 0.35%; worst current a Metal1 VDD rail at 40.2%)
   CAPTURE TIMING PASS: slow setup 5.022, hold 0.245 ns; fast setup 10.260, hold 0.075 ns
   ANALOG SPEF PASS;  PAD PROTECTION FIGURES COMPLETE

``make`` ended with status 2, on the floorplan check alone. Its scan-chain
items wanted each scan output's test_mode gate on the pad's own net, while
placement now gives test_mode a buffer tree; the check at 9bc1df4 follows
the buffers and passes route-17's four chains. The ``pads`` spare cluster
stands at the channel's north-east end, 197 um from the nearest pad
register, because its unit's centre fell among the north pad registers,
which sit in the 12 um strip above the bank rows. That is a fault of the
layout against its plan; from 9bc1df4 the cluster's unit is the SPI port's
pad registers, and a placement run put it 12.7 um from them. Route-17's
layout keeps the old cluster.

Other figures
-------------

``make path-report`` in the same clone (sign-off's parasitics, one corner a
session, without sign-off's 5% derate, so its slacks differ from
sign-off's)::

   tdm_dout launch register CLK:  func slow 327.631 ns (edge 325.52), shift/capture slow 28.743 ns (edge 25.0)
   hold into the history SRAM:    slow +0.245 ns, typical +0.151 ns, fast +0.104 ns
   spare cells: 491, leakage 0.082 uW of 1210.5 uW in all cells at the typical corner (0.285 uW slow)

The TDM launch register's clock now arrives 3.74 ns after the edge in shift
and capture (route-16: 4.65 ns), which lifts shift setup at the slow corner
from +4.35 to +9.71 ns, and the worst TDM clock net is
``clknet_0_u_core.tdm_clk``, 112 um beyond a 199 um box (route-16: the leaf
to that register, 1,340 um beyond a 1,251 um box). The hold path into the
history SRAM runs from ``afe_if``'s ``hist_wdata`` registers on the sample
gate's branch, through one ``dlygate4sd3_1``, to ``A_DIN``, captured on
``u_gate_hist``'s branch 0.83 ns later at the slow corner (the gate drives
0.067 pF at a 0.425 ns edge) against the SRAM's hold time of 0.778 ns. Hold
repair sized that path to its margin at the fast corner (+0.104 ns), and
the delay cell grows more than the SRAM's hold time towards the slow
corner, which leaves +0.245 ns there (sign-off, with its derate: +0.278 ns
slow and +0.176 ns typical on this path, the worst hold of both corners). Capture-mode hold at the fast corner
fell from +0.077 to +0.075 ns, on ``u_seq.ola_shift[4]`` to
``u_mac.round_const_q[15]/D``, between the sequencer's and the MAC's gated
branches; the ECO's own check had read +0.099 ns with its extraction.

Before and after
----------------

::

   figure                                   route-16 (release 1.3)        route-17 (release 1.4)
   setup, func slow (sign-off)              +0.165 ns                     +0.459 ns
   hold, fast (sign-off)                    +0.106 ns                     +0.106 ns
   hold, slow / typical (sign-off)          +0.233 / +0.147 ns            +0.278 / +0.176 ns
   shift setup, slow (sign-off)             +4.35 ns                      +9.71 ns
   capture hold, fast                       +0.077 ns                     +0.075 ns
   routed base setup / hold (flow)          -0.76 / -0.01 ns              +0.30 / -0.05 ns
   ECO rounds; delay cells, buffers,        two; 111, 141, 29, 27         one; 46, 40, 9, 7
     diodes, resized
   logic cells, spares, placed cells        33,786, 0, 45,175             33,404, 382 (+109 ties), 45,143
   utilization at the end                   53.9%                         54.0%
   signal wire                              2.692 m                       2.341 m
   idle power                               4.7% (1.485 of 31.714 mW)     4.7% (1.484 of 31.335 mW)
   full-load power (sign-off)               104.1 mW                      103.7 mW
   static drop VDD / VSS / avss             0.42 / 0.35 / 0.56%           0.40 / 0.35 / 0.56%
   clock wire beyond the pin boxes          13.3%                         12.7%
   TDM leaf beyond its box                  1,340 um                      112 um (worst TDM net)
   tdm_dout launch clock, shift/capture     4.65 ns after the edge        3.74 ns
   parasitics row names                     8 nets                        4 nets
   RTL simulation (wall clock)              37.0 s                        32.2 s

The layout picture (runs/layout.png) is the flow's final report picture of
the ECO variant (final_all.webp.png), reduced with ``convert -resize 800x800
-colors 128``; runs/spares-route-17.png comes from ``make spare-image`` on
the placed base, reduced to 64 colours.
