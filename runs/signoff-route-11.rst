signoff-route-11: whole sign-off of route-11
============================================

``signoff run signoff/wola_chip.toml -j 8 --record`` from ``make signoff`` in
the clean clone of commit ee451b1 (runs/route-11.rst), on the ECO's second
round, with the pending list of that commit. It renewed runs/signoff.csv.
Its lines, shortened (sign-off 1.6d)::

   PASS  lock 2 of 2 · design 14 of 14 · size 2 of 2 · structure 6 of 6 · equiv 6 of 6
   PASS  antenna 1 of 1 · placement 3 of 3 · crossings 16 of 16 · bench 15 of 15
   PASS  electrical 19 of 19 · slack 39 of 39 · corners 12 of 12 · routing 6 of 6 · clocks 19 of 19
   PASS  constrained 19 of 19 · exceptions 3 of 3 · sdc 22 of 22 · grid 15 of 15 · gatesim 20 of 20
   PASS  power 5 of 5 · coverage 3 of 3 · macros 23 of 23 · ir 4 of 4 · lvs 27 of 27 · rtl 7 of 7
   PASS  mutants 2 of 2 · goals 3 of 3
   PASS  drc          3 of 3 items passed, 4479 s
         note: not counted: 818 markers inside black boxes, where a bond pad meets its I/O cell
   OPEN  parasitics   0 of 3 items passed
         fail (each corner): 8 of 45830 loaded nets have no or partial parasitics:
           mic0_n, mic0_p, mic1_n, mic1_p, mic_bias and 3 more [open: tool: ...]
   N/A   frozen, rebuilt, levels, faults; record (18 figures written to runs/signoff.csv, not compared)
   SIGNOFF OPEN wola_chip (not signed off): 28 passed; open: parasitics;
         not applicable: frozen, rebuilt, levels, faults, record

The only open check is the one on the 'tool:' row of signoff/pending. The
partly annotated pin of each of the eight analog terminal nets is the pin of
the bond pad's cover cell (for example ``IO_BOND_u_pad_mic0_p/pad``), which
joins the pad's own pin by abutment: ``report_parasitic_annotation
-report_unannotated`` on sign-off's own database and slow-corner SPEF lists
that pin alone on each net, while the SPEF holds the port, the pad pin and
the converter pin. Sign-off's check passes nets whose pins are all on pad
and cover cells and that have no wire (the digital pads); an analog net has
a wire to the converter, so its cover-cell pin is counted.

Mutant survivors (sign-off's draw): 21, 25, 93, 94, 99, 107 and 109, the
ones the README lists.

doc/results.rst holds this sign-off's figures by mode and corner.
