# Cavaillon-WOLA

Cavaillon-WOLA is a hearing-instrument audio processor in IHP SG13G2 at
115.2 MHz. A weighted overlap-add filterbank coprocessor takes two microphone
channels from an on-die converter at 24 kHz, splits them into 128 bands with a
256-point radix-4 transform in block floating point, applies a per-band gain
from one of two listening programs, and rebuilds the signal by inverse
transform and overlap-add. Processed channel 0 goes back to the converter's
receiver, and both channels go out on a TDM port. A host loads macrocode,
windows, twiddles and gains over SPI. The chip is one flat level, `wola_chip`:
a 56-pad ring, ten SRAMs, the converter black box and about 49,000 placed standard
cells.

![routed chip](runs/layout.png)

The picture is the routed chip of run route-8 after the post-route ECO, as
the flow's final report draws it. Route-8 is `make signoff
SIGNOFF_ARGS='-j 8 --record'` in a clean clone, started at commit 4eb5413.
Its ECO stage stopped three times on faults of its own scripts (fixed by
commits e3f77b3, fbf660e and ce6e03f; 04f39c9 changed the round check's
counts), and each time the same `make` was started again from the base it
had built. The round rule of the time then kept the first ECO round, whose
setup was worse, so the run was stopped, the rule corrected (3d6821f), the
second round's database taken by hand as the corrected rule decides, and the
final report, GDS and `make signoff` run on from there (runs/route-8.rst).
No clean checkout of the final commit has run `make signoff` in one piece.
**The design is not signed off.** The whole sign-off of route-8 (`signoff run
signoff/wola_chip.toml`, then the project's own checks) had not ended when this was written: every check but drc had reported when this was written, and drc had finished its density, front, wells, back and four extra decks (all clean but for the 818 bond-pad markers inside black boxes, which sign-off does not count) with one deck, extra0, still running. Setup now
meets at every corner (+0.016 ns at the slow corner, on a sequencer-to-bank-port
path; the complex multipliers' own paths have +0.84 ns), the clock checks
pass, and three checks stay open in `signoff/pending`: hold at the fast
corner (-0.060 ns on 10 endpoints of the butterfly's saturation stage),
electrical (bank 3's address and bit-mask pins, the test_mode pad's
core-side pin, two capacitance pins) and the tool row for the analog nets'
parasitics; two of the project's checks fail, capture-mode hold at the fast
corner (-0.102 ns) and the analog-parasitics stand-in. runs/route-8.rst and
runs/signoff-route-8.rst hold the run's lines; runs/signoff.csv and
doc/results.rst still hold route-6's figures, since route-8's report was not
written by this commit.

**RTL freeze:** the RTL is frozen at commit fbc029a, after one batch of
changes to the RTL frozen at d616f86, each with its reason: the complex
multiplier restructured as radix-4 Booth digits and a carry-save tree
(commit 3eef151; route-6's setup misses, all in its partial products), and
a hop caught by a ring clear abandoned (commit 1a84778; the bench's
`+test=rerun`, which failed on the old RTL). A later RTL change needs a
reason from a report, a review finding or a failing test.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 (`bench_hop_cycles`) | route-8 sign-off |
| bench runs on the RTL | all pass | 10 of 10 runs (bench passes, 15 of 15 items), `+test=rerun` among them | route-8 sign-off |
| coverage | 90% of lines and branches | 99.2% of lines (981 of 989), 98.4% of branches (432 of 439) | route-8 sign-off |
| mutants | as the lock's bars | 28 of 30 (2 more proved equivalent) and 15 of 20 caught; survivors listed below | route-8 sign-off |
| gate simulation, equivalence, RTL match, crossings, structure | pass | pass (gate simulation 20 of 20, equivalence 6 of 6, RTL match 7 of 7, crossings 16 of 16) | route-8 sign-off |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | +0.016 ns (func; `u_seq.pass[1]` to `u_bank_port2.b_addr[2]`); the complex multipliers' own paths +0.84 ns; shift +4.67 ns | route-8 sign-off |
| hold, every corner and mode | >= 0 | -0.060 ns at the fast corner on 10 endpoints (func and shift, the butterfly's saturation stage); +0.290 ns slow, +0.134 ns typical | route-8 sign-off |
| slew, capacitance, fanout | Liberty's and the SDC's | 18 pins over slew at the slow corner (bank 3's B_ADDR[5] 1.93 ns against 0.60 ns; the test_mode pad's core-side pin 2.14 ns against 1.2 ns), 2 over capacitance (408 fF against 300 fF); fanout passes | route-8 sign-off |
| clock-pin slew at the typical corner, port skew | 150 ps; 300 ps of the mean | clocks pass (19 of 19 items); eight registers listed as clocked apart (three falling-edge, five on the pad branch) | route-8 sign-off |
| port budgets, constraints and exceptions | as the limits | sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3, corners 12 of 12 | route-8 sign-off |
| parasitics of every loaded net | all | the eight analog terminal nets reported partly annotated ('tool:' item); `make analog-spef`, which stood in on route-6, now fails on five of them (mic0_p, mic0_n, mic1_p, mic1_n and vref have no port in sign-off's SPEF), not yet diagnosed | route-8 |
| utilization | 53% | 51.7% at placement (the Booth multipliers are smaller than the ones the core was sized for) | route-8 (`make check-floorplan`) |
| die | square, 6,220,000 to 6,390,000 um2 | 2,496 um square, 6,230,016 um2, core 1,770 um | route-8 (`make check-floorplan`) |
| global-route overflow, router markers, antennas | 0 | overflow 0 in the base's and both ECO rounds' global routes; 0 router markers; antenna passes | route-8 |
| routing (opens, shorts), LVS | clean | routing 6 of 6, LVS 27 of 27 (with the `afe_fill` cell) | route-8 sign-off |
| DRC (KLayout, main and density rules) | clean | density, front, wells, back and four extra decks clean (818 bond-pad markers inside black boxes, not counted by sign-off); deck extra0 still running at this commit | route-8 sign-off |
| static IR drop per rail | 3% | ir passes; `make ir-limits`: VDD 0.64% (7.73 mV), VSS 0.52% (6.18 mV) | route-8 |
| current per grid segment | technology LEF's DC limits | pass (worst: a Metal1 VSS rail at 46% of its limit) | `make ir-limits` on route-8 |
| full-load power (sign-off workload, typical) | recorded | power passes (5 of 5); its figure is in sign-off's report, which was not written by this commit | route-8 sign-off |
| idle power | at most 15% of full load | 14.9% (5.590 of 37.421 mW of standard-cell power) | `make idle-power` on route-8 |
| scan shift, four chains | pass | pass (chains of 880, 880, 881 and 880 registers) | `make scan-shift` on route-8 |
| four-state reset check | no unknown control output | passes on the RTL and the routed netlist | `make xcheck` on route-8 |
| capture-mode timing | >= 0 | setup +4.65 ns and hold +0.257 ns at the slow corner; hold -0.102 ns at the fast corner | `make capture-timing` on route-8 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | size check passes (2 of 2, at most 62,000 core cells); one multiplier 8,608 cells and `wola_core` 38,677 in Yosys at the typical corner without buffers, against 9,850 and 41,088 before the new freeze | route-8 sign-off |

Figures rest on the SRAMs' and the converter's abstract views; the
converter's supply current (1 mA) is an estimate of its views. The flow's
own figures use its nominal extraction, so they are estimates; sign-off
extracts its own.

## What is closed and what is open

Closed: the specification, the interface specification, the pad order, the
integration notes, the results and the review table (doc/); the bit-exact
reference model and its cases; the full RTL at `NUM_CMUL` = 2, frozen at
fbc029a; the self-checking bench, with a run for `CTRL.run` set again while a
hop runs; coverage and mutants in CI; the converter's LEF and Liberty; the
constraints of the func, shift and capture modes; the flow from synthesis to
a routed, sealed and filled GDS (pad ring placed from one pad table, macro
placement, power grid, pad registers, each complex multiplier placed in a
region of its own, clock tree with a buffer per SRAM clock pin and a branch
of its own for the ungated branch's pad registers, four stitched scan
chains, the analog terminals and converter supplies on their own Metal3
routes, the post-route ECO in rounds, the project's metal fill with the fill
over the converter's outline in a cell of its own, `afe_fill`); the
floorplan and pad-order check, the four-state reset check, the scan shift
simulation, idle power, the current-limit, capture-timing and
analog-parasitics scripts; the hand-off views and their read-back check;
setup at every corner and the clock checks (route-8); CI green on a clean
clone with an empty HOME at commit 3d6821f.

Open (each in `signoff/pending` with its figure and cause):

- Hold misses by 0.060 ns at the fast corner in func and shift on 10
  endpoints, all in the butterfly's saturation stage (for example
  `u_bfly.y_im_q[0][15]` to `u_bfly.g_two.y0_im_q[0][10]`). The ECO repaired
  hold to +0.040 ns in its own extraction, and sign-off reads the fast corner
  0.1 ns worse (route-6: 0.07 ns), so the ECO's hold margin of 0.1 ns is too
  small; a larger margin in a third round is the next step.
- Slew over the limit on 18 pins at the slow corner: bank 3's address and
  bit-mask pins (B_ADDR[5] 1.93 ns against 0.60 ns), which face the channel
  right under complex multiplier 0's region, so their nets detour round it,
  and the test_mode pad's core-side pin (2.14 ns against 1.2 ns), which
  drives its whole fanout; capacitance over on 2 pins (408 fF against 300 fF
  on one fanout buffer, 650 fF against 600 fF on `u_bfly.op_w_q[0][11]`). A
  channel kept free of the region in front of bank 3's pins, and a buffer
  tree behind the test_mode pad, are the next steps.
- Capture-mode hold misses by 0.102 ns at the fast corner (`make
  capture-timing` on sign-off's extraction); setup and the slow corner meet.
  The ECO's own check read +0.097 ns there, so the same extraction gap as in
  func applies.
- `make analog-spef`, the stand-in for the tool row below, fails on route-8:
  sign-off's SPEF gives mic0_p, mic0_n, mic1_p, mic1_n and vref no port
  (mic_bias, rcv_p and rcv_n pass). Not yet diagnosed; the second ECO round,
  the first to route a database whose analog wires are already ordinary
  wires, is the change since route-6 that touches them.
- Sign-off reports the eight analog terminal nets partly annotated: its
  extraction drops each net's bond pad pin, whichever point of the wire names
  it. The pending row starts with 'tool:'; `make analog-spef` stood in and
  passed the port, pad and converter pins of all eight on route-6.
- Sign-off's drc on route-8 had one deck (extra0) still running when this was
  written, so route-8 has no verdict line and no record in runs/signoff.csv.
- No clean checkout of the final commit has run `make signoff` in one piece:
  route-8's ECO stage was started again after each of its script fixes, and
  its kept round was taken by hand once (runs/route-8.rst).
- `signoff run --release` has not been run, and release 1.0 is not made.
- Surviving mutants of the last mutants run (sign-off's draw): the gain
  memory's read enable during writes (21), the butterfly's `valid_q` never
  reset (25, 94), `op_valid_q[0]` stuck at 1 (93), bank port 0's `wr_men_q`
  never reset (99) and bank 2's read hit forced (107) stay survivors, with
  reasons from reading the RTL that no tool has checked and no test that
  catches them. The sequencer's Drain case match stuck at 1 for the block
  exponent (109) is proved to change no output (`make mutant-proof-drain`,
  SymbiYosys, abc pdr, about ten minutes). Bit 7 of the saturation test's
  operand (route-6's survivor 25, not drawn in the last run) is proved
  equivalent by `make mutant-proofs`.
- The bench's runs take 45 s together, over the 40 s that sign-off advises
  for gate simulation and mutants.
- Weaknesses found on the way: the ECO's resizer still judges the nets that
  it changes by wire load models, so each round reads better than its routed
  result (round 1: -0.067 ns in its view, -0.319 ns routed), and the second
  round is what closed setup; the fill outside the converter's outline keeps
  no distance from it, so the converter's own metal near its edge must be
  checked against the fill at the merge. The `duplicates` tool lists two
  small repeated blocks that are left as they are: the reading of
  flow/pads.tsv in pad_ring.tcl and check_floorplan.tcl, and the constraint
  and parasitics set-up shared by handoff_timing.tcl and capture_timing.tcl.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off, version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | model self-test, the multiplier's unit test, the saturation-bit proof, the analog-parasitics check's self-test, then `signoff run --only lock,design,bench,coverage,mutants` (the test command) |
| `make mutant-proof-drain` | the proof that the sequencer's drain-exponent mutant changes no output (SymbiYosys, about ten minutes; outside `make test`) |
| `make cases` | rewrites tests/cases from the reference model |
| `make place`, `make route`, `make finish` | the flow with OpenROAD-flow-scripts, into build/flow (variant `base`) |
| `make datapath-image` | the placed datapath, each complex multiplier in its own colour |
| `make eco`, `make sealed-gds` | the post-route ECO in rounds (variants `eco_round_1`, `eco_round_2`, the kept one copied to `eco`), then seal ring and fill |
| `make signoff` | the sealed GDS, then `signoff run signoff/wola_chip.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff`, `make handoff-check HANDOFF_DIR=build/handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each mode into build/handoff, then each read back once |
| `make results RUN=... COMMIT=...` | doc/results.rst from a whole sign-off's output |
| `make pad-table` | doc/pads.rst from flow/pads.tsv, the one pad list that the ring and the floorplan check read |
| `make ci-place check-floorplan early` | the flow's constraint and supply checks, the floorplan, pad-order and scan check, and `signoff --early` |
| `make xcheck scan-shift idle-power ir-limits capture-timing analog-spef` | the project's own checks on the final netlist and sign-off's extraction |

| folder | contents |
|---|---|
| doc/ | specification, interface specification, pad order, integration notes, results, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench and the converter's behavioural model |
| model/ | reference model and the generator of tests/cases |
| constraints/ | SDC of each mode |
| views/afe/ | the converter's LEF and Liberty with their generators |
| flow/ | ORFS configuration and the project's Tcl hooks |
| scripts/, tests/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and records |
