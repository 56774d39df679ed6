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

**The design is not signed off.** The targets table gives the figures of
release 1.0, from run **route-11**: `make signoff SIGNOFF_ARGS='-j 8
--record'` in one piece, in a clean clone of commit ee451b1 with an empty
build folder and a HOME of its own: synthesis to the routed database, the
ECO's two rounds, the seal and fill, the whole sign-off and every project
check (runs/route-11.rst, runs/signoff-route-11.rst). Sign-off ended
**SIGNOFF OPEN**: 28 checks pass and the only open check is parasitics, on
its 'tool:' row (the bond pad pin of the eight analog terminal nets, below).
Every project check passes. Release 1.0 is commit 102ca41, which still builds
those figures from its own checkout (see Release 1.0 below).

**The main branch is past release 1.0 and has not been signed off.** Work
towards release 1.1 (see Release 1.1 below) has changed the RTL, the
floorplan, the clock tree, the fill and the ECO since 102ca41. No `make
signoff` has run on it. Its only layout run so far, route-12 (commit 9a6f367,
with the ECO scripts before ca8c195), went through the ECO's two rounds: the
round check of the kept round meets setup (+0.080 ns) and hold, with three
slew violations left, and idle power is 4.7% of full load. Only sign-off's
timing group has run on it (slack passes; electrical fails on those three
slew pins), so the head of the branch is work in progress, not a release.

`signoff run signoff/wola_chip.toml --release` on route-11's database ends
**SIGNOFF FAIL**, on the same parasitics row alone, since the release bars
admit no open row (runs/release-1.0.rst).

