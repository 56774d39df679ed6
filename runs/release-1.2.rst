release-1.2: sign-off's release bars on route-15's database
==========================================================

``signoff run signoff/wola_chip.toml --release -j 6``, in the clean clone of
route-15 (runs/route-15.rst, commit d4e7362), on its sealed and filled layout
and ECO database, into a folder of its own, once ``make signoff`` had ended
with status 0 and its sign-off had renewed runs/signoff.csv. It ran from
17:35 to 17:50. Its lines, shortened (sign-off 1.6d)::

   PASS  lock · design · size · structure · equiv · placement · electrical 19 of 19 · antenna · corners
   PASS  slack 39 of 39 · clocks · bench 17 of 17 · constrained · sdc · exceptions · crossings · coverage
   PASS  grid · routing · power · gatesim 24 of 24 · macros · rtl · ir · lvs 27 of 27 · goals
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  drc          3 of 3 items passed, 879 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  record       20 of 20 items passed
   FAIL  parasitics   0 of 3 items passed
         fail (each corner): 8 of 45004 loaded nets have no or partial parasitics:
           mic0_n, mic0_p, mic1_n, mic1_p, mic_bias and 3 more
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF FAIL wola_chip (not signed off): 29 passed; failed: parasitics;
         not applicable: frozen, rebuilt, levels, faults

The release bars admit no open row, so the parasitics check's 'tool:' row
fails it, as in releases 1.0 and 1.1: release 1.2 is not signed off. Every
other check passes at the release bars, with the figures of route-15's own
sign-off (setup +0.165 ns, hold +0.106 ns, mutants 96.7% and 85% of control
mutants). drc at the release bars leaves out the kit's extra rules, which
route-15's own sign-off ran and passed.

``make handoff`` and ``make handoff-check HANDOFF_DIR=build/handoff`` ran in
the same clone on the same database, from 17:35 to 17:38: HANDOFF VIEWS
PASSED, HANDOFF TIMING PASSED for func, shift and capture at the slow,
typical and fast corners, HANDOFF CHECK PASSED. Each corner's views are
written in a session of their own (flow/write_views.tcl). Beside them,
``make idle-power`` ran once more on the same database and gave the figures
of the run (4.7%, IDLE POWER PASS).

Route-14 (commit 4605c5c) had given the same result at the release bars
(SIGNOFF FAIL on the tool row alone, 29 passed, record 20 of 20) and the
same hand-off check, from 14:43 to 15:04 in its own clone.
