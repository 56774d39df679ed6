signoff-route-15: whole sign-off of route-15
============================================

``signoff run signoff/wola_chip.toml -j 8 --record`` from ``make signoff`` in
the clean clone of commit d4e7362 (runs/route-15.rst), on the ECO's second
round, with the pending list of that commit. It ran from 16:45 to 17:21 and
renewed runs/signoff.csv, which came out equal to route-14's. Its lines, shortened (sign-off 1.6d)::

   PASS  lock 2 of 2 · design 14 of 14 · size 2 of 2 · structure 6 of 6 · equiv 6 of 6 · antenna 1 of 1
   PASS  placement 3 of 3 · crossings 16 of 16 · electrical 19 of 19 · corners 12 of 12 · slack 39 of 39
   PASS  bench 17 of 17 · constrained 19 of 19 · clocks 19 of 19 · sdc 22 of 22 · exceptions 3 of 3
   PASS  grid 15 of 15 · coverage 3 of 3 · gatesim 24 of 24 · routing 6 of 6 · macros 23 of 23 · power 5 of 5
   PASS  rtl 7 of 7 · ir 4 of 4 · lvs 27 of 27 · goals 3 of 3
   PASS  mutants      2 of 2 items passed, 852 s
         all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
         control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
         note: survivor 21 (all), 93, 106 and 108 (control)
   PASS  drc          3 of 3 items passed, 2134 s
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   OPEN  parasitics   0 of 3 items passed
         fail (each corner): 8 of 45004 loaded nets have no or partial parasitics:
           mic0_n, mic0_p, mic1_n, mic1_p, mic_bias and 3 more [open: tool: ...]
   N/A   frozen, rebuilt, levels, faults; record (18 figures written to runs/signoff.csv, not compared)
   SIGNOFF OPEN wola_chip (not signed off): 28 passed; open: parasitics;
         not applicable: frozen, rebuilt, levels, faults, record

The only open check is the one on the 'tool:' row of signoff/pending, with
the same eight nets as in route-13 and route-14, tried again here with sign-off 1.6d.

Every figure of the report equals route-14's but the wall-clock ones
(route-14, then route-15):

.. list-table::
   :header-rows: 1

   * - figure
     - route-14
     - route-15
   * - ``rtl_simulation_s``
     - 35.562 (12 runs)
     - 22.483 (12 runs)
   * - check times: bench, gatesim, coverage, mutants, drc (s)
     - 397, 619, 607, 1,250, 2,870
     - 111, 417, 449, 852, 2,134

The bench, its cases and the design are those of route-14, and the bench's
simulated windows are the same to the nanosecond; the times depend on what
else the machine runs (nothing else of the project ran beside this
sign-off). The mutant survivors 21, 93, 106 and 108 are each proved to
change no output by a project proof (README, Release 1.2).

doc/results.rst holds this sign-off's figures by mode and corner.
