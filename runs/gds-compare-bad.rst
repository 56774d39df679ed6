gds-compare-bad: the GDS compare on a bad input
===============================================

``make gds-compare`` compares release 1.3's sealed and filled GDS with
release 1.2's, flat from the top cell and one GDS layer at a time, with the
layer names and classes read from the kit's KLayout layer table when it runs.
Every layer below Metal1 (Activ, GatPoly, Cont, implants, wells and markers,
fill datatypes included) and the passivation, pad opening and MIM layers must
not differ. Metal and via layers may differ only inside a window beside the
four microphone pads (346, 300 to 824, 363 um), and each gives its area of
difference and one box that holds it, per datatype and per mask.

``make gds-compare-bad`` shows that the compare can fail. It writes a copy of
release 1.3's GDS with one Activ fill square (a plain top-cell instance of
``Act_FILL_CELL``) moved by 0.1 um in x and a 1 um Metal3 square added east
of the window, where no shape of that layer lies, then runs the compare of
release 1.2's GDS against the copy. It passes only if the compare ends with a
non-zero status and ``GDS COMPARE FAILED``, with exactly two FAIL lines that
give the moved square's area and box and the added square.

It ran in route-16's clone (runs/route-16.rst, commit 6bc9064) on that run's
GDS, from 23:14 to 23:20, beside the release bars and the hand-off::

   added a 1.0 um Metal3 square at (2354,300;2355,301), outside the window 346,300,824,363
   moved Act_FILL_CELL on Activ.filler (1/22) by 0.1 um in x, from (2440.8,45;2444.2,48.4) to (2440.9,45;2444.3,48.4)
   compare: FAIL base layer Activ.filler 1/22 differs: 0.6800 um2 in (2440.800,45.000;2444.300,48.400)
   compare: FAIL metal layer Metal3.drawing 30/0 differs outside the window: 1.0000 um2 in (2354.000,300.000;2355.000,301.000)
   expected 0.6800 um2 in (2440.8,45;2444.3,48.4), reported 0.6800 um2 in (2440.8,45.0;2444.3,48.4)
   GDS COMPARE BAD INPUT PASSED

.. list-table::
   :header-rows: 1

   * - input against release 1.2's GDS
     - status
     - FAIL lines
     - Metal3 mask
     - last line
   * - release 1.3's GDS (route-16, ``make gds-compare``)
     - 0
     - none
     - 187.38 um2 in (383.490,320.000;804.200,329.000), inside the window
     - GDS COMPARE PASSED
   * - the bad copy
     - 1
     - Activ.filler 0.68 um2, Metal3.drawing 1.00 um2 outside the window
     - 188.38 um2
     - GDS COMPARE FAILED
   * - route-15's own GDS against route-16's rebuild of release 1.2
     - 0
     - none
     - unchanged, as is every mask and layer
     - GDS COMPARE PASSED

Each compare took 357 to 380 s on 4 threads in route-16's clone (253 to 279 s on
the development build with less beside it). The last row was run by hand on
the two files, to show that route-16's rebuilt release 1.2 is route-15's
layer for layer, although the files differ in bytes (each GDS carries the
time it was written).

The first version of the test, without the window, was run on the
development build's ECO (commit f0d5e1f's scripts on a copy of route-15's
database) and failed the compare on the moved Activ square alone, as it
should. The compare's own failure paths (missing GDS, no report argument, an
unreadable file, two top cells, no ``PDK_ROOT``, an empty or conflicting
layer table, an unwritable report) were tried on small hand-made layouts
only. Text labels are not compared on any layer, and the moved shape is a
fill square, not a device shape inside a standard cell.
