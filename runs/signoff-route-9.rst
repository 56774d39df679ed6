signoff-route-9: whole sign-off of route-9
==========================================

``signoff run signoff/wola_chip.toml -j 8 --record`` from ``make signoff`` in
the clean clone of route-9 (runs/route-9.rst), on the ECO's second round,
with the pending list of commit 003ea38. It renewed runs/signoff.csv. Its
lines::

   PASS  lock 2 of 2 · design 14 of 14 · size 2 of 2 · structure 6 of 6 · placement 3 of 3
   PASS  antenna 1 of 1 · equiv 6 of 6 · crossings 16 of 16 · bench 15 of 15 · corners 12 of 12
   PASS  coverage 3 of 3 · grid 15 of 15 · exceptions 3 of 3 · clocks 19 of 19 · constrained 19 of 19
   PASS  sdc 22 of 22 · routing 6 of 6 · gatesim 20 of 20 · power 5 of 5 · macros 23 of 23 · ir 4 of 4
   PASS  rtl 7 of 7 · lvs 27 of 27 · mutants 2 of 2 · goals 3 of 3
   PASS  drc          3 of 3 items passed, 4725 s
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   OPEN  parasitics   0 of 3 items passed   (the tool row: 8 analog terminal nets at each corner)
   OPEN  electrical   13 of 19 items passed
         slew/func and shift at each corner: 1 pin over; u_core.u_bank3.u_macro/A_BIST_BM[20]
           0.6154 ns (at most 0.5952) slow, 0.551 (0.476) typical, 0.4867 (0.38) fast
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row wola_chip:slack: remove the row
   SIGNOFF FAIL wola_chip (not signed off): 26 passed; failed: slack; open: parasitics, electrical;
         not applicable: frozen, rebuilt, levels, faults, record

Slack failed only because its pending row was stale: every setup, hold,
recovery, removal and pulse-width item passed. Worst slacks (sign-off's
reports):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.031
     - +0.227
   * - func
     - typical
     - +3.202
     - +0.158
   * - func
     - fast
     - +4.988
     - +0.063
   * - shift
     - slow
     - +4.675
     - +0.227
   * - shift
     - typical
     - +8.372
     - +0.158
   * - shift
     - fast
     - +10.361
     - +0.063

The worst setup path is ``u_bfly.a_im_q[1][1]`` to ``u_bfly.b_im_q[3][15]``
and the worst hold path ``u_cmul.p_im[30]`` of unit 1 to
``u_bfly.wr_data[85]``.

The project's checks on the same database and extraction
(``make signoff`` runs them after sign-off; they were also run once by
hand into a folder of their own while sign-off's drc ran)::

   FLOORPLAN CHECK PASSED   (utilization 51.7%, die area 6230016 um2 within 6220000 to 6390000)
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SCAN SHIFT PASS: four chains at 50 ns   (chains of 880, 880, 881, 880)
   ratio: idle 5.591 mW over full load 37.424 mW is 14.9%, limit 15%;  IDLE POWER PASS
   VDD: static drop 7.66 mV, 0.64%;  VSS: 6.13 mV, 0.51%;  worst current a Metal1 VSS rail at 45.6%
   IR LIMITS PASS
   CAPTURE TIMING PASS: slow corner setup 4.644, hold 0.211 ns; fast corner setup 10.020, hold 0.016 ns
   ANALOG SPEF PASS   (every corner: 2 pins and the port of each of the eight nets, bond pad pin left out)

``make signoff`` exited with an error, since sign-off's verdict was FAIL.

Against route-8: hold from -0.060 ns on 10 endpoints to met (+0.063 ns),
setup from +0.016 to +0.031 ns, slew misses from 18 pins to 1 and
capacitance misses from 2 to 0, capture-mode hold from -0.102 to +0.016 ns,
the analog-parasitics stand-in from failing on five nets to passing, and drc
finished and passed (route-8's extra0 deck had not).
