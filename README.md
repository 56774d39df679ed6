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

The picture is release 1.4's routed chip from run route-17, as the flow's
final report draws it, reduced to 800 pixels (runs/route-17.rst gives the
command). runs/spares-route-17.png shows its spare cells by cluster.

**The design is not signed off.** The targets table gives release 1.4's
figures from run route-17 at commit 50b7f52. Its base was built by `make
signoff` in a clean clone of 24322cd, and the ECO, the seal and fill,
sign-off and the project checks ran again in the same clone at 50b7f52,
after the first sign-off had stopped on a netlist that yosys could not read
(spare tie nets named like their tie cells). No input of the base differs
between the two commits. Sign-off ended SIGNOFF OPEN with 28 checks passed
and the parasitics check open on its 'tool:' row alone, now on four analog
nets, and its release bars ended SIGNOFF FAIL on that row alone (29
passed), and the hand-off views passed their read-back check. Every project
check passed except the floorplan check, which failed on a fault of its own
(it did not follow test_mode's new buffer tree) and on the `pads` spare
cluster, placed 197 um from its unit (below). The commits after 50b7f52 fix
both and add an SRAM hold rule at global route (e3ac51f, 9bc1df4), so the
flow at HEAD gives a different base, which no sign-off run has used yet;
the rest are records and documents. doc/releases.rst gives each release's
commit, the run of its figures, its changes and how to rebuild it.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 cycles | route-17 sign-off, 50b7f52 |
| bench runs on the RTL | all pass | 17 of 17 items (12 runs), 32.2 s of RTL simulation by wall clock | route-17 sign-off, 50b7f52 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches | route-17 sign-off, 50b7f52 |
| mutants | as the lock's bars | 96.7% killed, 85% of control mutants (survivors 21, 93, 106, 108 proved to change no output) | route-17 sign-off, 50b7f52 |
| gate simulation, equivalence, RTL match, crossings, structure | pass | pass (gate simulation 24 of 24 on both netlists) | route-17 sign-off, 50b7f52 |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | +0.459 ns (func; release 1.3 +0.165 ns) | route-17 sign-off, 50b7f52 |
| hold, every corner and mode | >= 0 | +0.106 ns (fast corner; release 1.3 +0.106 ns) | route-17 sign-off, 50b7f52 |
| routed base before the post-route ECO (release 1.4 goal) | setup >= -0.087 ns, no hold violation, flow's report | setup +0.30 ns; hold -0.05 ns, missed (-0.093 ns at the slow corner alone); respin-3 met both with HEAD's rule, no sign-off run yet | route-17 base (flow's report), 24322cd |
| post-route ECO (release 1.4 goal) | one round of last fixes | one round: 46 delay cells, 40 buffers, 9 diodes, 7 resized (route-16: two rounds, 111, 141, 29, 27) | route-17, 50b7f52 |
| slew, capacitance, fanout | Liberty's and the SDC's | pass at every corner and mode | route-17 sign-off, 50b7f52 |
| clock-pin slew at the typical corner, port skew | 150 ps; 300 ps of the mean | pass (clock slew 71 ps) | route-17 sign-off, 50b7f52 |
| port budgets, constraints and exceptions | as the limits | pass | route-17 sign-off, 50b7f52 |
| parasitics of every loaded net | all | open, four analog port nets partly annotated ('tool:' row); `make analog-spef` passes all twelve analog nets | route-17 sign-off, 50b7f52 |
| utilization | 53% | 51.9% at placement, 54.0% with macros at the end | route-17 (`make check-floorplan`; sign-off), 50b7f52 |
| die | square, 6,220,000 to 6,390,000 um2 | 2,496 um square, 6,230,016 um2 | route-17 (`make check-floorplan`), 50b7f52 |
| floorplan, pad order, scan chains, spare clusters | as the plan | failed: scan-chain items on buffered test_mode (a fault of the check, fixed in 9bc1df4), `pads` spare cluster 197 um from its unit against 100 um | route-17 (`make check-floorplan`), 50b7f52 |
| global-route overflow, router markers, antennas | 0 | overflow 0, 0 router markers, antenna passes | route-17 sign-off, 50b7f52 |
| routing (opens, shorts), LVS | clean | clean | route-17 sign-off, 50b7f52 |
| DRC (KLayout, main, density and extra rules) | clean | 0 violations | route-17 sign-off, 50b7f52 |
| static IR drop per rail | 3% | VDD 0.40%, VSS 0.35%, avss 0.56% | route-17 sign-off, 50b7f52 |
| current per grid segment | technology LEF's DC limits | worst segment at 40.2% of its limit | route-17 (`make ir-limits`), 50b7f52 |
| full-load power (sign-off workload, typical) | recorded | 103.7 mW, of which 65.4 mW in the pads (an artefact of open `padres` pins) and 7.6 mW in the SRAMs; spare cells' leakage 0.08 uW of 1.21 mW | route-17 sign-off and `make path-report`, 50b7f52 |
| idle power | at most 15% of full load | 4.7% (1.484 of 31.335 mW of standard-cell power) | route-17 (`make idle-power`), 50b7f52 |
| clock wire beyond each net's pin box | release 1.1 goal: at most 10% of clock wire | 12.7%, goal not met (13.3% in release 1.3) | route-17 (flow's final report), 50b7f52 |
| TDM leaf (release 1.4 goal) | near its box | worst TDM clock net 112 um beyond its box (release 1.3: 1,340 um); `tdm_dout`'s launch register clocked 3.74 ns after the edge in shift and capture (4.65 ns) | route-17 (clock wire report, `make path-report`), 50b7f52 |
| scan shift, four chains | pass | pass, 895 flops each at 50 ns | route-17 (`make scan-shift`), 50b7f52 |
| four-state reset check | no unknown control output | pass on the RTL and the routed netlist | route-17 (`make xcheck`), 50b7f52 |
| capture-mode timing | >= 0 | setup +5.02 ns (slow), hold +0.075 ns (fast; release 1.3 +0.077 ns) | route-17 (`make capture-timing`), 50b7f52 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | 33,404 logic cells and 382 spare cells (33,786 with them), 45,143 placed cells | route-17 sign-off, 50b7f52 |

Figures rest on the abstract views of the SRAMs and the converter, and the
converter's supply current (1 mA) is an estimate of its views. The flow's own
figures use its nominal extraction and are estimates, while sign-off extracts
its own. doc/results.rst holds route-17's whole sign-off by mode and corner,
and runs/route-17.rst compares it with route-16.

## What is closed and what is open

Closed in release 1.4: the specification with the spare-cell plan and the
placement-stage repairs, the interface specification, the pad order and the
integration notes, the reference model and its cases, the full RTL at
`NUM_CMUL` = 2 with the microphone inputs on the pads' `padres`, the
self-checking bench with twelve runs, the mutant proofs and scratch runs, the
converter's views, the constraints of the func, shift and capture modes, the
flow from synthesis to a routed, sealed and filled GDS with 382 spare cells
placed by unit region, cells moved off the macros after placement, the
post-route ECO's input rules at placement and global route, a stop before
detailed routing unless timing is nearly met, and a post-route ECO that
needed one round; the project's checks and the hand-off views. In route-17
every sign-off check but the parasitics 'tool:' row passed at every corner
and mode, setup at the slow corner rose from +0.165 to +0.459 ns and fast
hold stayed at +0.106 ns, the ECO added 46 delay cells against route-16's
111, and the TDM leaf no longer runs across the die. CI (`.ci/run`) passed
on a clean clone of 9bc1df4 with an empty HOME, in 26 minutes, beside
route-17's sign-off.

Open:

- Sign-off reports four analog port nets (`vref`, `mic_bias`, `rcv_p`,
  `rcv_n`) partly annotated at every corner, because it counts the pin of
  each bond pad's cover cell, which joins the pad by abutment and has no
  wire, on nets that do have a wire to the converter. The four microphone
  port nets, which have no wire since release 1.4, are no longer named. The
  'tool:' row has stood with sign-off 1.6d since route-9 and keeps the
  design at SIGNOFF OPEN, while `make analog-spef` stands in and passes all
  twelve analog nets.
- Route-17 is not one `make signoff` in one piece from a clean checkout of
  its commit: its ECO onwards ran again in the same clone after a fix
  (doc/releases.rst, Release 1.4).
- The floorplan check failed in route-17. Its scan-chain items wanted the
  scan outputs' test_mode gate on the pad's own net, while placement now
  buffers test_mode (fixed in 9bc1df4, and route-17's chains then pass),
  and the `pads` spare cluster stands 197 um from the nearest pad register
  against the plan's 100 um, because its unit's centre fell among the north
  pad registers above the bank rows. From 9bc1df4 that cluster stands beside
  the SPI port's pad registers (12.7 um in a placement run), which a later
  release's layout will carry.
- The routed base's hold part of its target is missed in release 1.4:
  route-17's base (respin-2's) read -0.05 ns in the flow's report, -0.093 ns
  at the slow corner alone, on the window SRAM's host write data; setup
  (+0.30 ns) meets it. The third attempt, respin-3, with the SRAM hold rule
  at global route that HEAD carries (e3ac51f), met both parts (+0.35 ns, no
  hold violation), but no sign-off run has used that rule yet.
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
  missed at 12.7% in route-17 (13.3% before). Nets at most 50 um beyond
  their box, the Steiner length of leaf nets of about seven pins, hold 8.8%
  of the clock wire, and 48 longer nets 4.0%, led by the pad branch's first
  net (435 um) and a leaf of `clock_south_mac` (428 um).
- The bench's RTL simulation figure is a wall-clock time, near the 40 s that
  sign-off advises (32.2 s in route-17, 37.0 s in route-16), and the
  twelve runs are sign-off's limit, so a later case must join an existing
  run.
- The routed base still has slew misses on nets that cross the lower bank
  row from the twiddle and gain SRAMs' side to the multipliers' operand
  registers (up to 3.49 ns against 2.507 ns in the flow's report); the ECO
  repairs them.
- The spare tie nets are named after their tie cells until the ECO's last
  step renames them, and the spare-cell script and the floorplan check share
  the same way of finding a unit's cells (`duplicates` lists it).
- The analog pads' diodes join each analog pin to `iovdd`, so a live `avdd`
  with `iovdd` down feeds the I/O ring, and the integration notes ask the
  board to bring `iovdd` up no later than `avdd`. `vref`, `mic_bias`,
  `rcv_p`, `rcv_n` and the supplies reach the converter with no series
  resistance, and on the microphone inputs the kit's diodes hold `padres`
  within a diode drop of the 3.3 V rails, so the converter must bring its
  own protection and limit the level where its gates need it.
- Sign-off's full-load power charges about 8.2 mW to each analog pad whose
  `padres` is open (the kit's 15 pF placeholder with a default activity), for
  the eight left open. It is not a real load.
- The final DEF lists the analog nets without their pad and converter pins,
  which are marked special, so a tool that reads the DEF alone sees them
  unconnected. The database, the netlist and the SPEF carry those pins.
- One outcome stays unspecified, and the cases accept either value: whether
  a converter strobe that meets a reset gives a zero receiver word or none.
- The keep case rewrites 8 twiddle and 8 gain words after each reset, not
  the whole memories, to stay within the run-time advice, and keeps both
  alignments of each reset because which one exposes a mutant depends on
  the phase of the butterflies.
- The `duplicates` tool lists small repeated blocks that are left as they
  are: the reading of flow/pads.tsv in pad_ring.tcl and check_floorplan.tcl,
  the corner set-up that sta_corner.tcl shares with handoff_timing.tcl and
  idle_power.tcl, the grouping of loads by position in the ECO's clock and
  pad-input splits, the unit finder of the spare script and the floorplan
  check, the two image scripts' framing, the two driver walks of the
  idle-power unit breakdown, the two ring gates in `wola_core`, and the
  mutant proofs' miters.
- The ECO's `mend_hold` walks path ends after inserting cells, the pattern
  that crashed the timer at global route in respin-3; it has inserted no cell
  since route-15, so the crash has not been seen there.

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
| `make spare-image` | the placed spare cells, each cluster in a colour of its own |
| `make check-floorplan-bad` | the floorplan check on a copy of the placed database without the TDM spare cluster, which must fail |
| `make path-report` | clock arrival at `tdm_dout`'s launch register, the hold paths into the history SRAM and the spares' leakage, each mode at each corner, for the run records |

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
