signoff-route-14: whole sign-off of route-14
============================================

``signoff run signoff/wola_chip.toml -j 8 --record`` from ``make signoff`` in
the clean clone of commit 4605c5c (runs/route-14.rst), on the ECO's second
round, with the pending list of that commit. It ran from 13:48 to 14:36 and
renewed runs/signoff.csv. Its lines, shortened (sign-off 1.6d)::

   PASS  lock 2 of 2 · design 14 of 14 · size 2 of 2 · structure 6 of 6 · equiv 6 of 6 · antenna 1 of 1
   PASS  placement 3 of 3 · crossings 16 of 16 · electrical 19 of 19 · corners 12 of 12 · slack 39 of 39
   PASS  bench 17 of 17 · constrained 19 of 19 · clocks 19 of 19 · sdc 22 of 22 · exceptions 3 of 3
   PASS  grid 15 of 15 · coverage 3 of 3 · gatesim 24 of 24 · routing 6 of 6 · macros 23 of 23 · power 5 of 5
   PASS  rtl 7 of 7 · ir 4 of 4 · lvs 27 of 27 · goals 3 of 3
   PASS  mutants      2 of 2 items passed, 1250 s
         all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
         control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
         note: survivor 21 (all), 93, 106 and 108 (control)
   PASS  drc          3 of 3 items passed, 2870 s
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   OPEN  parasitics   0 of 3 items passed
         fail (each corner): 8 of 45004 loaded nets have no or partial parasitics:
           mic0_n, mic0_p, mic1_n, mic1_p, mic_bias and 3 more [open: tool: ...]
   N/A   frozen, rebuilt, levels, faults; record (18 figures written to runs/signoff.csv, not compared)
   SIGNOFF OPEN wola_chip (not signed off): 28 passed; open: parasitics;
         not applicable: frozen, rebuilt, levels, faults, record

The only open check is the one on the 'tool:' row of signoff/pending, with
the same eight nets as in route-13, tried again here with sign-off 1.6d.

Every figure of the report equals route-13's but these (route-13, then
route-14):

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-14
   * - ``mutants_percent``
     - 90.0
     - 96.7
   * - ``control_mutants_percent``
     - 75.0
     - 85.0
   * - ``rtl_simulation_s``
     - 34.744 (10 runs)
     - 35.562 (12 runs)
   * - bench windows of the workload run (full load, ns)
     - 3,503,877 to 4,565,849
     - 2,787,256 to 3,849,228
   * - ``power_mw``
     - 136.79832
     - 136.79831
   * - check times: bench, gatesim, coverage, mutants (s)
     - 359, 590, 652, 1,374
     - 397, 619, 607, 1,250

The workload run loads fewer memory words since commit e3b1f15, so its hops
come 0.72 ms earlier; the hops themselves are the same, and full-load power
moves by 0.02 uW. The mutant survivors 21, 93, 106 and 108 are each proved
to change no output by a project proof (README, Release 1.2).

doc/results.rst holds this sign-off's figures by mode and corner.
