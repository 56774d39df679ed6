run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),commit or note
place-1,global route,-0.05 (placement); -0.38 (after clock tree); -2.00 (global route),-0.18; -0.58; -80.5,-0.40 (global route),0,not run,612730 cells + 1051562 macros,2f36b6a
tree-1,global route (5 attempts),+0.17 (after the clock tree; -0.22 at the slow corner alone); -1.36 (global route),0; -57.7,0.05 (after the clock tree); -0.97 (global route),61 at the first attempt; 0 at the fifth,not run,628261 cells + 1051562 macros at placement; 57% at global route,386e6cf plus the flow changes in tree-1.rst
route-1,sealed and filled GDS,-2.75 (slow corner alone; flow's report the same),-90.2,-0.49 (fast corner alone; func and shift),0,0 router markers; sign-off routing: 8 open analog nets and 3 shorts; KLayout decks not run,1770371 (57% before fill cells),386e6cf plus the flow changes in tree-1.rst and route-1.rst
route-2,routed (GDS sealed and filled; decks not run),-0.20 (global route); -2.26 (sign-off slow corner),-0.35 (global route); -197.9 (sign-off),-0.43 (sign-off fast corner),0,0 router markers; sign-off routing: 8 open analog nets and 3 shorts as route-1,722750 cells + 1051562 macros,95c59f6
route-3,sealed and filled GDS; whole sign-off,-2.45 (flow's report); -2.69 (sign-off slow corner),-16.3 (flow); -48.2 (sign-off),-0.31 (sign-off slow corner),0,0 router markers; decks: 34 fill markers at the converter's pins and 508 Pad.fR_M2 under bond pads; density M2Fil.h 22.5% and 24.2% in 2 windows and M5.k 60.13%,not read,924e009 with the flow up to 9cc5065
route-4,detailed routing (stopped),-0.26 (after the clock tree); -3.19 / -0.66 (global route before / after repair),-0.9 (tree); -9.4 (global route),-0.24 (global route),0,not reached,at placement as route-5 with wirelength-only placement (d616f86)
route-5,ECO variant sealed and filled; whole sign-off,-0.10 (after the clock tree); -1.27 / -0.03 (global route before / after repair); -1.31 (flow's base report); -0.48 (sign-off slow corner after the ECO),-13.2 (flow); -3.08 (sign-off),-0.38 (sign-off; 70 to 258 endpoints),0,0 router markers after the ECO's full reroute; decks in signoff-route-5.rst,637466 cells + 1051562 macros at placement; utilization 53.9%,afe9f3a (base) and 00891d5 / 803b738 / e6c91d2 (ECO and GDS)
route-6,ECO variant sealed and filled; whole sign-off in one make,-0.024 / -0.143 / -0.736 (ECO's own view: repair / func read again / after routing); -0.79 (sign-off slow corner),-4.84 (ECO after routing); -6.00 (sign-off),-0.031 (sign-off fast corner; 1 endpoint),0,0 router markers; routing and DRC clean (their old pending rows still listed),cell_area_um2 713542 (sign-off's figure),afe9f3a (base as route-5) and a1f0ef4 (ECO; GDS; sign-off)
route-7,global route (detailed routing stopped),-0.032 / +0.103 (global route before / after repair),0.00 (global route),-0.077 (global route; scan_in0 to afe_rcv[12]),0,not reached,567036 cells + 1051562 macros at placement; utilization 51.7%,ab91038 (RTL without 1a84778) with the tree of 6bf1c10
route-8,ECO round 2 sealed and filled; sign-off without drc's last deck,+0.016 (sign-off slow corner); +0.051 (ECO check),0.00 (ECO check),-0.060 (sign-off fast corner; 10 endpoints),0,router 0; drc decks finished clean but extra0 not finished,566076 cells + 1051562 macros at placement; utilization 51.7%,4eb5413 (base) with the ECO of 3d6821f
route-9,ECO round 2 sealed and filled; whole sign-off and the project's checks in one make (base built at 4385e02 and the ECO pulled after it),+0.031 (sign-off slow corner); +0.031 (ECO check),0.00 (ECO check),+0.063 (sign-off fast corner); -0.014 (ECO check with both corners loaded),0,router 0; drc passes (818 bond-pad markers inside black boxes not counted); LVS passes,45833 loaded nets; cell area as route-10,4385e02 (base) with the ECO of 003ea38
route-10,ECO round 2 sealed and filled on route-9's base (copied); sign-off without drc then drc on its own; project checks,+0.089 (sign-off slow corner); +0.089 (ECO check),0.00 (ECO check),+0.062 (sign-off fast corner); +0.029 (ECO check with both corners loaded),0,router 0; LVS passes; drc passes on its own run (818 bond-pad markers inside black boxes not counted),45911 placed cells; 649236 um2 of cells; utilization 54.3% (sign-off),route-9's base with the ECO of 5de0b1f
route-11,whole make signoff in one piece from a clean clone: base; ECO rounds 1 and 2 (round 2 kept); seal and fill; sign-off --record; project checks,+0.089 (sign-off slow corner); +0.089 (ECO check),0.00 (ECO check),+0.062 (sign-off fast corner); +0.029 (ECO check with both corners loaded),0,router 0; drc passes (818 bond-pad markers inside black boxes not counted); LVS passes,45911 placed cells; 649236 um2 of cells; utilization 54.3% (sign-off),ee451b1
grt-1,global route (gap 160 um blocked),not read,not read,not read,0,not run,not read,9a6f367's gap alone on 102ca41's RTL; clock guides 29.1% beyond their boxes
grt-2,global route (gap blocked; twiddle and gain under bank 2),not read,not read,not read,21 (incremental route stopped),not run,not read,stopped: overflow at the bank row's ends
grt-3,global route (gap blocked; clock split; RTL of 531f7c9),-0.74 (global route),-8.65,not read,17 (first pass),not run,not read,clock guides 16.0% beyond their boxes
route-12,ECO rounds 1 and 2 (scripts before ca8c195; round 2 kept); sealed; sign-off's timing group only,-0.76 (base; flow); -1.927 (ECO round 1 check); +0.080 (ECO round 2 check),-10.30; -69.06; 0,+0.103 (ECO round 2 check; both corners loaded),0,router 0 (base),1685297 um2 design area (54%; base),9a6f367; sign-off timing group: setup +0.080 hold +0.106 (slack passes; electrical fails on 3 slew pins); clock wire 13.3% beyond boxes; idle 4.7% (sign-off's extraction); 45217 placed cells
grt-4,global route from route-12's placement (TDM bit clock split too),not read,not read,not read,5 (first pass),not run,not read,not kept: clock guides 13.4% beyond their boxes
grt-5,"global route from route-12's placement (CTS_CLUSTER_SIZE 4, against 8)",-0.40 (global route; route-12 -0.06),-1.76,+0.050 (global route),0,not run,1698590 um2 design area (route-12 1685130),"330c8b7 with CTS_CLUSTER_SIZE=4; not kept: clock guides 10.6% beyond their boxes (13.9 of 131.6 mm; route-12 12.5% of 121.9 mm), setup 0.34 ns worse"
route-13,whole sign-off in one make signoff from a clean checkout (ECO round 2 kept),-0.76 (base; flow); -1.511 (ECO round 1 check); +0.165 (sign-off func slow),-10.30; -49.07; 0,+0.106 (sign-off fast); +0.077 (capture fast),0,0 (drc passes),637860 um2 of cells (53.9% of the core with macros),330c8b7; SIGNOFF OPEN (28 passed; parasitics open on its tool row); clock wire 13.3% beyond boxes; idle 4.7% (1.485 of 31.714 mW); 45175 placed cells; ECO added 111 delay cells
route-14,whole sign-off in one make signoff from a clean checkout (ECO round 2 kept); make ended with status 2 at the idle-power check's bench compile,-0.76 (base; flow); -1.511 (ECO round 1 check); +0.165 (sign-off func slow),-10.30; -49.07; 0,+0.106 (sign-off fast); +0.077 (capture fast),0,0 (drc passes),637860 um2 of cells (53.9% of the core with macros),"4605c5c; routed base equal to route-13's (5_2_route.odb sha1 a99d3c1c); SIGNOFF OPEN (28 passed; parasitics open on its tool row); mutants 96.7% / 85% of control; 12 bench runs, 35.6 s; idle power rerun at e2f8f51: 4.7% (1.485 of 31.714 mW); release bars SIGNOFF FAIL on the tool row alone"
route-15,whole sign-off in one make signoff from a clean checkout (ECO round 2 kept); make ended with status 0,-0.76 (base; flow); -1.511 (ECO round 1 check); +0.165 (sign-off func slow),-10.30; -49.07; 0,+0.106 (sign-off fast); +0.077 (capture fast),0,0 (drc passes),637860 um2 of cells (53.9% of the core with macros),"d4e7362; routed base and final ECO database equal to route-14's (5_2_route.odb sha1 a99d3c1c; 6_final.odb sha1 edc8bd95); SIGNOFF OPEN (28 passed; parasitics open on its tool row); mutants 96.7% / 85% of control; 12 bench runs, 22.5 s (route-14 35.6 s, the same bench); idle power 4.7% (1.485 of 31.714 mW); every project check passed; release bars SIGNOFF FAIL on the tool row alone (29 passed, record 20 of 20); HANDOFF CHECK PASSED"
padres-dev,"release 1.3's metal-only ECO on a copy of route-15's database in the development build, whole sign-off without --record",+0.165 (sign-off func slow),0,+0.106 (sign-off fast); +0.077 (capture fast),0,0 (drc passes),637860 um2 of cells,"f0d5e1f's ECO scripts; ECO database equal to route-16's (sha1 2ccb3e6c); SIGNOFF FAIL on frozen (exceptions named nets where the check names instances), record (no rows yet) and parasitics (row added during the run); frozen alone then passed 21 of 21; full-load power 104.1 mW against 136.8, traced to the pads' open padres pins; every project check passed"
route-16,whole sign-off of release 1.3 in one make signoff from a clean checkout: release 1.2's database rebuilt (sha1 checked) and the metal-only ECO on it; make ended with status 0,-0.76 (base; flow); -1.511 (ECO round 1 check); +0.165 (sign-off func slow),-10.30; -49.07; 0,+0.106 (sign-off fast); +0.077 (capture fast),0,0 (drc passes),637860 um2 of cells (53.9% of the core with macros),"6bc9064; base 6_final.odb sha1 edc8bd95 (release 1.2's); ECO database sha1 2ccb3e6c; frozen 21 of 21, 0 cells added/removed/resized/moved, 8 nets rerouted; GDS compare passed, only mask Metal3 changes (187.38 um2 beside the four pads); SIGNOFF OPEN (29 passed; parasitics open on its tool row, the same 8 port nets); full-load power 104.1 mW (136.8 before, open padres pins' artefact); every project check passed; release bars SIGNOFF FAIL on the tool row alone (30 passed, record 20 of 20); HANDOFF CHECK PASSED"
respin-1,development run to the post-route ECO (two rounds) without spares; sign-off's parasitics check alone,+0.37 (base; flow); +0.310 (ECO round 1 check); +0.378 (round 2 check),0,-0.04 (base; flow); +0.094 (round 1 check); +0.102 (round 2 check),0,router 0,not read,"19eca37 before its hold margin of 0.1 ns: global route -0.403 before repair, +0.102 at the end, 3.06 m; 28 slew and 11 hold violations in the routed base (flow); ECO round 1 left 2 slew pins at 2.538 ns; parasitics check names 4 nets (mic_bias rcv_n rcv_p vref)"
respin-2,development run to the ECO's first round with spares and the hold margin of 0.1 ns,+0.30 (base; flow); +0.703 (base; slow alone); +0.448 (ECO round 1 check),0,-0.05 (base; flow; afe_enable removal at adc_clk); -0.093 (base; slow alone; window SRAM A_DIN[15]); +0.097 (round 1 check),0,router 0,not read,"ae5b8da with 0c8e164 and 252ac31: global route -0.223 before repair, +0.058 / +0.080 at the end, 3.08 m; routed wire 2.34 m; 26 slew and 7 hold violations in the routed base (flow); ECO round 1 left u_afe/clk at 1.010 ns against 1.0 ns; clock wire of the base 12.7%"
respin-3,development run from respin-2's tree to the routed base with the SRAM hold rule of a36fe59,+0.35 (base; flow); +0.768 (base; slow alone),0,met (base; flow); +0.138 (base; slow alone); -0.002 (base; fast alone; one scan input),0,router 0,not read,"a36fe59's global-route rule: 95 SRAM inputs given a delay cell; global route +0.045 / +0.100; 23 slew and 0 hold violations in the routed base (flow); clock wire of the base 12.8%"
route-17,"release 1.4: make signoff from a clean clone of 24322cd to the routed base and the ECO; sign-off stopped on the netlist (spare tie nets named like their tie cells); ECO, seal and fill, sign-off and project checks again in the same clone at 50b7f52; make ended with status 2 (floorplan check)",+0.30 (base; flow); +0.459 (ECO round 1 check); +0.459 (sign-off func slow),0,-0.05 (base; flow); +0.106 (sign-off fast); +0.075 (capture fast),0,0 (drc passes),638616 um2 of cells (54.0% of the core with macros),"50b7f52; base 5_2_route.odb sha1 7475509c (respin-2's); ECO one round (46 delay cells, 40 buffers, 9 diodes, 7 resized), 109 nets renamed; SIGNOFF OPEN (28 passed; parasitics open on its tool row, 4 nets); floorplan check failed (scan chains behind buffered test_mode; pads spare cluster 197 um from its unit); idle 4.7%; clock wire 12.7%; 45,143 placed cells with 382 spares and 109 ties"
route-18,"make signoff from a clean clone of 9ff6145, stopped during the seal and fill after the ECO's round check missed setup",+0.198 (base; flow); -0.117 (ECO round 1 check); -1.301 (round 2 check),0 (base; flow); not recorded (ECO),+0.035 (base; flow),0,not run,not recorded,"9ff6145; global route +0.100 / +0.102; five nets over fanout 8 after the antenna diodes; ECO buf_1 splits timed without parasitics (EST-0027); fixed in 27c31fb"
route-19,"make signoff in one piece from a clean clone of 27c31fb; build folder lost before the records, project checks and release bars not read",+0.265 (base; flow); +0.137 (ECO round 1 check); +0.137 (sign-off func slow),0,+0.050 (base; flow); +0.107 (sign-off fast),0,0 (drc passes),638940 um2 of cells,"27c31fb; fanout 5 to 0 at global route; ECO one round (22 delay cells, 33 buffers, 11 diodes, 5 resized); SIGNOFF OPEN (28 passed; parasitics open on its tool row, 4 nets); full-load power 103.6 mW"
route-20,"release 1.5: make sealed-gds from a clean clone of 8566da2, then make signoff in the same clone at b22b8b4 (no flow input changed); sign-off FAIL on the bench's mutants run (fixed in 803a7ce) and the parasitics tool row",+0.47 (base; flow); +0.353 (ECO round 1 check); +0.353 (sign-off func slow),0,+0.085 (ECO check fast); +0.094 (sign-off fast),0,0 (drc passes),641826 um2 of cells,"b22b8b4; global route +0.116 / +0.091, fanout 5 to 1; ECO one round (12 delay cells, 30 buffers, 16 diodes, 11 resized); every project check passed; hand-off check failed in shift and capture (microphone capture registers behind a gate); full-load power 103.8 mW; idle 4.7%; clock wire 12.6%"
route-21,"release 1.5: make signoff in one piece from a clean clone of 0d7d1d4 (layout identical to route-20, same MD5 of the ECO netlist and base database); SIGNOFF OPEN on the parasitics tool row alone",+0.47 (base; flow); +0.353 (ECO round 1 check); +0.353 (sign-off func slow),0,+0.085 (ECO check fast); +0.094 (sign-off fast),0,0 (drc passes),641826 um2 of cells,"0d7d1d4; ECO one round (12 delay cells, 30 buffers, 16 diodes, 11 resized); SIGNOFF OPEN (27 passed); mutants 96.7% / 85%; every project check passed; hand-off check passed, handoff-check-bad fails as it must; release bars FAIL on the parasitics row alone; full-load power 103.8 mW; idle 4.7%; clock wire 12.6%"
route-22,"make signoff in one piece from a clean clone of 6ba73d3 (RTL repair, without the bench case), to judge the layout; SIGNOFF OPEN on the parasitics tool row alone; idle-power check stopped (fixed in 14c4f65)",-1.12 (base; flow); +0.082 (ECO round 1 check); +0.082 (sign-off func slow),-1.49 (base; flow); 0 (ECO),+0.101 (ECO check fast); +0.098 (sign-off fast),0,0 (drc passes),639563 um2 of cells,"6ba73d3; global route +0.230 / +0.082; routed base misses the release 1.4 goal on two bank-row detours; ECO one round (20 delay cells, 31 buffers and 2 clock buffers, 8 diodes, 5 resized); make signoff status 2 (idle power: timer VCD reader stoll)"
route-23,"release 1.6: make signoff in one piece from a clean clone of e57c8fc (layout identical to route-22, same MD5 of the ECO netlist and base database); SIGNOFF OPEN on the parasitics tool row alone; make idle-power again in the same clone at 14c4f65",-1.12 (base; flow); +0.082 (ECO round 1 check); +0.082 (sign-off func slow),-1.49 (base; flow); 0 (ECO),+0.101 (ECO check fast); +0.098 (sign-off fast),0,0 (drc passes),639563 um2 of cells,"e57c8fc; ECO one round (20 delay cells, 31 buffers and 2 clock buffers, 8 diodes, 5 resized); SIGNOFF OPEN (27 passed); mutants 96.7% / 85%, same survivors; hand-off check passed, handoff-check-bad fails as it must; release bars FAIL on the parasitics row alone; full-load power 103.6 mW; clock wire 12.7%"
route-24,"release 1.6: make signoff in one piece from a clean clone of 14c4f65 (layout identical to route-22 and route-23, same MD5 of the ECO netlist and base database); SIGNOFF OPEN on the parasitics tool row alone",-1.12 (base; flow); +0.082 (ECO round 1 check); +0.082 (sign-off func slow),-1.49 (base; flow); 0 (ECO),+0.101 (ECO check fast); +0.098 (sign-off fast),0,0 (drc passes),639563 um2 of cells,"14c4f65; ECO one round (20 delay cells, 31 buffers and 2 clock buffers, 8 diodes, 5 resized); SIGNOFF OPEN (27 passed); mutants 96.7% / 85%, same survivors; every project check passed; hand-off check passed, handoff-check-bad fails as it must; release bars FAIL on the parasitics row alone; full-load power 103.6 mW; idle 4.8%; clock wire 12.7%; bench RTL simulation 56.8 s"
route-25,"make finish in a clean clone of 47be1c5 (routed base, byte for byte route-24's), then make signoff at a36ccda in the same clone; stopped during drc",-1.12 (base; flow); +0.110 (ECO round 1 check),-1.49 (base; flow); 0 (ECO),+0.077 (ECO check fast),0,not finished (drc stopped),not recorded,"a36ccda; ECO block diodes 564; sign-off failed structure, equiv, gatesim and rtl on the converter's clock: the clock-leaf pass took the diode beside u_afe/clk for a tree buffer and added an and2_1 with B open (35409d3 fixes it); antenna-gds on the base GDS 46 gates marked, on the sealed GDS 4"
route-26,release 1.7: make signoff in a clean clone of 35409d3 on route-25's routed base (copied; no base input differs); SIGNOFF OPEN on the parasitics tool row alone,-1.12 (base; flow); +0.045 (ECO round 1 check); +0.045 (sign-off func slow),-1.49 (base; flow); 0 (ECO),+0.092 (ECO check fast); +0.097 (sign-off fast),0,0 (drc passes),649699 um2 of cells,"35409d3; ECO one round (563 block diodes, 4 antenna diodes, 523 buffers of which 492 beside macro pins, 2 clock buffers, 17 delay cells, 5 resized); SIGNOFF OPEN (27 passed); make antenna-gds FAIL: 4 gates on two cell inputs (525.5 on Metal3 on a converter output net, 200.4 on Metal4); every other project check passed; idle 4.7%; hand-off check passed; release bars FAIL on the parasitics row alone; full-load power 103.7 mW; clock wire 12.7%; bench RTL simulation 29.3 s"
