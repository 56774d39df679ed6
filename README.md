# Cavaillon-WOLA

Cavaillon-WOLA is a hearing-instrument audio processor in IHP SG13G2 at
115.2 MHz. A weighted overlap-add filterbank coprocessor takes two microphone
channels from an on-die converter at 24 kHz, splits them into 128 bands with a
256-point radix-4 transform in block floating point, applies a per-band gain
from one of two listening programs, and rebuilds the signal by inverse
transform and overlap-add. Processed channel 0 goes back to the converter's
receiver, and both channels go out on a TDM port. A host loads macrocode,
windows, twiddles and gains over SPI. The chip is one flat level, `wola_chip`:
a 56-pad ring, ten SRAMs, the converter black box and about 45,000 placed standard
cells.

![routed chip](runs/layout.png)

The picture is the routed chip of run route-16, release 1.3, as the flow's
final report draws it.

**The design is not signed off.** The targets table gives the figures of
release 1.3 from run route-16, one `make signoff` from a clean clone of
commit 6bc9064, which ended with status 0. Sign-off ended SIGNOFF OPEN with
29 checks passed and the parasitics check open on its 'tool:' row alone,
sign-off's release bars ended SIGNOFF FAIL on that row, and every project
check passed. The working tree has since moved on to release
1.4. The microphone inputs' connection to `padres` is now in
rtl/wola_chip.sv, and the ECO machinery of release 1.3 (eco/padres.patch,
flow/padres.mk, flow/padres_eco.tcl, signoff/wola_chip_eco.toml and the GDS
compare) has left the current flow, so release 1.3 is rebuilt from its own
commit. The layout of release 1.4 is not yet signed off. doc/releases.rst
gives the commit of each release, the run and commit of its figures, its
changes with their reasons, and how to rebuild it.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 cycles | route-16 sign-off, 6bc9064 |
| bench runs on the RTL | all pass | 17 of 17 items (12 runs), 37.0 s of RTL simulation by wall clock | route-16 sign-off, 6bc9064 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches | route-16 sign-off, 6bc9064 |
| mutants | as the lock's bars | 96.7% killed, 85% of control mutants (survivors 21, 93, 106, 108 proved to change no output) | route-16 sign-off, 6bc9064 |
| gate simulation, equivalence, RTL match, crossings, structure | pass | pass (gate simulation 24 of 24 on both netlists) | route-16 sign-off, 6bc9064 |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | +0.165 ns (func), +4.35 ns (shift) | route-16 sign-off, 6bc9064 |
| hold, every corner and mode | >= 0 | +0.106 ns (fast corner) | route-16 sign-off, 6bc9064 |
| slew, capacitance, fanout | Liberty's and the SDC's | pass at every corner and mode | route-16 sign-off, 6bc9064 |
| clock-pin slew at the typical corner, port skew | 150 ps; 300 ps of the mean | pass (clock slew 106 ps) | route-16 sign-off, 6bc9064 |
| port budgets, constraints and exceptions | as the limits | pass | route-16 sign-off, 6bc9064 |
| parasitics of every loaded net | all | open, eight analog port nets partly annotated ('tool:' row); `make analog-spef` passes all twelve analog nets | route-16 sign-off, 6bc9064 |
| utilization | 53% | 51.8% at placement, 53.9% with macros at the end | route-16 (`make check-floorplan`; sign-off), 6bc9064 |
| die | square, 6,220,000 to 6,390,000 um2 | 2,496 um square, 6,230,016 um2 | route-16 (`make check-floorplan`), 6bc9064 |
| global-route overflow, router markers, antennas | 0 | overflow 0, 0 router markers, antenna passes | route-16 sign-off, 6bc9064 |
| routing (opens, shorts), LVS | clean | clean | route-16 sign-off, 6bc9064 |
| DRC (KLayout, main, density and extra rules) | clean | 0 violations | route-16 sign-off, 6bc9064 |
| static IR drop per rail | 3% | VDD 0.42%, VSS 0.35%, avss 0.56% | route-16 sign-off, 6bc9064 |
| current per grid segment | technology LEF's DC limits | worst segment at 34.2% of its limit | route-16 (`make ir-limits`), 6bc9064 |
| full-load power (sign-off workload, typical) | recorded | 104.1 mW, of which 65.4 mW in the pads (an artefact of open `padres` pins) | route-16 sign-off, 6bc9064 |
| idle power | at most 15% of full load (release 1.1 goal: 12%, with full load at most 37.38 mW) | 4.7% (1.485 of 31.714 mW of standard-cell power) | route-16 (`make idle-power`), 6bc9064 |
| clock wire beyond each net's pin box | release 1.1 goal: at most 10% of clock wire | 13.3%, goal not met | route-16 (flow's final report), 6bc9064 |
| scan shift, four chains | pass | pass, 881 flops each at 50 ns | route-16 (`make scan-shift`), 6bc9064 |
| four-state reset check | no unknown control output | pass on the RTL and the routed netlist | route-16 (`make xcheck`), 6bc9064 |
| capture-mode timing | >= 0 | setup +4.32 ns (slow), hold +0.077 ns (fast) | route-16 (`make capture-timing`), 6bc9064 |
| metal-only change on release 1.2's database (release 1.3's own targets) | no cell added, removed, resized or moved; at most the eight nets of the four microphone pads rerouted; every layer but Metal3 unchanged | pass, 0 cells changed and 8 nets rerouted | route-16 sign-off, 6bc9064 |
| sealed GDS against release 1.2's | no difference on any layer below Metal1, nor on passivation, pad opening and MIM | pass, only Metal3 changes | route-16 (`make gds-compare`), 6bc9064 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | 33,786 logic cells, 45,175 placed cells | route-16 sign-off, 6bc9064 |

