Release 1.4 development runs: timing closed before route
=========================================================

Three development runs led to release 1.4's flow, each a different attempt
at the routed base's target (setup of at least -0.087 ns and no hold
violation in the flow's report, before the post-route ECO). Each ran the flow
at 6 or 8 threads in a clone of the working tree, with its own build folder.
None is a sign-off run. Respin-2's base is release 1.4's: route-17 rebuilt it
to the byte (5_2_route.odb sha1 7475509c...). Respin-3 ran from respin-2's
tree with the rule of commit a36fe59 (again in e3ac51f), which came after
route-17 had started.

Cause
-----

Route-16's routed base missed setup by 0.76 ns in the flow's report. Its
worst path ran from complex multiplier 0's operand register
``im_two_q[0]`` through an ``inv_1`` and five buffers, two of them
``buf_1``, to the partial products (slews of 0.78 to 1.35 ns). Read from
route-16's databases, the buffers stood 400 to 670 um from the loads that
they drove, below bank 3 and below the blocked gap, while every load lay in
the channel above the bank. Global placement had left them on the bank
(``place11835`` at y 1,563 um, inside bank 3's 1,504 to 1,641 um), and the
legalizer had moved each to the nearest free row, on the bank's far side. In
all, 541 cells stood on macros after global placement. The 74 macro inputs
that the post-route ECO's first round had to drive again were mostly bank
3's bit-mask and BIST tie cells, placed below the bank while their pins face
the channel::

   u_bank3.u_macro/A_BIST_BM[16]  tie u_bank3.u_macro_657  pin at y 1,671  tie at y 1,489
   u_bank3.u_macro/B_BM[24]       tie u_bank3.u_macro_1684 pin at y 1,690  tie at y 1,467

Fixes
-----

* Cells that global placement leaves on a macro or a hard blockage leave
  through the edge that faces their connections, and repair buffers move to
  the centre of theirs, after global placement and after the placement
  repair (flow/cell_escape.tcl).
* The ECO's macro-input and pad-input rules run at placement and again on
  the global routes (flow/input_drivers.tcl), and the flow stops before
  detailed routing unless setup is within 0.3 ns and hold is met.
* Hold is repaired with 0.1 ns at the tree and at global route (respin-2 on).
* ``tdm_dout``'s launch register joins the TDM port's registers (respin-2 on).
* The 382 spare cells (respin-2 on).
* SRAM inputs under 0.2 ns of hold at global route get a delay cell in
  front of the pin (respin-3).

Figures
-------

Flow's own figures, both corners in one session unless a corner is named::

                                          route-16          respin-1          respin-2          respin-3
   cells moved off macros (placement)     none              356 + 56          339 + 46          (respin-2's)
   macro inputs driven at placement       0                 64                59                (respin-2's)
   hold buffers at the tree               682               648               800               (respin-2's)
   global route, setup before repair      -0.717            -0.403            -0.223            -0.223
   SRAM inputs given a hold delay cell    0                 0                 0                 95
   global route, setup and hold at end    +0.098 / +0.052   +0.102 / +0.051   +0.058 / +0.080   +0.045 / +0.100
   global-route wire                      3.54 m            3.06 m            3.08 m            3.08 m
   global-route overflow                  0                 0                 0                 0
   routed wire                            2.69 m            2.33 m            2.34 m            2.34 m
   routed base setup (flow's report)      -0.76             +0.37             +0.30             +0.35
   routed base hold (flow's report)       -0.01             -0.04             -0.05             met
   slew violations in the routed base     183               28                26                23
   hold violations in the routed base     5                 11                7                 0

Respin-1 and respin-2 missed the base's hold target, respin-3 met both parts
of it.

The routed bases' hold misses lie on the window SRAM's data inputs from the
host memory port. Timed one corner at a time with the flow's parasitics,
respin-2's base reads setup +0.703 ns and hold -0.093 ns at the slow corner,
and hold -0.080 ns at the fast corner, all nine misses on
``u_core.u_win.u_macro/A_DIN``::

   hold   -0.093  u_core.u_mem_port.host_wdata[15]$_DFFE_PP_/Q -> u_core.u_win.u_macro/A_DIN[15]   (slow)
   hold   -0.080  u_core.u_mem_port.host_wdata[15]$_DFFE_PP_/Q -> u_core.u_win.u_macro/A_DIN[15]   (fast)

At global route the same paths had met hold by more than 0.05 ns, so
detailed routing moved them by about 0.15 ns. Respin-3 therefore gives every
SRAM input with less than 0.2 ns of hold at global route, and at least 1.5 ns
of setup, a ``dlygate4sd3_1`` in front of the pin (95 of them). Its routed
base reads setup +0.768 ns and hold +0.138 ns at the slow corner alone, and
at the fast corner hold -0.002 ns on one scan input
(``u_core.u_mac.index_q[5][6]/SCD``), which the flow's two-corner report
rounds to met. A first form of the rule crashed the timer twice (a signal 11
in ``sta::Path::vertex``, then an assertion in its edge table) while it
walked path ends after the incremental route; it now reads each SRAM pin's
hold slack instead. The flow's report gives
respin-2's worst hold as -0.05 ns on ``afe_enable``'s removal check against
``adc_clk``, a figure of the two-corner session (a generated clock gets the
slow corner's latency up to its divider at the fast corner too); with one
corner loaded that check passes.

The eight remaining slew misses other than the output pads' (whose Liberty
limits lie below the board load) sit on nets from the twiddle and gain
SRAMs' side of the lower bank row to the multipliers' operand registers in
the channel, which run round the row: ``_75188_`` (an ``a221oi_1`` at y
1,447 um) drives ``place10891`` at y 1,651 um at 3.49 ns against 2.507 ns.
The post-route ECO repairs them.

Post-route ECO
--------------

Respin-1's ECO needed two rounds. Round 1 ended with setup +0.310 ns, hold
+0.094 ns and two slew misses (``u_cmul.im_two_q[1]/D`` of unit 1 at
2.538 ns against 2.507 ns, which the round's own timing had passed); round
2 ended at +0.378 ns and +0.102 ns with none. The electrical repair now
works to 90% of a logic input's limit. Respin-2's round 1 then ended with
setup +0.448 ns, hold +0.097 ns and one slew miss, the converter's clock pin
(``u_afe/clk`` at 1.010 ns against 1.0 ns, 1.5 mm from its ``and2_1``),
which the repair skipped as a clock net. The repair now sizes up the driver
of a clock net that ends on macro pins alone. Respin-2's round 1 added 23
``buf_4`` for macro inputs, 14 for slew, 3 ``buf_1``, 46 delay cells and 8
antenna diodes, and resized 6 cells, against route-16's 111 delay cells,
141 buffers, 29 diodes and 27 resized cells over two rounds.

Other findings
--------------

* Sign-off's parasitics check on respin-1's ECO database names 4 of 44,649
  loaded nets at each corner (``mic_bias``, ``rcv_n``, ``rcv_p``, ``vref``),
  against 8 in route-16. The four microphone port nets, which now hold only
  the port, the pad pin and the bond pad pin with no wire, are no longer
  named, and the four converter nets from ``padres`` are fully annotated.
  ``make analog-spef`` failed those port nets for want of a network until it
  was taught that such a net has none (its self-test has the cases).
* The TDM leaf: respin-2's worst TDM clock net is ``clknet_0_u_core.tdm_clk``,
  111.6 um beyond a 198.9 um box, against 1,339.7 um beyond a 1,250.9 um box
  for route-16's leaf to ``tdm_dout``'s launch register.
* Clock wire of respin-2's routed base: 15,761 of 124,031 um beyond the pin
  boxes (12.7%; route-16's base 13.3%). Nets at most 50 um beyond their box
  hold 8.8% of the clock wire, the Steiner length of leaf nets of about
  seven pins; the other 48 nets 4.0%, led by the pad branch's first net
  (435 um) and a leaf of ``clock_south_mac`` (428 um).
* respin-2's first start stopped at global placement: ``tdm_dout``'s launch
  register was still fixed at its pad (ODB-0359), because the pad-register
  script compared the name as a pattern against the pattern; fixed in
  commit 0c8e164.

Route-18: a release run stopped at the ECO
------------------------------------------

Route-18 was ``make signoff`` from a clean clone of 9ff6145 at 8 threads.
Its routed base met the target in the flow's report (setup +0.198 ns, hold
+0.035 ns, no violation; global route +0.100 / +0.102 ns), but the
post-route ECO's round check read setup -0.117 ns at the slow corner, on
``u_bfly.wr_valid`` through an ``inv_1`` (0.175 pF), a ``buf_8`` and an ECO
``buf_1`` with eight loads (0.273 pF) to ``u_bank_port1.a_din[8]``. Round 2
read -1.301 ns on a net that it had split again, so round 1 was kept, and
the run was stopped during the seal and fill.

Antenna diodes are loads. Global route's antenna repair (110 diodes) came
after its electrical repair and took five nets over the fanout limit of 8
(``place13771`` on the clock gates' ``SCE`` with 17 loads, 9 of them
diodes), and the detailed router's 13 diodes a sixth. The ECO's electrical
repair split them with ``buf_1`` cells, and its setup repair then timed
those new nets without parasitics (EST-0027). Commit 27c31fb repairs fanout
at global route after the antenna diodes, with setup repaired on the
global routes, and has the ECO read the changed nets' global routes before
its setup repair. With the first part alone, a global-route run at 4
threads took the five nets to none at +0.100 / +0.102 ns; with the second
alone on route-18's base, the ECO's routed result read -0.097 ns.
