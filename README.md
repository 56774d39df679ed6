# Cavaillon-WOLA

Cavaillon-WOLA is a hearing-instrument audio processor in IHP SG13G2 at
115.2 MHz. A weighted overlap-add filterbank coprocessor takes two microphone
channels from an on-die converter at 24 kHz, splits them into 128 bands with a
256-point radix-4 transform in block floating point, applies a per-band gain
from one of two listening programs, and rebuilds the signal by inverse
transform and overlap-add. Processed channel 0 goes back to the converter's
receiver, and both channels go out on a TDM port. A host loads macrocode,
windows, twiddles and gains over SPI. The chip is one flat level, `wola_chip`:
a 56-pad ring, ten SRAMs, the converter black box and about 50,000 placed standard
cells.

![routed chip](runs/layout.png)

The picture is the routed chip of run route-6 after the post-route ECO, as
the flow's final report draws it (base of commit afe9f3a, as route-5's;
ECO, GDS and sign-off of commit a1f0ef4). **The design is not signed off.**
The whole sign-off (`make signoff SIGNOFF_ARGS='-j 8 --record'`, which runs
the ECO, the flow's final report and GDS, the seal and fill, `signoff run
signoff/wola_chip.toml` and then the project's own checks) ran on route-6
at commit a1f0ef4 and ends SIGNOFF FAIL: 23 checks pass; routing and drc fail only because their
pending rows from route-5 were still listed (nothing fails under them, and
the rows were removed after the run; `signoff run --only routing` on the
same database then passed, 6 of 6 items, and drc has not been run again); parasitics (a 'tool:' item, with the
project's stand-in check passing), slack, clocks and electrical are open. Every other check
that fails stands in `signoff/pending` with its figure. runs/signoff.csv
holds that run's figures and runs/signoff-route-6.rst its lines.

A clean clone of commit 9820d0e (with its older ECO) ran `make signoff` in
one piece, from synthesis to the project's checks (runs/signoff-clean.rst);
its base's final netlist equals route-5's byte for byte.

**RTL freeze:** the RTL is frozen at commit d616f86. A later RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 (`bench_hop_cycles`) | whole sign-off, a1f0ef4 |
| bench runs on the RTL | all pass | 9 of 9 (bench passes, 14 of 14 items) | whole sign-off, a1f0ef4 |
| coverage | 90% of lines and branches | 99.2% of lines (965 of 973), 98.4% of branches (423 of 430) | whole sign-off, a1f0ef4 |
| mutants | as the lock's bars | 27 of 30 (1 more proved equivalent) and 16 of 20 (2 more proved equivalent) caught; 7 survivors, listed below | whole sign-off, a1f0ef4 |
| gate simulation, equivalence, RTL match, crossings, structure | pass | pass (gate simulation 18 of 18, RTL match 7 of 7) | route-6 |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | -0.79 ns on 17 of 7,747 endpoints (complex multipliers); outputs meet | route-6 |
| hold, every corner and mode | >= 0 | -0.031 ns on 1 endpoint at the fast corner (func and shift); slow and typical meet | route-6 |
| slew, capacitance, fanout | Liberty's and the SDC's | 21 pins over slew at the slow corner (4.73 ns), 12 over capacitance (385 fF); fanout passes | route-6 |
| clock-pin slew at the typical corner, port skew | 150 ps; 1.5 ns (shift) | 536 ps on 4 of 3,640 pins (pad registers on the free-running branch); port skew passes, three falling-edge registers listed as clocked apart | route-6 |
| port budgets, constraints and exceptions | as the limits | sdc, constrained, exceptions and corners pass | route-6 |
| parasitics of every loaded net | all | the eight analog terminal nets reported partly annotated: sign-off's extraction drops their bond pad pins ('tool:' item); `make analog-spef` passes the rest of each | route-6 |
| utilization | 53% | 53.9% at placement | route-6 (`make check-floorplan`) |
| die | square, about 2,500 um | 2,496 um, core 1,770 um | route-6 |
| global-route overflow, router markers, antennas | 0 | overflow 0 in the base's global route (the ECO's global route runs without a report); 0 router markers after the ECO; 0 by check_antennas, and antenna passes | route-6 |
| routing (opens, shorts), LVS | clean | routing passes (6 of 6 items, `--only routing` after the old row's removal); LVS passes (27 of 27 items) | route-6 |
| DRC (KLayout, main and density rules) | clean | clean (nothing under its old pending row); 818 markers inside black boxes where a bond pad meets its I/O cell, not counted by sign-off | route-6 |
| static IR drop per rail | 3% | ir passes; `make ir-limits`: VDD 0.54% (6.44 mV), VSS 0.45% (5.39 mV) | route-6 |
| full-load power (sign-off workload, typical) | recorded | 145.4 mW (power passes) | route-6 |
| idle power | at most 15% of full load | 12.6% (4.939 of 39.179 mW of standard-cell power) | `make idle-power` on route-6 |
| scan shift, four chains | pass | pass (4 chains of 910 registers) | `make scan-shift` on route-6 |
| four-state reset check | no unknown control output | passes on the RTL and the routed netlist | `make xcheck` on route-6 |
| capture-mode timing | >= 0 | setup +5.3 ns; hold +0.144 ns at the slow corner, -0.052 ns at the fast corner (u_bfly.order_q[4][1] to order_q[5][1], as in func); paths between clock domains meet | `make capture-timing` on route-6 |
| current per grid segment | technology LEF's DC limits | pass (worst Metal1 rail at 34% of its limit) | `make ir-limits` on route-6 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | 25,189 / 34,063 / 43,090 core cells (Yosys, typical library, no buffers); 2 kept; size check passes (at most 62,000 core cells) | engine synthesis, 13456d2; route-6 |

Figures rest on the SRAMs' and the converter's abstract views; the
converter's supply current (1 mA) is an estimate of its views. The flow's
own figures use its nominal extraction, so they are estimates; sign-off
extracts its own.

## What is closed and what is open

Closed: the specification, the interface specification and the review table
(doc/); the bit-exact reference model and its cases; the full RTL at
`NUM_CMUL` = 2, frozen; the self-checking bench; coverage and mutants in CI;
the converter's LEF and Liberty with its supply pins as power pins; the
constraints of the func, shift and capture modes; the flow from synthesis to
a routed, sealed and filled GDS (pad ring, macro placement, power grid, pad
registers, clock tree with a buffer per SRAM clock pin, four stitched scan
chains, the analog terminals and converter supplies on their own Metal3
routes, the post-route ECO stage and the project's metal fill); the
floorplan check, the four-state reset check, the scan shift simulation,
idle power, the current-limit, capture-timing and analog-parasitics
scripts; routing and DRC (clean on route-6); the hand-off views (`make
handoff`, built from route-6); the whole sign-off in both
modes at every corner, recorded in runs/signoff.csv; `make signoff` in one
piece from a clean clone (at commit 9820d0e).

Open (each in `signoff/pending` with its figure and cause):

- Setup misses by 0.79 ns on 17 endpoints of the complex multipliers'
  partial products at the slow corner (route-5: 0.48 ns on 13). The ECO's
  resizer reached -0.024 ns in its own view, but it judges the nets that it
  changes by wire load models (EST-0027) and routing gave the rest back; a
  second ECO round on the routed result, or a shorter path in the
  multipliers, is the next step.
- Hold misses by 0.031 ns on one register pair at the fast corner
  (u_bfly.order_q[4][1] to order_q[5][1]), and capture-mode hold by 0.052 ns
  on the same pair and 0.019 ns on u_agu.slot_rot[1] to u_mac.rot_q[0][1];
  the paths between clock domains now meet.
- Slew over the limit on 21 pins and capacitance on 12 at the slow corner:
  xor2 and xnor2 drivers in the complex multipliers, about 240 um from their
  loads, with no larger size in the library, and the twiddle SRAM's A_DIN[28].
- Clock-pin slew 536 ps against 150 ps on 4 pad registers on trunks of the
  free-running branch, which the ECO leaves alone because that branch's
  latency sets the port budgets.
- Sign-off reports the eight analog terminal nets partly annotated: its
  extraction drops each net's bond pad pin, whichever point of the wire names
  it. The pending row starts with 'tool:'; `make analog-spef` stands in and
  passes the port, pad and converter pins of all eight at every corner.
- The whole sign-off of route-6 ended FAIL on routing and drc only because
  their route-5 pending rows were still listed; the rows were removed after
  it, and no whole run has been made since.
- route-6's figures come from `make signoff` at commit a1f0ef4 on the base
  database that the clean clone of commit 9820d0e reproduced; the clean clone
  itself ran the older ECO.
- The fill covers the converter's outline (outside a 6 um band that holds its
  pins); the converter's layout must replace that fill when it is merged.
- Surviving mutants: the gain memory's read enable during writes, lost resets
  of two butterfly valid bits and of bank port 0's write enable, the
  multipliers' load enable and bank 2's read hit; each changes nothing at the
  ports (reasons in the commit that added their tests). A survivor new in
  route-5's whole run, bit 7 of the butterfly's y_im_q stuck at 1 in its
  saturation test (survivor 25), is equivalent by this reasoning, which no
  tool has checked: the test `value > 32767` on an 18-bit signed value is
  true exactly when bit 17 is 0 and bit 16 or bit 15 is 1, so forcing bit 7
  changes no result, and no test can catch it; sign-off counted it as a
  survivor, not as proved equivalent.
- Known weakness: setting `CTRL.run` again while an overlap-add step is still
  running lets that step add into the freshly cleared ring.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off, version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | model self-test and the analog-parasitics check's self-test, then `signoff run --only lock,design,bench,coverage,mutants` (the test command) |
| `make cases` | rewrites tests/cases from the reference model |
| `make place`, `make route`, `make finish` | the flow with OpenROAD-flow-scripts, into build/flow (variant `base`) |
| `make eco`, `make sealed-gds` | the post-route ECO (variant `eco`), then seal ring and fill |
| `make signoff` | the sealed GDS, then `signoff run signoff/wola_chip.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff |
| `make ci-place check-floorplan early` | the flow's constraint and supply checks, the floorplan and scan check, and `signoff --early` |
| `make xcheck scan-shift idle-power ir-limits capture-timing analog-spef` | the project's own checks on the final netlist and sign-off's extraction |

| folder | contents |
|---|---|
| doc/ | specification, interface specification, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench and the converter's behavioural model |
| model/ | reference model and the generator of tests/cases |
| constraints/ | SDC of each mode |
| views/afe/ | the converter's LEF and Liberty with their generators |
| flow/ | ORFS configuration and the project's Tcl hooks |
| scripts/, tests/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and records |