Figures rest on the abstract views of the SRAMs and the converter, and the
converter's supply current (1 mA) is an estimate of its views. The flow's own
figures use its nominal extraction and are estimates, while sign-off extracts
its own. doc/results.rst holds the whole sign-off of route-16 by mode and
corner.

## What is closed and what is open

Closed in release 1.3: the specification, the interface specification, the
pad order and the integration notes, the reference model and its cases, the
full RTL at `NUM_CMUL` = 2, the self-checking bench with twelve runs, the
mutant proofs and scratch runs, the converter's views, the constraints of the
func, shift and capture modes, the flow from synthesis to a routed, sealed
and filled GDS with its post-route ECO, the metal-only ECO of release 1.3,
the project's checks and the hand-off views. In route-16 every sign-off
check but the parasitics 'tool:' row passed at every corner and mode, and so
did every project check. CI (`.ci/run`) passed on clean clones of 920a85f and
5849807 with an empty HOME, in 16 minutes each.

Open:

- Sign-off reports the eight analog port nets partly annotated at every
  corner, because it counts the pin of each bond pad's cover cell
  (`IO_BOND_u_pad_mic0_p/pad` and the like), which joins the pad by abutment
  and has no wire, on nets that do have a wire to the converter. This
  'tool:' row has stood with sign-off 1.6d on route-9 to route-11 and
  route-13 to route-16 and keeps the design at SIGNOFF OPEN, while `make
  analog-spef` stands in and passes all twelve analog terminal nets.
- Sign-off's own mutant analysis still counts 21, 93, 106 and 108 as
  survivors, since it does not read the project's proofs that each changes
  no output (`make mutant-proof-gain-write-through`, `mutant-proof-cmul-load`
  for both multiplier units, `mutant-proof-bank-read-hit` and
  `mutant-proof-drain`). The proofs cut the multipliers' carry-save trees out
  as functions with equal rows for equal operands and model the latch clock
  gates as enables with `scan_en` at 0, and the proofs of 106 and of the
  status gate's `mem_req_q` term rest on assumptions that other proofs of the
  same target prove.
