release-1.0: sign-off's release bars on route-11's database
==========================================================

``signoff run signoff/wola_chip.toml --release -j 6``, in the clean clone of
commit ee451b1 of route-11 (runs/route-11.rst), on its sealed and filled
layout and ECO database, into a folder of its own, beside route-11's own
sign-off. It ran from 15:41 to 16:18. Its lines, shortened (sign-off 1.6d)::

   PASS  lock · design · size · structure · placement · equiv · antenna · crossings · bench · coverage
   PASS  electrical 19 of 19 · slack 39 of 39 · corners · clocks · constrained · sdc · exceptions · grid
   PASS  routing · macros · gatesim · power · ir · lvs 27 of 27 · rtl · mutants · goals
   PASS  drc          3 of 3 items passed, 2209 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  record       20 of 20 items passed
   FAIL  parasitics   0 of 3 items passed
         fail (each corner): 8 of 45830 loaded nets have no or partial parasitics:
           mic0_n, mic0_p, mic1_n, mic1_p, mic_bias and 3 more
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF FAIL wola_chip (not signed off): 29 passed; failed: parasitics;
         not applicable: frozen, rebuilt, levels, faults

The release bars admit no open row, so the parasitics check's 'tool:' row
fails it: release 1.0 is not signed off. Every other check passes at the
release bars, with the figures of route-11's own sign-off (setup +0.089 ns,
hold +0.062 ns). Its record check compared the figures with the
runs/signoff.csv that route-11's own run had not yet renewed (route-9's);
they lay within 2%. drc at the release bars leaves out the kit's extra rules,
which route-11's own sign-off ran and passed.
