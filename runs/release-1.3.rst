release-1.3: sign-off's release bars and the hand-off on route-16's database
============================================================================

``signoff run signoff/wola_chip_eco.toml --release -j 6``, in the clean clone
of route-16 (runs/route-16.rst, commit 6bc9064), on release 1.3's sealed and
filled layout and ECO database, into a folder of its own, once ``make
signoff`` had ended with status 0 and its sign-off had written the
configuration's rows of runs/signoff.csv. It ran from 23:14 to 23:35. Its
lines, shortened (sign-off 1.6d)::

   PASS  lock · design · size · structure · placement · equiv · antenna · electrical 19 of 19 · slack 39 of 39
   PASS  corners · crossings · frozen 21 of 21 · bench 17 of 17 · grid · constrained · clocks · sdc · exceptions
   PASS  routing · power · coverage · gatesim 24 of 24 · ir · rtl · macros · lvs 27 of 27 · goals 8 of 8
   PASS  mutants      2 of 2 items passed, 1283 s
   PASS  drc          3 of 3 items passed, 1291 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  record       20 of 20 items passed
   FAIL  parasitics   0 of 3 items passed
         fail (each corner): 8 of 45008 loaded nets have no or partial parasitics:
           mic0_n, mic0_p, mic1_n, mic1_p, mic_bias and 3 more
   N/A   rebuilt, levels, faults
   SIGNOFF FAIL wola_chip_eco (not signed off): 30 passed; failed: parasitics;
         not applicable: rebuilt, levels, faults

The release bars admit no open row, so the parasitics check's 'tool:' row
fails it, as in releases 1.0 to 1.2: release 1.3 is not signed off. Every
other check passes at the release bars, ``frozen`` among them, with the
figures of route-16's own sign-off, and the record holds all 20 figures
that it compares within their bounds. drc at the release bars leaves out the
kit's extra rules, which route-16's own sign-off ran and passed.

``make handoff`` and ``make handoff-check HANDOFF_DIR=build/handoff`` ran in
the same clone on the same database, from 23:14 to 23:18: HANDOFF VIEWS
PASSED, HANDOFF TIMING PASSED for func, shift and capture at the slow,
typical and fast corners, HANDOFF CHECK PASSED. The views are written from
the ``padres`` variant, each corner in a session of its own. The read-back
check lists four analog pads' open ``padres`` pins (``vref``, ``mic_bias``,
``rcv_p``, ``rcv_n``) and the supply pads among its known exceptions; the
four microphone pads' ``padres`` pins are now on annotated nets.

Beside them, ``make gds-compare-bad`` passed (runs/gds-compare-bad.rst),
``make padres-image`` drew runs/padres-close-up.png, and ``make results
RUN=route-16 COMMIT=6bc9064`` wrote doc/results.rst.