- The clock wire goal of release 1.1 (at most 10% beyond the nets' boxes) is
  missed, with 13.3% in route-13 to route-16 against 32.8% in release 1.0,
  after the four trials described in doc/releases.rst.
- The bench's RTL simulation figure is a wall-clock time (35.6 s in route-14,
  22.5 s in route-15, 37.0 s in route-16 beside sign-off's other checks), so
  judged by the highest it is 3.0 s under the 40 s that sign-off advises.
  The twelve runs are sign-off's limit, so a later case must join an existing
  run.
- Setup before the post-route ECO is worse than in release 1.0 (-0.76 ns
  against -0.26 ns in the flow's report), because placement repair buffers
  sit just below bank 3 and complex multiplier 0's operand nets run round the
  bank. The ECO's second round closes it (+0.165 ns at sign-off).
- The ECO's first round in route-13 ended at -1.511 ns in its check, since
  its setup repair judged the changed nets by wire load models (EST-0027).
  The second round repaired the rest.
- Route-11's records count the hold buffers from the resizer's message (187
  and 16), while the ECO's cell count since ca8c195 shows that round 1 added
  378 delay cells on route-11's base.
- The analog pads' diodes join each analog pin to `iovdd`, so a live `avdd`
  with `iovdd` down feeds the I/O ring, and the integration notes ask the
  board to bring `iovdd` up no later than `avdd`. `vref`, `mic_bias`,
  `rcv_p`, `rcv_n` and the supplies reach the converter with no series
  resistance, and on the microphone inputs the kit's diodes hold `padres`
  within a diode drop of the 3.3 V rails, so the converter must bring its
  own protection and limit the level where its gates need it.
- Sign-off's full-load power charges 8.17 mW to each analog pad whose
  `padres` is open (the kit's 15 pF placeholder with a default activity),
  65.4 mW for the eight left open. It is not a real load.
- Until commit f2c1b2f the three fill scripts stopped with `raise
  SystemExit("...")`, which `klayout -b` ends with status 0, so a fill step
  that could not run would have passed make. No such failure was seen in the
  recorded runs, whose drc and density passed.
- The final DEF lists the analog nets (the eight port nets, and in release
  1.3 the four converter nets) without their pad and converter pins, which
  are marked special, so a tool that reads the DEF alone sees them
  unconnected. The database, the netlist and the SPEF carry those pins.
- The fill band round the converter was tested on a copy of route-11's
  layout with a stand-in converter merged (0 fill-rule markers against
  1,408). From route-13 on, sign-off's drc passes with the converter a black
  box.
- Two outcomes stay unspecified, and the cases accept either value of each:
  whether a converter strobe that meets a reset gives a zero receiver word or
  none, and the sticky bits of `STATUS` after a core reset (masked in
  `+test=midreset`).
- The keep case rewrites 8 twiddle and 8 gain words after each reset, not
  the whole memories, to stay within the run-time advice. That is enough to
  run the datapath clock while the sequencer is halted.
- Which alignment of the reset exposes a mutant in the keep case depends on
  the phase of the butterflies (mutant 99 fails at 800 cycles for the core
  reset and at 799 for the chip reset, 26 and 94 first at 799 for the core
  reset), so the case keeps both alignments of each reset.
- The `duplicates` tool lists small repeated blocks that are left as they
  are: the reading of flow/pads.tsv in pad_ring.tcl and check_floorplan.tcl,
  the constraint and parasitics set-up of handoff_timing.tcl and
  capture_timing.tcl, the grouping of loads by position in the ECO's clock
  and pad-input splits, the two driver walks of the idle-power unit
  breakdown, the two ring gates in `wola_core`, and the mutant proofs'
  miters, whose port lists repeat those of their units.
- Two weaknesses of release 1.3's metal-only ECO, the `frozen` check's
  exceptions and the GDS compare's text labels, are given in
  doc/releases.rst.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off, version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | model self-test, the multiplier's unit test, the saturation-bit proof, the mutant proofs of the gain write-through, the multiplier units' load, bank 2's read hit and the access gate's reset term (about five minutes), the analog-parasitics check's self-test, then `signoff run signoff/wola_chip.toml --only lock,design,bench,coverage,mutants` on rtl/ (the test command) |
| `make mutant-proof-drain` | the proof that the sequencer's drain-exponent mutant changes no output (SymbiYosys, about ten minutes; outside `make test`) |
| `make mutant-proof-status-mem-req` | the seven proofs that the status gate's enable without `mem_req_q` changes no output (about three and a half minutes; outside `make test`) |
| `make scratch-runs` | the bench on copies of the repository with one edit each from tests/scratch_edits.tsv, gate enable terms and mutants, with the runs that fail (about 17 minutes at `SCRATCH_ARGS="-j 3"`) |
| `make cases` | rewrites tests/cases from the reference model |
| `make place`, `make route`, `make finish` | the flow with OpenROAD-flow-scripts, into build/flow (variant `base`) |
| `make datapath-image` | the placed datapath, each complex multiplier in its own colour |
| `make eco`, `make sealed-gds` | the post-route ECO in rounds (variants `eco_round_1`, `eco_round_2`, the kept one copied to `eco`), then seal ring and fill |
| `make pad-protection` | resistor, noise, pole and leakage of the analog pad's secondary stage from the kit's netlists and models (ngspice) |
| `make signoff` | the base, the post-route ECO and the seal and fill, then `signoff run signoff/wola_chip.toml` and the project's checks (check-floorplan xcheck scan-shift idle-power ir-limits capture-timing analog-spef pad-protection); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff`, `make handoff-check HANDOFF_DIR=build/handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each mode into build/handoff, then each read back once |
| `make results RUN=... COMMIT=...` | doc/results.rst from a whole sign-off's output |
| `make pad-table` | doc/pads.rst from flow/pads.tsv, the one pad list that the ring and the floorplan check read |
| `make ci-place check-floorplan early` | the flow's constraint and supply checks, the floorplan, pad-order and scan check, and `signoff --early` |
| `make xcheck scan-shift idle-power ir-limits capture-timing analog-spef` | the project's own checks on the RTL, the final netlist and sign-off's extraction; idle-power also splits each window's power by clock branch and by unit |
| `make bank-row-image` | the placed lower bank row with the channel above it |

| folder | contents |
|---|---|
| doc/ | specification, interface specification, pad order, integration notes, results, releases, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench and the converter's behavioural model |
| model/ | reference model and the generator of tests/cases |
| constraints/ | SDC of each mode |
| views/afe/ | the converter's LEF and Liberty with their generators |
| flow/ | ORFS configuration and the project's Tcl hooks |
| scripts/, tests/ | the project's own checks |
| signoff/ | sign-off configuration and its shared settings, locked limits, pending items |
| runs/ | run table and records |