**RTL freeze:** the RTL for release 1.1 is frozen at commit 531f7c9. It adds
to release 1.0's RTL (frozen at fbc029a) two changes, each with its reason
from the idle-power breakdown of route-11 (runs/idle-power-route-11.rst),
where the ungated branch takes 88% of idle power: the history and overlap-add
SRAMs clocked through gates of their own (commit 0927019), and `afe_if`, the
host bridge's status and counters and the host memory port clocked on their
events (commit 531f7c9). Release 1.0's RTL freeze was fbc029a, after the
complex multiplier's restructuring (3eef151) and the abandoned hop on a ring
clear (1a84778). A later RTL change needs a reason from a report, a review
finding or a failing test.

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
| idle power | at most 15% of full load (release 1.1 goal: 12%, with full load at most 37.38 mW) | 14.9% (5.586 of 37.383 mW of standard-cell power); route-12: 4.7% (1.487 of 31.717 mW), not yet from a whole sign-off | route-11 (`make idle-power`), ee451b1; route-12 (`make idle-power` on sign-off's extraction), 9a6f367 |
| clock wire beyond each net's pin box | release 1.1 goal: at most 10% of clock wire | 32.8% (52,579 of 160,288 um) in route-11's base; 13.3% (16,516 of 123,741 um) in route-12's base | flow's final report (clock_wire.rpt), rebuilt 102ca41 and 9a6f367 |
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

Release 1.0 is commit **102ca41**, cut from run route-11's database. **Its
figures come from commit ee451b1** (route-11: `make signoff` from a clean
checkout of that commit, in one piece). The release commit adds to ee451b1
only the hand-off timing models' constraints, documents and records; none of
them is an input of `make signoff`. A rebuild of 102ca41 from a clean
checkout (`make sealed-gds` at 8 threads, then sign-off's extraction and
`make idle-power`) gave route-11's idle-power figures to the last digit and
its clock wire to the micron (runs/idle-power-route-11.rst); the rest of
sign-off was not run on that rebuild.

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

## Release 1.1 (in progress, not released)

Release 1.1 is to recover idle power with margin and remove the clock tree's
detours round the bank rows, with a fill band round the converter and the
ECO's timing views corrected, all in one rebuild whose figures come from its
own whole sign-off. That sign-off has not run. What is in the branch, and
what it has shown so far:

| change | commits | before (release 1.0, route-11) | after, so far |
|---|---|---|---|
| idle power broken down by clock branch and unit in `make idle-power` | 0e29b55 | ungated branch 4.90 of 5.59 mW idle; pad branch 0.50 mW; trunk 0.11 mW | route-12's base: ungated branch 0.84 mW, pad branch 0.46 mW, trunk 0.11 mW |
| clock gates for the history and overlap-add SRAMs, `afe_if`, the host bridge's status and the host memory port | 0927019, 531f7c9 | idle 5.586 / full 37.383 mW, 14.9%; clock trees 3.990 mW idle, 18.243 mW full; 45,911 placed cells | route-12 after the ECO, with sign-off's extraction (`make idle-power`): idle 1.487 / full 31.717 mW, 4.7%; clock trees 1.303 mW idle, 14.074 mW full; 45,217 placed cells |
| the gap between banks 2 and 3 at 160 um and blocked, a blocked channel between the twiddle and gain SRAMs, each clock branch split at the bank row | 9a6f367 | clock wire beyond the pin boxes 32.8% (160.3 mm routed) | 13.3% (123.7 mm); goal 10% not met |
| routed clock wire against each net's box in the flow's final report | 142609d | no report | clock_wire.rpt and the summary lines in each final report |
| a band round the converter's outline free of fill; the analog pads' protection in the integration notes | 3ce55f1 | fill up to the outline | no fill within 1.0 um (Metal1 to Metal5), 4.9 um (TopMetal), 1.5 um (Activ) and 1.1 um (GatPoly); checked on a copy of route-11's layout only |
| the ECO's shift and capture repairs on fresh estimates of changed nets; generated clocks repaired one corner a session; cells counted by master | ca8c195 | 1,001 and 438 STA-1651 warnings in rounds 1 and 2; round 2 check fast hold +0.029 ns with both corners loaded | on route-11's base: 0 warnings; round 2 setup +0.088 ns, fast hold +0.099 ns one corner a session; round 1 added 370 delay cells (route-11's log said 187 hold buffers and added 378) |

Sign-off's timing group (`--only parasitics,slack,clocks,electrical`) ran on
route-12's sealed layout; the rest of sign-off did not. Slack passes (39 of
39) and clocks pass (19 of 19); electrical fails on three slew pins that the
ECO left (3.124 ns against 2.507 ns at the slow corner); parasitics is open
on its 'tool:' row. Worst slacks by mode and corner, ns:

| mode, corner | route-11 setup / hold | route-12 setup / hold |
|---|---|---|
| func, slow | +0.089 / +0.275 | +0.080 / +0.233 |
| func, typical | +3.179 / +0.183 | +3.364 / +0.148 |
| func, fast | +4.976 / +0.062 | +5.231 / +0.106 |
| shift, slow | +4.682 / +0.275 | +4.349 / +0.233 |
| shift, fast | +10.365 / +0.062 | +10.240 / +0.106 |
| capture, slow (`make capture-timing`) | +4.652 / +0.260 | +4.316 / +0.200 |
| capture, fast (`make capture-timing`) | +9.989 / +0.015 | +10.079 / +0.055 |

Func setup at the slow corner stays met but 9 ps lower, after an ECO that
had more to repair; the fast-corner hold slacks, thin in release 1.0, rise.
The ECO's round checks, which in route-12 still loaded both corners in one
session:

| ECO round check, slow setup / hold | route-11 | route-12 |
|---|---|---|
| base, before the ECO (flow's report) | -0.26 ns | -0.76 ns |
| round 1 | -0.190 / +0.028 ns | -1.927 / +0.076 ns (24 slew, 3 capacitance) |
| round 2, kept | +0.089 / +0.029 ns | +0.080 / +0.103 ns (3 slew) |
| cells the ECO added | 394 delay cells, 111 buffers, 25 antenna diodes | 126 delay cells, 146 buffers, 51 antenna diodes |

Setup is worse before the ECO: the worst paths run in complex multiplier 0
through placement repair buffers that the legalizer put just below bank 3,
so that the multiplicand's net runs round the bank (runs/route-12.rst).
Hold repair falls from 394 delay cells to 126 with the detours gone. The
next work is sign-off on the branch, the buffers below the bank row, and the
remaining clock detours (the TDM leaf to the north-east corner, the pad
branch's first nets, and the Steiner length of leaf nets, which alone is
8.4% of clock wire in route-12).

## What is closed and what is open

Closed for release 1.0 (commit 102ca41, figures from route-11 at ee451b1):
the specification, the interface specification, the pad order, the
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
read-back check (passed on route-11's views); setup, hold, the electrical
limits, the clock checks, drc, LVS and every other sign-off check but the
'tool:' row, at every corner and mode, in one `make signoff` from a clean
checkout (route-11).

Done on the main branch since release 1.0, and not yet through `make
signoff`: the idle-power breakdown and route-11's record of it; the RTL for
release 1.1 (frozen at 531f7c9), which passes the bench (15 of 15), coverage
(99.2% of lines, 98.4% of branches), mutants and the four-state reset check
on the RTL; the kept channel through the lower bank row and the split clock
trees; the clock wire report; the fill band round the converter and the
analog pads' protection note; the ECO's fresh estimates and one-corner
sessions for generated clocks. CI (`.ci/run`) passed on a clean clone of
3895b7a with an empty HOME in 16 minutes; the commit after it changes only
this line.

Open:

- Release 1.1 is not built: its own `make signoff`, `signoff run --release`,
  `make handoff handoff-check`, and the records of that run have not run.
  On route-12, sign-off's timing group passes slack and clocks but fails
  electrical on three slew pins that the ECO left; the rest of sign-off has
  not run on it, so the equivalence, gate simulation, crossings, drc and LVS
  checks of the new RTL and floorplan have not been seen to pass.
- The clock wire goal of release 1.1 (at most 10% beyond the nets' boxes) is
  not met: 13.3% in route-12's base, against 32.8% before. One further
  attempt, splitting the TDM bit clock at the bank row as well, removed its
  1.3 mm detour, but two gate branches' feed nets then ran round bank 2,
  13.4% in all (runs/route-12.rst).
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
- Surviving mutants of CI's mutants run on 3ce55f1 (sign-off's draw; the
  RTL changes moved the numbers): the gain memory's read enable during
  writes (21), the butterfly's `valid_q` never reset (26, 94),
  `op_valid_q[0]` stuck at 1 (93), bank port 0's `wr_men_q` never reset
  (99) and bank 2's read hit forced (106) stay survivors, the same six as in
  release 1.0 (21, 25, 93, 94, 99, 107 there), with reasons from reading the
  RTL that no tool has checked and no test that catches them. New: the host
  memory port's `men_q` never reset (18), which the bench does not see on
  release 1.0's RTL either. The sequencer's drain case match stuck at 1 for
  the block exponent (108, 109 in release 1.0) is proved to change no output
  (`make mutant-proof-drain`). Bit 7 of the saturation test's operand is
  proved equivalent by `make mutant-proofs`. The bench is locked, so these
  wait for a release after 1.1.
- The history ring gate's read flag is not checked by the bench: without it
  the last history read of each window pass is lost, but every case's window
  has tap 511 at zero, so no output changes. A mutant on that term would
  survive if drawn.
- The bench's runs are near the 40 s that sign-off advises for gate
  simulation and mutants: sign-off's RTL simulation figure is 37.4 s in
  route-11 (an earlier reading gave 45 s).
- Weaknesses found on the way:
  - Route-11's run records count the hold buffers from the resizer's own
    message (187 and 16); the ECO's cell count now shows that round 1 added
    378 delay cells on the same base.
  - The analog pads' diodes join each analog pin to `iovdd`, so a live
    `avdd` with `iovdd` down feeds the I/O ring; the integration notes ask
    the board to bring `iovdd` up no later than `avdd`. The terminals reach
    the converter with no series resistance, so the converter must bring its
    own secondary protection.
  - The `duplicates` tool lists three small repeated blocks that are left as
    they are: the reading of flow/pads.tsv in pad_ring.tcl and
    check_floorplan.tcl, the constraint and parasitics set-up shared by
    handoff_timing.tcl and capture_timing.tcl, and the grouping of loads by
    position in the ECO's clock split and its pad-input split (the clock
    split keeps the column grouping that its trees were built with). Since
    release 1.0 it also lists the two driver walks in the idle-power unit
    breakdown (scripts/idle_power.tcl, one spreads a unit from named cells,
    the other takes it from an assigned driver) and the two ring gates'
    instances and read flags in `wola_core`, left as they are.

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
| `make xcheck scan-shift idle-power ir-limits capture-timing analog-spef` | the project's own checks on the final netlist and sign-off's extraction; idle-power also splits each window's power by clock branch and by unit |
| `make bank-row-image` | the placed lower bank row with the channel above it |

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
