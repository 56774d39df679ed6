signoff-route-16: whole sign-off of route-16
============================================

``signoff run signoff/wola_chip_eco.toml -j 8 --record`` from ``make
signoff`` in the clean clone of commit 6bc9064 (runs/route-16.rst), on
release 1.3's ECO database and sealed GDS, with the pending list of that
commit. It ran from 21:55 to 22:46 and wrote the configuration's first 18
rows of runs/signoff.csv (name ``wola_chip_eco``). Its lines, shortened
(sign-off 1.6d)::

   PASS  lock 1 of 1 · design 14 of 14 · size 2 of 2 · structure 6 of 6 · placement 3 of 3 · equiv 6 of 6
   PASS  frozen       21 of 21 items passed, 196 s
         note: netlist: frozen.except allows 13 changes
   PASS  antenna 1 of 1 · bench 17 of 17 · electrical 19 of 19 · slack 39 of 39 · corners 12 of 12
   PASS  crossings 16 of 16 · grid 15 of 15 · clocks 19 of 19 · constrained 19 of 19 · sdc 22 of 22
   PASS  exceptions 3 of 3 · coverage 3 of 3 · power 5 of 5 · gatesim 24 of 24 · routing 6 of 6
   PASS  macros 23 of 23 · ir 4 of 4 · rtl 7 of 7 · lvs 27 of 27 · goals 8 of 8
   PASS  mutants      2 of 2 items passed, 1022 s
         note: survivor 21 (all): build/eco/rtl/sram_1p_256x16.sv:17: u_core.u_gain.wen stuck at 0
         note: survivor 93 (control): build/eco/rtl/butterfly.sv:390: u_core.u_bfly.op_valid_q[0] stuck at 1
         note: survivor 106 (control): build/eco/rtl/bank_port.sv:54: 'rd_rot == BANK' stuck at 1
         note: survivor 108 (control): build/eco/rtl/sequencer.sv:389: the case match for 'if (drained_q) begin' stuck at 1
   PASS  drc          3 of 3 items passed, 3019 s
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   OPEN  parasitics   0 of 3 items passed, 340 s
         fail (each corner): 8 of 45008 loaded nets have no or partial parasitics (unrouted or open?):
           mic0_n, mic0_p, mic1_n, mic1_p, mic_bias and 3 more [open: tool: ...]
   N/A   rebuilt, levels, faults; record (18 figures written to runs/signoff.csv, not compared)
   SIGNOFF OPEN wola_chip_eco (not signed off): 29 passed; open: parasitics;
         not applicable: rebuilt, levels, faults, record

The count of passed checks rises from route-15's 28 to 29 because the new
configuration adds ``frozen`` and ``goals`` holds eight items (five frozen
figures beside the three of before). The parasitics row names the same eight
analog port nets as in release 1.2, at 45,008 loaded nets against 45,004:
the four new converter nets are loaded and fully annotated. The mutant draw
is release 1.2's, on the same lines of the same files (now in the patched
copy), with the same four survivors, each proved by a project proof.

Against route-15's report every figure is equal but these:

============================  ===============  ===============
figure                        route-15         route-16
============================  ===============  ===============
power_mw                      136.798          104.128
pad_power_mw                  98.054           65.384
switching_power_mw            107.901          75.231
workload_energy_nj            145,276          110,581
wire_length_um                2,692,216.1      2,692,300.7
wire_length_Metal3_um         1,059,143.6      1,059,228.3
wire_capacitance, slow, pF    514.9304         514.9387
rtl_simulation_s              22.483           36.961
cells_added ... cells_moved   (no such check)  0, 0, 0, 0
nets_rerouted                 (no such check)  8
============================  ===============  ===============

The power figures move by four times the 8.17 mW that sign-off charged to
each analog pad's open ``padres`` pin (README, Release 1.3). The wire figures
move by the 84.6 um of new Metal3. The RTL simulation figure is wall-clock
time and the bench is unchanged; in this run it shared the machine with
sign-off's other checks at 8 threads.
