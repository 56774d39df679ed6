release-1.4: sign-off's release bars and the hand-off on route-17's database
===========================================================================

``signoff run signoff/wola_chip.toml --release -j 6``, in the clone of
route-17 (runs/route-17.rst, commit 50b7f52), on release 1.4's sealed and
filled layout and ECO database, into a folder of its own, once route-17's
sign-off had written the configuration's rows of runs/signoff.csv. It ran
from 05:17 to 05:42, beside the project checks of the same ``make``. Its
lines, shortened (sign-off 1.6d)::

   PASS  lock · design · size · structure · equiv · antenna · placement · electrical · slack · corners
   PASS  crossings · bench · clocks · sdc · constrained · exceptions · grid · gatesim · coverage · routing
   PASS  power · macros · ir · rtl · lvs 27 of 27 · mutants 2 of 2 · goals
   PASS  drc          3 of 3 items passed, 1468 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed
   FAIL  parasitics   0 of 3 items passed
         fail (each corner): 4 of 44839 loaded nets have no or partial parasitics: mic_bias, rcv_n, rcv_p, vref
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF FAIL wola_chip (not signed off): 29 passed; failed: parasitics

The release bars admit no open row, so the parasitics check's 'tool:' row
fails it, as in every release before: release 1.4 is not signed off. Every
other check passes at the release bars, and the record holds all 20 figures
that it compares within their bounds. drc at the release bars leaves out the
kit's extra rules, which route-17's own sign-off ran and passed.

``make handoff`` and ``make handoff-check HANDOFF_DIR=build/handoff`` ran in
the same clone on the same database, from 05:17 to 05:22: HANDOFF VIEWS
PASSED, HANDOFF TIMING PASSED for func, shift and capture at the slow,
typical and fast corners, HANDOFF CHECK PASSED. The views are written from
the ECO variant, each corner in a session of its own.
