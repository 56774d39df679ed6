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

The picture is the routed chip of run route-10 after the post-route ECO, as
the flow's final report draws it.

**The design is not signed off.** Two runs give this commit's figures:

- **route-9** is `make signoff SIGNOFF_ARGS='-j 8 --record'` in a clean
  clone: the clone built the base (synthesis to the routed database) at
  commit 4385e02, then pulled commit 003ea38, which changes only the ECO's
  scripts, the hand-off views' extraction and one line of the integration
  notes, and ran the ECO, the seal and fill, the whole sign-off and the
  project's checks (runs/route-9.rst, runs/signoff-route-9.rst). Its base
  netlist is byte for byte route-8's. Sign-off: SIGNOFF FAIL, with 26 checks passing (drc and LVS among them); slack failed only because its pending row was stale (setup +0.031 ns, hold +0.063 ns), electrical stayed open on one pin (bank 3's A_BIST_BM[20], 0.615 ns against 0.595 ns at the slow corner), and the analog nets' parasitics on the 'tool:' row.
- **route-10** is the ECO of the current commit (5de0b1f and later, which
  route again only the nets whose wires the repair made stale) on route-9's
  base, copied into a build folder of its own, then the seal and fill,
  `signoff run` of every layout, netlist and timing check with drc run on
  its own, and the project's checks (runs/route-10.rst). It is not a clean
  checkout in one piece. Setup, hold and the electrical limits meet at every
  corner and mode; of the checks it ran, only the 'tool:' row for the analog
  nets' parasitics stays open (the RTL's own checks, bench, coverage and
  mutants, ran in route-9 on the same RTL). Its drc, run on its own
  afterwards, passes.

