route-6: the post-route ECO that keeps the untouched wires
==========================================================

The run that sign-off reads: RTL of commit d616f86 (the RTL freeze); the
base (synthesis to the routed database, 8 threads) as route-5's, from the
flow of commit afe9f3a, whose final netlist a clean clone at commit 9820d0e
rebuilt bit for bit; then ``make signoff SIGNOFF_ARGS='-j 8 --record'`` at
commit a1f0ef4, which ran the ECO stage (variant ``eco``, 8 threads), the
flow's final report and GDS, the seal and fill, ``signoff run
signoff/wola_chip.toml`` and the project's own checks, in one piece.

The ECO's own lines (its extraction at 1.1 and 0.9 times nominal RC; the
resizer judges the nets that it changes by wire load models, EST-0027)::

   ECO before repair:  worst slack max -1.900  min -0.329  tns max -32.261
   repair_design: 62 slew, 2 fanout and 42 capacitance violations; 28 resized, 5 buffers
   ECO: clknet_0_u_core.spi_clk split, 16 loads between 2 new sg13g2_buf_16
   ECO: 19 registers far out on tree trunks given a buffer of their own
   ECO: slew and capacitance, 21 drivers sized up and 29 buffers inserted
   repair_timing -setup: 20 endpoints; final WNS -0.024 (0.1 ns margin), 70 resized
   repair_timing -hold: 184 endpoints; 194 hold buffers, final WNS 0.100
   ECO shift hold before repair: 0.100;  ECO capture hold before repair: 0.100
   ECO after repair (func read again):  max -0.143  min 0.100
   ECO: 3126 nets touched by repair, the wires of 2749 removed
   ECO: 0 skewed wires before global routing / after global routing
   detailed route: 6,023 / 733 / 563 / 11 / 0 markers; three antenna rounds
     (29, 2, then 0 nets), each routed to 0 markers
   ECO after repair and routing:  worst slack max -0.736  min 0.038  tns max -4.836

The slew misses that stay are on seven nets of the complex multipliers
whose drivers stand about 240 um from their loads (for example
``_130931_``, sg13g2_xor2_1, at 4.4 ns with 0.34 pF on its output in the
ECO's view): the halfway buffer was legalized about 90 um from the
midpoint, and xor2 and xnor2 have no larger size to swap in.

Sign-off's own figures for this database are in signoff-route-6.rst. Against
route-5 (whose ECO routed every net again from scratch and, in the clean
clone's rerun at commit 9820d0e, gave the same figures): setup went from
-0.48 ns on 13 endpoints to -0.79 ns on 17 (the ECO's resizer judged its
changed nets by wire load models and reached -0.024 ns, which routing did
not hold), hold from -0.38 ns on up to 258 endpoints to -0.031 ns on one,
slew misses from 38 pins to 21 and capacitance misses from 25 to 12, the
clock fanout miss and the irq output miss are gone, clock-pin slew misses
fell from 9 pins to 4, routing and DRC are clean, and capture-mode timing
between clock domains now meets.

The project's own checks, run by the same ``make signoff``::

   FLOORPLAN CHECK PASSED   (utilization 53.9%, die 2496.00 x 2496.00 um)
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset
   XCHECK PASS: netlist, 12000 cycles after a 20 ns reset
   SCAN SHIFT PASS: four chains at 50 ns   (4 x 910 flops, 72 of 72 pattern bits each)
   ratio: idle 4.939 mW over full load 39.179 mW is 12.6%, limit 15%
   IDLE POWER PASS: idle standard-cell power is 12.6% of full load
   VDD: static drop 6.44 mV, 0.54% of 1.2 V (limit 3%);  VSS: 5.39 mV, 0.45%
   VDD: Metal1 0.3405 mA/um, 34.0% of 1   (the highest share of a limit)
   IR LIMITS PASS: VDD and VSS within 3% and the technology LEF's current limits
   CAPTURE TIMING PASS: setup and hold met at the slow corner   (setup 5.300, hold 0.144 ns)
   CAPTURE TIMING FAIL: hold slack -0.052 ns at the fast corner
     hold: -0.052 ns  u_core.u_bfly.order_q[4][1] -> u_core.u_bfly.order_q[5][1]
     hold: -0.019 ns  u_core.u_agu.slot_rot[1] -> u_core.u_mac.rot_q[0][1]
   ANALOG SPEF PASS   (all eight analog nets at the three corners; each bond pad pin left out)
