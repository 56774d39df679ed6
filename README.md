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

The picture is the routed chip of run route-11 after the post-route ECO, as
the flow's final report draws it (byte for byte route-10's picture).

**The design is not signed off.** The figures of this README come from run
**route-11**: `make signoff SIGNOFF_ARGS='-j 8 --record'` in one piece, in a
clean clone of commit ee451b1 with an empty build folder and a HOME of its
own: synthesis to the routed database, the ECO's two rounds, the seal and
fill, the whole sign-off and every project check (runs/route-11.rst,
runs/signoff-route-11.rst). Sign-off ended **SIGNOFF OPEN**: 28 checks pass
and the only open check is parasitics, on its 'tool:' row (the bond pad
pin of the eight analog terminal nets, below). Every project check passes.
Commits after ee451b1 change only the hand-off timing models' constraints
(flow/write_views.tcl), documents and records, none of them an input of
`make signoff`.

`signoff run signoff/wola_chip.toml --release` on route-11's database ends
**SIGNOFF FAIL**, on the same parasitics row alone, since the release bars
admit no open row (runs/release-1.0.rst; see Release 1.0 below).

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
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 (`bench_hop_cycles`) | route-11 sign-off, ee451b1 |
| bench runs on the RTL | all pass | bench passes, 15 of 15 items, `+test=rerun` among them | route-11 sign-off, ee451b1 |
| coverage | 90% of lines and branches | coverage passes, 3 of 3 items (99.2% of lines, 98.4% of branches) | route-11 sign-off, ee451b1 |
| mutants | as the lock's bars | mutants pass, 2 of 2 items (93.3% killed, 75% of control mutants); survivors listed below | route-11 sign-off, ee451b1 |
| gate simulation, equivalence, RTL match, crossings, structure | pass | gate simulation 20 of 20, equivalence 6 of 6, RTL match 7 of 7, crossings 16 of 16, structure 6 of 6 | route-11 sign-off, ee451b1 |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | +0.089 ns (func; `u_bfly.a_im_q[1][1]` to `u_bfly.b_im_q[3][15]`); shift +4.68 ns | route-11 sign-off, ee451b1 |
| hold, every corner and mode | >= 0 | +0.062 ns at the fast corner (func and shift); +0.275 ns slow, +0.183 ns typical | route-11 sign-off, ee451b1 |
| slew, capacitance, fanout | Liberty's and the SDC's | electrical passes, 19 of 19 items, at every corner and mode | route-11 sign-off, ee451b1 |
| clock-pin slew at the typical corner, port skew | 150 ps; 300 ps of the mean | clocks pass (19 of 19 items; sign-off's clock slew figure 106 ps); eight registers listed as clocked apart (three falling-edge, five on the pad branch) | route-11 sign-off, ee451b1 |
| port budgets, constraints and exceptions | as the limits | sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3, corners 12 of 12 | route-11 sign-off, ee451b1 |
| parasitics of every loaded net | all | the eight analog terminal nets reported partly annotated, each without its bond pad cover cell's pin (the 'tool:' item, open); `make analog-spef` stands in and passes: the port, pad and converter pins of all eight at every corner | route-11 sign-off, ee451b1 |
| utilization | 53% | 51.7% at placement; 54.3% of the core with macros at the end (sign-off's figure) | route-11 (`make check-floorplan`; sign-off), ee451b1 |
| die | square, 6,220,000 to 6,390,000 um2 | 2,496 um square, 6,230,016 um2, core 1,770 um | route-11 (`make check-floorplan`), ee451b1 |
| global-route overflow, router markers, antennas | 0 | overflow 0 in the base's and both ECO rounds' global routes; 0 router markers; antenna passes | route-11 sign-off, ee451b1 |
| routing (opens, shorts), LVS | clean | routing 6 of 6, LVS 27 of 27 (with the `afe_fill` cell) | route-11 sign-off, ee451b1 |
| DRC (KLayout, main, density and extra rules) | clean | drc passes, 3 of 3 items, 0 violations (818 bond-pad markers inside black boxes, which sign-off does not count) | route-11 sign-off, ee451b1 |
| static IR drop per rail | 3% | ir passes; `make ir-limits`: VDD 0.64% (7.73 mV), VSS 0.51% (6.17 mV) | route-11 sign-off, ee451b1 |
| current per grid segment | technology LEF's DC limits | pass (worst: a Metal1 VSS rail at 45.8% of its limit) | route-11 (`make ir-limits`), ee451b1 |
| full-load power (sign-off workload, typical) | recorded | 143.7 mW in all, of which 98.1 mW in the pads, 18.0 mW clock, 8.8 mW in the SRAMs and 1.2 mW leakage (sign-off's figures) | route-11 sign-off, ee451b1 |
| idle power | at most 15% of full load | 14.9% (5.586 of 37.383 mW of standard-cell power) | route-11 (`make idle-power`), ee451b1 |
| scan shift, four chains | pass | pass: 880, 880, 881 and 880 flops at 50 ns | route-11 (`make scan-shift`), ee451b1 |
| four-state reset check | no unknown control output | passes on the RTL and the routed netlist | route-11 (`make xcheck`), ee451b1 |
| capture-mode timing | >= 0 | setup +4.65 ns and hold +0.260 ns at the slow corner; setup +9.99 ns and hold +0.015 ns at the fast corner | route-11 (`make capture-timing`), ee451b1 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | size check passes (2 of 2, at most 62,000 core cells); 33,868 logic cells and 45,911 placed cells at the end; 42,735 cells in synthesis | route-11 sign-off, ee451b1 |

Figures rest on the SRAMs' and the converter's abstract views; the
converter's supply current (1 mA) is an estimate of its views. The flow's
own figures use its nominal extraction, so they are estimates; sign-off
extracts its own. doc/results.rst holds route-11's whole sign-off, by mode
and corner.

## Release 1.0

Release 1.0 is cut from run route-11's database. **Its figures come from
commit ee451b1** (route-11: `make signoff` from a clean checkout of that
commit, in one piece). The release commit adds to ee451b1 only the hand-off
timing models' constraints, documents and records; none of them is an input
of `make signoff`, so a clean checkout of the release commit rebuilds the
same database (route-11 repeated route-10's figures and picture exactly at
8 threads) and the same figures. That is reasoned from the inputs; the
release commit itself has not run `make signoff`.

- `signoff run signoff/wola_chip.toml --release` on route-11's database:
  **SIGNOFF FAIL**, 29 checks passed, failed: parasitics, the 'tool:' row
  above, which the release bars do not admit (runs/release-1.0.rst). At
  these bars drc leaves out the kit's extra rules (a release of over 10,000
  cells); route-11's own sign-off ran them and passed.
- **Not signed off:** the parasitics of the eight analog terminal nets, as
  sign-off judges them. Sign-off's check counts the bond pad cover cell's
  pin, which joins each pad by abutment and lies on no wire, so the eight
  nets stay partly annotated at every corner; `make analog-spef` stands in
  and passes. Everything else that sign-off checks passes.
- Hand-off views: `make handoff` at commit 7cefd86 (ee451b1 with the timing
  models written without the board driver) on route-11's database in its
  clone, then `make handoff-check HANDOFF_DIR=build/handoff`: HANDOFF VIEWS
  PASSED and HANDOFF TIMING PASSED in each mode at each corner, HANDOFF CHECK
  PASSED. No view is committed.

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
read-back check (passed on route-11's views); setup, hold, the electrical limits, the
clock checks, drc, LVS and every other sign-off check but the 'tool:' row,
at every corner and mode, in one `make signoff` from a clean checkout
(route-11); CI (`.ci/run`) green on a clean clone with an empty HOME at
commit 31dc051; the commit after it changes only this line.

Open:

- Sign-off reports the eight analog terminal nets partly annotated at every
  corner: the pin left without parasitics is that of the bond pad's cover
  cell (`IO_BOND_u_pad_mic0_p/pad` and the like), which joins the pad's own
  pin by abutment, while the SPEF holds each net's port, pad pin and
  converter pin. Sign-off passes nets whose pins all lie on pad and cover
  cells and that have no wire (the digital pads), but each analog net has a
  wire to the converter, so its cover-cell pin is counted. The pending row
  starts with 'tool:'; tried again with sign-off 1.6d on route-9, route-10
  and route-11, with the same result. `make analog-spef` stands in and
  passes. This keeps sign-off at SIGNOFF OPEN and the release bars at
  SIGNOFF FAIL: the design is not signed off.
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
- The bench's runs are near the 40 s that sign-off advises for gate
  simulation and mutants: sign-off's RTL simulation figure is 37.4 s in
  route-11 (an earlier reading gave 45 s).
- Weaknesses found on the way:
  - The clock tree runs round the bank rows. In the base of route-8 to
    route-11, 52 mm of the 160 mm of clock-net wire is length beyond each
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
  - Each ECO round reads the parasitics of its starting database again
    before repairing shift-mode and capture-mode hold, after the
    functional-mode repair has changed nets, so those two repairs see stale
    parasitics on the changed nets (round 2 of route-11 warned of 438 pins
    no longer on the net that the file names, STA-1651). The round's own
    check and sign-off extract afresh, and both passed.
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