No clean checkout of the current commit has run `make signoff` in one
piece, and `signoff run --release` has not been run, so release 1.0 is not
made.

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
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 (`bench_hop_cycles`) | route-9 sign-off, 003ea38 |
| bench runs on the RTL | all pass | bench passes, 15 of 15 items, `+test=rerun` among them | route-9 sign-off, 003ea38 |
| coverage | 90% of lines and branches | coverage passes, 3 of 3 items | route-9 sign-off, 003ea38 |
| mutants | as the lock's bars | mutants pass, 2 of 2 items; survivors listed below | route-9 sign-off, 003ea38 |
| gate simulation, equivalence, RTL match, crossings, structure | pass | gate simulation 20 of 20, equivalence 6 of 6, RTL match 7 of 7, crossings 16 of 16, structure 6 of 6 | route-10 sign-off, 5de0b1f |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | +0.089 ns (func; `u_bfly.a_im_q[1][1]` to `u_bfly.b_im_q[3][15]`); shift +4.68 ns. Route-9: +0.031 ns on the same pair | route-10 sign-off, 5de0b1f |
| hold, every corner and mode | >= 0 | +0.062 ns at the fast corner (func and shift; `u_cmul.p_im[30]` of unit 1 to `u_bfly.wr_data[85]`); +0.275 ns slow, +0.183 ns typical. Route-9: +0.063 ns | route-10 sign-off, 5de0b1f |
| slew, capacitance, fanout | Liberty's and the SDC's | electrical passes at every corner and mode. Route-9: one pin over, bank 3's A_BIST_BM[20] (0.615 ns against 0.595 ns at the slow corner) | route-10 sign-off, 5de0b1f |
| clock-pin slew at the typical corner, port skew | 150 ps; 300 ps of the mean | clocks pass (19 of 19 items); eight registers listed as clocked apart (three falling-edge, five on the pad branch) | route-10 sign-off, 5de0b1f |
| port budgets, constraints and exceptions | as the limits | sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3, corners 12 of 12 | route-10 sign-off, 5de0b1f |
| parasitics of every loaded net | all | the eight analog terminal nets reported partly annotated (the 'tool:' item, tried again with sign-off 1.6d on route-9 and route-10); `make analog-spef` stands in and passes: the port, pad and converter pins of all eight at every corner, the bond pad pin left out | route-10 |
| utilization | 53% | 51.7% at placement (the Booth multipliers are smaller than the ones the core was sized for); 54.3% of the core with macros at the end (sign-off's figure) | route-9 (`make check-floorplan`); route-10 sign-off |
| die | square, 6,220,000 to 6,390,000 um2 | 2,496 um square, 6,230,016 um2, core 1,770 um | route-9 (`make check-floorplan`) |
| global-route overflow, router markers, antennas | 0 | overflow 0 in the base's and both ECO rounds' global routes; 0 router markers; antenna passes | route-10 |
| routing (opens, shorts), LVS | clean | routing 6 of 6, LVS 27 of 27 (with the `afe_fill` cell) | route-10 sign-off, 5de0b1f |
| DRC (KLayout, main and density rules) | clean | drc passes (3 of 3 items: main, density and extra decks; 818 bond-pad markers inside black boxes, which sign-off does not count). Route-10: drc passes, 3 of 3 items, the same 818 markers not counted | route-9 sign-off, 003ea38; route-10 |
| static IR drop per rail | 3% | ir passes; `make ir-limits`: VDD 0.64% (7.73 mV), VSS 0.51% (6.17 mV) | route-10 |
| current per grid segment | technology LEF's DC limits | pass (worst: a Metal1 VSS rail at 45.8% of its limit) | `make ir-limits` on route-10 |
| full-load power (sign-off workload, typical) | recorded | 143.7 mW in all, of which 98.1 mW in the pads, 18.0 mW clock, 8.8 mW in the SRAMs and 1.2 mW leakage (sign-off's figures) | route-10 sign-off, 5de0b1f |
| idle power | at most 15% of full load | 14.9% (5.586 of 37.383 mW of standard-cell power) | `make idle-power` on route-10 |
| scan shift, four chains | pass | pass | `make scan-shift` on route-10 |
| four-state reset check | no unknown control output | passes on the RTL and the routed netlist | `make xcheck` on route-10 |
| capture-mode timing | >= 0 | setup +4.65 ns and hold +0.260 ns at the slow corner; setup +9.99 ns and hold +0.015 ns at the fast corner | `make capture-timing` on route-10 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | size check passes (2 of 2, at most 62,000 core cells); 45,911 placed cells at the end; one multiplier 8,608 cells and `wola_core` 38,677 in Yosys at the typical corner without buffers | route-9 sign-off; route-10 sign-off |

Figures rest on the SRAMs' and the converter's abstract views; the
converter's supply current (1 mA) is an estimate of its views. The flow's
own figures use its nominal extraction, so they are estimates; sign-off
extracts its own. doc/results.rst holds route-9's whole sign-off, by mode and
corner.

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
routes, the post-route ECO in rounds with sign-off's extraction, the
project's metal fill with the fill over the converter's outline in a cell
of its own, `afe_fill`); the floorplan and pad-order check, the four-state
reset check, the scan shift simulation, idle power, the current-limit,
capture-timing and analog-parasitics scripts; the hand-off views and their
read-back check (passed on route-9's views); setup, hold, the electrical
limits and the clock checks at every corner and mode (route-10); CI green
on a clean clone with an empty HOME at commit 3d6821f.

Open:

- Sign-off reports the eight analog terminal nets partly annotated: its
  extraction drops each net's bond pad pin, whichever point of the wire names
  it. The pending row starts with 'tool:' and was tried again with sign-off
  1.6d on route-9 and route-10, with the same result. `make analog-spef`
  stands in.
- No clean checkout of the current commit has run `make signoff` in one
  piece: route-9's clone pulled the ECO's scripts after building its base,
  and route-10's ECO (the current one) ran on route-9's base in a build
  folder of its own. A clean checkout of this commit should give route-10's
  figures, since the base scripts have not changed since route-8 and each
  stage repeats exactly at 8 threads (route-9's base and ECO rounds repeated
  route-8's base and the ECO test's rounds byte for byte); that is a
  reasoned expectation, not a run.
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
- Weaknesses found on the way:
  - The clock tree runs round the bank rows. In the base of route-8 to
    route-10, 52 mm of the 160 mm of clock-net wire is length beyond each
    net's bounding box: `clknet_3_4_0_clock_dp` joins two buffers 200 um
    apart with 2,291 um of wire that goes round bank 2, since the 80 um gap
    between banks 2 and 3 is full. The capture clock of the datapath's hold
    paths arrives up to 1.3 ns after the launch clock there, which the hold
    repair pays for in delay cells. Signal nets from below the bank row to
    the pins on its top edge detour the same way when they are routed again.
    A wider gap between banks 2 and 3, or the bank row's logic on the
    channel's side, are the next steps; neither has been tried.
  - With both corners in one session, as in the ECO's own check, the timer
    gives the divided converter clock the slow corner's latency up to its
    divider at the fast corner too, so the check reads a few hold misses on
    `u_afe_if` registers (-0.020 ns in route-9's first round) that sign-off,
    one corner at a time, does not see. The ECO repairs them anyway.
  - The fill outside the converter's outline keeps no distance from it, so
    the converter's own metal near its edge must be checked against the fill
    at the merge.
  - The `duplicates` tool lists three small repeated blocks that are left as
    they are: the reading of flow/pads.tsv in pad_ring.tcl and
    check_floorplan.tcl, the constraint and parasitics set-up shared by
    handoff_timing.tcl and capture_timing.tcl, and the grouping of loads by
    position in the ECO's clock split and its pad-input split (the clock
    split keeps the column grouping that its trees were built with).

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
