release-1.2: sign-off's release bars on route-14's database
==========================================================

``signoff run signoff/wola_chip.toml --release -j 6``, in the clean clone of
route-14 (runs/route-14.rst), on its sealed and filled layout and ECO
database, into a folder of its own, once ``make signoff`` had ended and its
sign-off had renewed runs/signoff.csv. The clone had moved to commit e2f8f51,
which changes only the idle-power check and documents against 4605c5c. It ran
from 14:43 to 15:04. Its lines, shortened (sign-off 1.6d)::

   PASS  lock · design · size · structure · equiv · placement · electrical 19 of 19 · antenna · corners
   PASS  slack 39 of 39 · clocks · bench 17 of 17 · constrained · sdc · exceptions · crossings · coverage
   PASS  grid · routing · power · gatesim 24 of 24 · macros · rtl · ir · lvs 27 of 27 · goals
   PASS  mutants      2 of 2 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 1080 s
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
other check passes at the release bars, with the figures of route-14's own
sign-off (setup +0.165 ns, hold +0.106 ns, mutants 96.7% and 85% of control
mutants). drc at the release bars leaves out the kit's extra rules, which
route-14's own sign-off ran and passed.

``make handoff`` and ``make handoff-check HANDOFF_DIR=build/handoff`` ran in
the same clone on the same database, from 14:43 to 14:47: HANDOFF VIEWS
PASSED, HANDOFF TIMING PASSED for func, shift and capture at the slow,
typical and fast corners, HANDOFF CHECK PASSED.
