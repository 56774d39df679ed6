route-8: the new RTL freeze from a clean clone, with the ECO in rounds
=====================================================================

``make signoff SIGNOFF_ARGS='-j 8 --record'`` in a clean clone of commit
4eb5413 (RTL frozen at fbc029a: the Booth multiplier and the ring-clear fix;
multiplier regions; the pad branch of the clock tree; the ECO in rounds;
the converter's fill cell), 8 threads. The base (synthesis to the routed
database) ran once. The ECO stage stopped three times on faults of its
scripts, each fixed by a commit that the clone then pulled, and the same
``make`` was started again from the base it had built:

.. list-table::
   :header-rows: 1

   * - stop
     - cause
     - fix
   * - first round's extraction
     - ``invoked "return" outside of a proc``: the flow runs the script, it does not source it
     - e3f77b3
   * - first round's global route
     - GRT-0116, congestion, without the flow's global-route arguments
     - fbf660e
   * - first round's antenna repair
     - DRT-0352, guides marked congested by the antenna repair's incremental route (6 overflows left)
     - ce6e03f (Metal2 reserve 0.4 for the ECO's global route; a failing antenna round ends the loop)

The check's electrical counts were also changed before the first round's
check ran (04f39c9, the output pads' board-side pins left out).

Base
----

::

   cmul 0: 7363 cells, 83439 um2, region 1690.9 to 2133.1 um by 1641.4 to 1984.5 um
   cmul 1: 7280 cells, 82802 um2, region 362.9 to 801.7 um by 1641.4 to 1984.5 um
   [INFO RSZ-0098] No setup violations found          (placement repair)
   Total   2966152   377585   12.73%   0 / 0 / 0      (global route overflow)
   final |  0 | 7 | ... |  0.049 | ... u_core.u_afe_if.mic...   (setup repair at global route)
   finish report_worst_slack: worst slack max -0.26   (flow's nominal extraction;
     u_bfly.valid_q[1] to u_seq.drained_q)

ECO rounds
----------

Each round's own lines; the check is the extraction and timing of the
round's routed result in a session of its own::

   round 1  before repair: setup -0.728, hold -0.384, TNS -4.017
            repair: 26 setup endpoints, 250 + 2 hold buffers; after repair (own view) -0.067 / +0.035
            2,804 nets touched, 2,374 wires removed; global route overflow 0; antennas 18, 5, 2, 0 nets
            check: setup -0.319 ns (TNS -1.854), hold +0.037 (func) / +0.078 (shift, capture),
                   13 slew and 2 capacitance violations
   round 2  before repair: setup -0.319, hold +0.037, TNS -1.854
            repair: 16 setup endpoints, 5 hold buffers; after repair (own view) +0.099 / +0.037
            461 nets touched, 407 wires removed; global route overflow 0; antennas 6, 0 nets
            check: setup +0.051 ns (TNS 0), hold +0.040 (func) / +0.097 (shift, capture),
                   18 slew and 2 capacitance violations

The rule of the time kept a round only if it did not add electrical
violations, so ``make`` kept round 1 and went on to the seal and fill. That
was stopped, the rule was corrected (3d6821f: a round that lowers the summed
negative slack is kept), and round 2's database was copied to the ``eco``
variant by hand, as the corrected rule decides; the flow's final report and
GDS steps and ``make signoff`` then ran from there.

The slew misses that stay in the ECO's view are bank 3's address and bit
mask pins (B_ADDR[5] 2.06 ns against 0.60 ns, A_BM[19] 0.83 ns), which face
the channel right under unit 0's region, the test_mode pad's core-side pin
(2.11 ns against 1.2 ns), and a few loads of one long net at 2.53 to
2.65 ns against 2.51 ns.

Sign-off
--------

runs/signoff-route-8.rst holds sign-off's lines and the project's checks.
Setup met at every corner (+0.016 ns at the slow corner), the clock checks
passed, and hold missed by 0.060 ns at the fast corner on 10 endpoints that
the ECO had repaired to +0.040 ns in its own view. Sign-off's drc had not
finished its extra0 deck when this record was written.
