route-10: the ECO that routes again only the nets it made stale
=================================================================

The ECO of commit 5de0b1f, run on route-9's base. The base results
(synthesis to the routed database) were copied from route-9's clean clone
into a build folder of their own; their netlist is byte for byte route-8's
and route-9's. ``make eco`` then ran both rounds there (8 threads), ``make
sealed-gds`` the seal and fill, and ``signoff run signoff/wola_chip.toml
--only ...`` every check of the layout, the netlist and the timing into a
folder of its own, with drc left out of that run and run after it on its
own. The project's checks ran on that sign-off output. This is not a clean
checkout in one piece: the base came from route-9's clone.

What changed against route-9
----------------------------

Route-9's second round touched 2,234 nets and left bank 3's A_BIST_BM[20]
over its slew limit (0.615 ns against 0.595 ns at the slow corner), a pin
that was within its limit before that round. The ECO counted every net of a
cell whose state changed, and an SRAM whose one pin got a driver beside it
counts as changed, so all of its nets were routed again and some ran round
the bank row. Commit 5de0b1f routes again, for a cell that kept its place
and master, only the nets on pins whose net changed, and gives a macro input
on a net that is routed again a driver within 20 um of the pin.

ECO rounds
----------

The round check is the extraction and timing of the round's routed result
in a session of its own, with both corners loaded::

   round 1  before repair: setup -0.775, hold -0.373, TNS -3.840
            83 macro inputs buffered; test_mode: 1 + 6 buffers; 187 hold buffers (func), 4 (shift)
            2 macro inputs on changed nets buffered; 1,005 nets touched, 521 wires removed (route-9: 4,400 and 3,790)
            global route overflow 0; antennas 9 nets, then 0
            check: setup -0.190 ns (TNS -0.613), hold +0.028 ns (func, shift, capture),
                   0 slew and 0 capacitance violations
   round 2  before repair: setup -0.190, hold +0.028, TNS -0.613
            2 macro inputs buffered; 16 hold buffers; 56 nets touched, 35 wires removed (route-9: 2,234 and 2,112)
            check: setup +0.089 ns (TNS 0), hold +0.029 (func) / +0.096 (shift, capture),
                   0 slew and 0 capacitance violations

The flow kept round 2.

Sign-off
--------

``signoff run signoff/wola_chip.toml --only
placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv,rtl,structure,crossings,gatesim
-j 6`` on that database, with the pending list of commit 5de0b1f, whose rows
for slack and electrical were still there. Its lines::

   PASS  placement 3 of 3 · structure 6 of 6 · crossings 16 of 16 · antenna 1 of 1 · grid 15 of 15
   PASS  equiv 6 of 6 · corners 12 of 12 · clocks 19 of 19 · constrained 19 of 19 · exceptions 3 of 3
   PASS  sdc 22 of 22 · macros 23 of 23 · routing 6 of 6 · gatesim 20 of 20 · power 5 of 5 · ir 4 of 4
   PASS  rtl 7 of 7 · lvs 27 of 27
   OPEN  parasitics   0 of 3 items passed   (the tool row: 8 analog terminal nets at each corner)
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row wola_chip:electrical: remove the row
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row wola_chip:slack: remove the row
   SIGNOFF FAIL wola_chip (not signed off): 18 passed; failed: slack, electrical; open: parasitics;
         not run: lock, design, bench, coverage, mutants, size, frozen, drc, rebuilt, levels, goals, faults, record

So every timing and electrical item passed, and the two rows were removed
from signoff/pending. Worst slacks (sign-off's figures)::

   func  slow  setup +0.089 (u_bfly.a_im_q[1][1] to u_bfly.b_im_q[3][15])   hold +0.275
   func  typ   setup +3.179                                                 hold +0.183
   func  fast  setup +4.976                                                 hold +0.062 (u_cmul.p_im[30] of unit 1 to u_bfly.wr_data[85])
   shift slow  setup +4.682   hold +0.275;  typ +8.377 / +0.183;  fast +10.365 / +0.062

Layout figures: 45,911 placed cells, 649,236 um2 of cells, 54.3% of the core
with the macros, 2.667 m of wire, 296,670 vias, 0 router markers; full-load
power 143.7 mW (98.1 mW pads, 18.0 mW clock, 8.8 mW SRAMs, 1.2 mW leakage);
static drop 0.64%.

drc ran afterwards on its own (``signoff run signoff/wola_chip.toml --only
drc -j 8``, folder of its own)::

   PASS  drc          3 of 3 items passed, 3766 s
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   SIGNOFF PARTIAL wola_chip (not signed off): 1 passed; ...

The project's checks on the same output (``make check-floorplan`` was
stopped, since its dependency on the placement stage started the flow's
synthesis and placement again in the copied build folder, whose files are
older than the checkout's; route-9 ran it on the same base)::

   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SCAN SHIFT PASS: four chains at 50 ns
   ratio: idle 5.586 mW over full load 37.383 mW is 14.9%, limit 15%;  IDLE POWER PASS
   VDD: static drop 7.73 mV, 0.64%;  VSS: 6.17 mV, 0.51%;  worst current a Metal1 VSS rail at 45.8%
   IR LIMITS PASS
   CAPTURE TIMING PASS: slow corner setup 4.652, hold 0.260 ns; fast corner setup 9.989, hold 0.015 ns
   ANALOG SPEF PASS  (every corner: 2 pins and the port of each of the eight nets, bond pad pin left out)
