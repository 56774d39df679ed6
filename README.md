# Cavaillon-WOLA

Cavaillon-WOLA is a hearing-instrument audio processor in IHP SG13G2 at
115.2 MHz. A weighted overlap-add filterbank coprocessor takes two microphone
channels from an on-die converter at 24 kHz, splits them into 128 bands with a
256-point radix-4 transform in block floating point, applies a per-band gain
from one of two listening programs, and rebuilds the signal by inverse
transform and overlap-add. Processed channel 0 goes back to the converter's
receiver, and both channels go out on a TDM port. A host loads macrocode,
windows, twiddles and gains over SPI. The chip is one flat level, `wola_chip`:
a 56-pad ring, ten SRAMs, the converter black box and about 46,000 placed standard
cells.

![routed chip](runs/layout.png)

The picture is release 1.7's routed chip from run route-26, as the flow's
final report draws it, reduced to 800 pixels. runs/spares-route-21.png shows
release 1.5's placed spare cells by cluster.

**The design is not signed off.** The targets table gives release 1.7's
figures from run route-26 at commit 35409d3: `make signoff` in a clean clone
of that commit with a HOME of its own, on a routed base that `make finish`
had built in a clean clone of 47be1c5 (route-25). No input of the base
differs between the two commits, and the base is route-24's byte for byte,
but the run is not one `make signoff` in one piece. Sign-off ended SIGNOFF
OPEN with 27 checks passed and the parasitics check open on its 'tool:' row
alone (four analog nets, below). Every project check passed except `make
antenna-gds`, the layout's antenna check with the gates inside the blocks,
which marks two cell inputs (below). The hand-off views were written and
read back with HANDOFF CHECK PASSED. Sign-off's release bars ended SIGNOFF
FAIL on the parasitics row, since they admit no open row. doc/releases.rst
gives each release's commit, the run of its figures, its changes and how to
rebuild it.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 cycles | route-26 sign-off, 35409d3 |
| bench runs on the RTL | all pass | 17 of 17 items (12 runs), 29.3 s of RTL simulation by wall clock, beside sign-off's other checks | route-26 sign-off, 35409d3 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | route-26 sign-off, 35409d3 |
| mutants | as the lock's bars | 96.7% killed, 85% of control mutants (survivors 21, 93, 106, 108 proved to change no output) | route-26 sign-off, 35409d3 |
| gate simulation, equivalence, RTL match, crossings, structure | pass | pass (gate simulation 24 of 24 on both netlists) | route-26 sign-off, 35409d3 |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | +0.045 ns (func; release 1.6 +0.082 ns) | route-26 sign-off, 35409d3 |
| hold, every corner and mode | >= 0 | +0.097 ns (fast corner; release 1.6 +0.098 ns) | route-26 sign-off, 35409d3 |
| routed base before the post-route ECO (release 1.4 goal) | setup >= -0.087 ns, no hold violation, flow's report | missed: setup -1.12 ns (TNS -1.49 ns), no hold violation | route-25 base (flow's report), 47be1c5 |
| post-route ECO (release 1.4 goal) | one round of last fixes | one round: 563 diodes at the hard blocks, 4 antenna diodes, 523 buffers (492 beside macro pins on nets the diodes changed), 2 clock buffers, 17 delay cells, 5 resized | route-26, 35409d3 |
| slew, capacitance, fanout | Liberty's and the SDC's | pass at every corner and mode | route-26 sign-off, 35409d3 |
| clock-pin slew, port skew, port budgets, constraints and exceptions | as the limits | pass | route-26 sign-off, 35409d3 |
| parasitics of every loaded net | all | open, four analog port nets partly annotated ('tool:' row); `make analog-spef` passes all twelve analog nets | route-26 sign-off, 35409d3 |
| utilization | 53% | 51.9% at placement, 54.3% with macros at the end | route-26 (`make check-floorplan`; sign-off), 35409d3 |
| die | square, 6,220,000 to 6,390,000 um2 | 2,496 um square, 6,230,016 um2 | route-26 (`make check-floorplan`), 35409d3 |
| floorplan, pad order, scan chains, spare clusters | as the plan | pass | route-26 (`make check-floorplan`), 35409d3 |
| global-route overflow, router markers, antennas (timer's check) | 0 | overflow 0, 0 router markers, antenna passes | route-26 sign-off, 35409d3 |
| antenna rules on the sealed GDS with the gates inside the blocks, each gate protected only from the metal that joins it to a diffusion | ratio at most 200 (technology LEF) | missed: 4 gates on two cell inputs, 525.5 on Metal3 (`_39995_` B_N, a converter output; the converter is empty in the GDS) and 200.4 on Metal4 (`_63670_` A); the routed base before the ECO: 46 gates, three of them inside SRAMs at up to 221.4 | route-26 (`make antenna-gds`), 35409d3; base: route-25 |
| routing (opens, shorts), LVS | clean | clean | route-26 sign-off, 35409d3 |
| DRC (KLayout, main, density and extra rules) | clean | 0 violations | route-26 sign-off, 35409d3 |
| static IR drop per rail | 3% | VDD 0.40%, VSS 0.35%, avdd 0.46%, avss 0.56% | route-26 sign-off, 35409d3 |
| current per grid segment | technology LEF's DC limits | worst segment at 38.0% of its limit (VDD on Metal1) | route-26 (`make ir-limits`), 35409d3 |
| full-load power (sign-off workload, typical) | recorded | 103.7 mW | route-26 sign-off, 35409d3 |
| idle power | at most 15% of full load | 4.7% (1.486 of 31.283 mW of standard-cell power) | route-26 (`make idle-power`), 35409d3 |
| clock wire beyond each net's pin box | release 1.1 goal: at most 10% of clock wire | 12.7%, goal not met | route-26 (clock wire report), 35409d3 |
| SRAM pins only at clk edges, through chip resets | pass | pass (midreset, keep) | route-26 (`make sram-pin-check`), 35409d3 |
| scan shift, four chains | pass | pass at 50 ns | route-26 (`make scan-shift`), 35409d3 |
| four-state reset check | no unknown control output | pass on the RTL and the routed netlist | route-26 (`make xcheck`), 35409d3 |
| capture-mode timing | >= 0 | pass at the slow and fast corners | route-26 (`make capture-timing`), 35409d3 |
| hand-off views read back | pass | pass in func, shift and capture at the slow, typical and fast corners; `make handoff-check-bad` fails as it must | route-26 (`make handoff-check`), 35409d3 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | 33,537 logic cells and 382 spare cells (33,919 with them), 46,389 placed cells | route-26 sign-off, 35409d3 |

Figures rest on the abstract views of the SRAMs and the converter, and the
converter's supply current (1 mA) is an estimate of its views. The flow's own
figures use its nominal extraction and are estimates, while sign-off extracts
its own. doc/results.rst holds route-26's whole sign-off by mode and corner,
and runs/route-25.rst records route-25 and route-26 and the antenna check's
markers. The routed base is route-22's to route-24's byte for byte.

## What is closed and what is open

Closed in release 1.7: antenna protection at the hard blocks. The
post-route ECO gives every signal input of an SRAM, of the converter and of
a pad a diode near the pin, and every cell input that such a block's output
drives a diode near that cell, unless a diode or a driver of the net already
stands within 50 um (563 diodes in route-26). `make antenna-gds` runs the
kit's antenna deck changed so that a gate is protected only from the metal
layer that joins it to a diffusion, on the sealed GDS with the gates and
wires inside the SRAMs and pads; it marked 46 gates on the routed base,
three of them inside the gain, macrocode and bank 3 SRAMs, and marks 4 gates
on two cell inputs after the ECO, none inside an SRAM (open below).
`make antenna-gds-bad`, in CI, shows it marking the gates of a generated bad
input. The ECO's clock-leaf pass now skips antenna cells.

Closed in release 1.6: the TDM port keeps the received slot 0 word behind
its request in a held word that only the chip reset clears, so a port reset
at the bit clock that raises the request no longer hands a word of 0 to
`CTRL.rx_mix`; a bench case in the `tdm` run fails on release 1.5's RTL and
passes on this one; a new layout (route-24) whose post-route ECO needed one
round and whose sign-off stands at SIGNOFF OPEN on the parasitics 'tool:'
row alone, with every project check passing and the hand-off read-back
passing in every mode and corner; and the idle-power check, which now drops
the bench's real variables from its activity dumps, since the timer's dump
reader stopped on them.

Closed in release 1.5: the RTL repairs of its release notes (resets that
change the converter's and the TDM port's pins only at their falling edges
and the SRAMs' pins only at clk edges, assertions whose history stops at a
reset, every window step guarded against history writes, `EXPONENT` cleared
with the rings), with a bench case for each that fails on release 1.4's RTL,
the SRAM pin check, the specification's corrections, and a new layout in
which the routed base met its target, the post-route ECO needed one round,
every project check passed and sign-off stands at SIGNOFF OPEN on the
parasitics 'tool:' row alone; the hand-off read-back now traces a pin's
sources through gates, and passes in every mode and corner. Release 1.4's content stays: the
specification with the spare-cell plan, the interface specification, the pad
order and the integration notes, the reference model and its cases, the full
RTL at `NUM_CMUL` = 2, the self-checking bench with twelve runs, the mutant
proofs and scratch runs, the converter's views, the constraints of the func,
shift and capture modes, the flow from synthesis to a routed, sealed and
filled GDS with 382 spare cells, and the hand-off views. Release 1.3's ECO
scripts and patch are kept in eco/release-1.3, outside the build and CI;
they run at commit 33fefa7. CI (`.ci/run`) passed on a clean clone of 2f7ae04
with an empty HOME, in 23 minutes; the commits after it change one comment
of flow/block_diodes.tcl, the README and a run record.

Open:

- `make antenna-gds` marks 4 gates on two cell inputs of route-26 (runs/route-25.rst):
  - `_39995_` input B_N, on the converter's `mic1_data[4]`, 525.5 on Metal3
    against 200. The route runs on Metal2 and Metal3 alone from the
    converter's pin to the cell, so the converter's own driver joins the
    gate by Metal3 once its layout is merged, if that driver joins its pin
    at Metal2 or below; the GDS holds no converter layout. The net's diode
    stands 11 um from the cell, where the legalizer found room, and the
    router joined it through a Metal4 jog, above the gate's Metal3 wire.
  - `_63670_` input A, an ordinary net from a `buf_1` 300 um away, 200.4 on
    Metal4 against 200. The timer's antenna check puts it under its limit,
    so `repair_antennas` gave it no diode, and in a trial run
    (antenna-trial-1) `-ratio_margin 10` left it as it was.
- Near an SRAM's pin edge the rows are full, so the legalizer places a
  block diode up to about 100 um from its place, and the router chooses the
  layer at which a diode joins its net; neither is checked except by `make
  antenna-gds` on the result.
- The block diodes change about 500 SRAM input nets, and the ECO's rule for
  macro inputs on changed nets gives each a `buf_4` beside the pin (492 in
  route-26), which added most of the 10,136 um2 of cell area over release
  1.6.
- The routed base (route-22 to route-25, byte for byte) misses the release
  1.4 goal in the flow's report (setup -1.12 ns against -0.087 ns; route-21
  met it at +0.47 ns). Two nets from
  the sequencer's `pass` decode to bank port 0's address register, each
  about 235 um by its pin box and driven by a 1x cell, were routed round
  bank 3 over 776 and 778 um, with slews of 3.49 and 2.18 ns, where global
  route gave them no slew miss. The post-route ECO buffers them in its one
  round, and sign-off's setup is +0.045 ns. Why detailed routing detours
  where global route did not was not analysed.
- The `tdm` run's test-mode case leaves test mode at a clock phase that it
  waits for, and in test mode the TDM port counts on with `tdm_din` low. A
  wait of more than about 30 clk cycles lets the port complete a slot of
  zeros, which the case then reports as a wrong receiver word. The case
  passes in this release; a draft of the port-reset case that shifted the
  run's timing made it fail.
- Sign-off reports four analog port nets (`vref`, `mic_bias`, `rcv_p`,
  `rcv_n`) partly annotated at every corner, because it counts the pin of
  each bond pad's cover cell, which joins the pad by abutment and has no
  wire, on nets that do have a wire to the converter. The four microphone
  port nets, which have no wire since release 1.4, are no longer named. The
  'tool:' row has stood with sign-off 1.6d since route-9 and keeps the
  design at SIGNOFF OPEN, while `make analog-spef` stands in and passes all
  twelve analog nets.
- The bench does not reproduce the power-up case of `pass_order_check` (a
  twiddle write after power-up, 120 seeds), and its SRAM cases cannot fail
  in zero-delay simulation without the bound monitor, which runs only in
  `make sram-pin-check` because sign-off's bench admits no bind.
- The `midreset` run masks the sticky bits of `STATUS` after a core reset,
  so the bench does not check that they are kept, as the interface
  specification now states.
- The core reset's minimum of 25 `clk` cycles is not tested at that length:
  the bench sets and clears it by SPI frames, microseconds apart.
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
  missed at 12.7% in route-26 and route-24 (12.6% in route-21 and route-20, 12.7% in route-17). In route-17, nets at most 50 um beyond
  their box, the Steiner length of leaf nets of about seven pins, hold 8.8%
  of the clock wire, and 48 longer nets 4.0%, led by the pad branch's first
  net (435 um) and a leaf of `clock_south_mac` (428 um).
- The bench's RTL simulation figure is a wall-clock time, near the 40 s that
  sign-off advises, and above it in route-24 (56.8 s beside sign-off's other checks at eight jobs; 29.3 s in route-26, 41.8 s in route-23, 37.2 s in route-21, 33.1 s in route-20), and the
  twelve runs are sign-off's limit, so a later case must join an existing
  run.
- The routed base has slew misses in the flow's report on six nets, each
  driven by a 1x cell across a pin box of 218 to 368 um (up to 3.49 ns
  against 2.507 ns; the first of the two detours above is one of them), and
  on two data pins of bank 3 (0.46 and 0.40 ns against 0.38 ns); the ECO
  repairs them. Why repair before routing left 1x drivers on such nets was
  not analysed.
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
| `make test` | model self-test, the multiplier's unit test, the saturation-bit proof, the mutant proofs of the gain write-through, the multiplier units' load, bank 2's read hit and the access gate's reset term (about five minutes), the analog-parasitics check's self-test, then `signoff run signoff/wola_chip.toml --only lock,design,bench,coverage,mutants` on rtl/ and `make sram-pin-check` (the test command) |
| `make sram-pin-check` | the bench with a monitor bound to the SRAM models, in the runs with chip resets between clk edges (`midreset`, `keep`), which fails on any SRAM pin change away from a clk rising edge; part of `make test` and `make signoff` |
| `make mutant-proof-drain` | the proof that the sequencer's drain-exponent mutant changes no output (SymbiYosys, about ten minutes; outside `make test`) |
| `make mutant-proof-status-mem-req` | the seven proofs that the status gate's enable without `mem_req_q` changes no output (about three and a half minutes; outside `make test`) |
| `make scratch-runs` | the bench on copies of the repository with one edit each from tests/scratch_edits.tsv, gate enable terms and mutants, with the runs that fail (about 17 minutes at `SCRATCH_ARGS="-j 3"`) |
| `make cases` | rewrites tests/cases from the reference model |
| `make place`, `make route`, `make finish` | the flow with OpenROAD-flow-scripts, into build/flow (variant `base`) |
| `make datapath-image` | the placed datapath, each complex multiplier in its own colour |
| `make eco`, `make sealed-gds` | the post-route ECO in rounds (variants `eco_round_1`, `eco_round_2`, the kept one copied to `eco`), then seal ring and fill |
| `make pad-protection` | resistor, noise, pole and leakage of the analog pad's secondary stage from the kit's netlists and models (ngspice) |
| `make signoff` | the base, the post-route ECO and the seal and fill, then `signoff run signoff/wola_chip.toml` and the project's checks (check-floorplan xcheck sram-pin-check scan-shift idle-power ir-limits capture-timing analog-spef pad-protection antenna-gds-bad, and antenna-gds beside them); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff`, `make handoff-check HANDOFF_DIR=build/handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each mode into build/handoff, then each read back once; the timing read-back excuses a pin whose every source, traced through gates whose inputs case analysis does not disable, is a bounded port or the converter held in test mode |
| `make results RUN=... COMMIT=...` | doc/results.rst from a whole sign-off's output |
| `make pad-table` | doc/pads.rst from flow/pads.tsv, the one pad list that the ring and the floorplan check read |
| `make ci-place check-floorplan early` | the flow's constraint and supply checks, the floorplan, pad-order and scan check, and `signoff --early` |
| `make xcheck scan-shift idle-power ir-limits capture-timing analog-spef` | the project's own checks on the RTL, the final netlist and sign-off's extraction; idle-power also splits each window's power by clock branch and by unit |
| `make bank-row-image` | the placed lower bank row with the channel above it |
| `make spare-image` | the placed spare cells, each cluster in a colour of its own |
| `make antenna-gds` | the antenna rules on the sealed GDS with the gates and wires inside every cell and block, each gate counted as protected only from the metal layer that joins it to a diffusion: a copy of the kit's antenna deck with that change, written into build/checks (KLayout, 16 to 23 minutes at four threads) |
| `make antenna-gds-bad` | the same check on three generated gates on 200 um Metal3 wires, which must mark the gate with no diffusion and the one whose diffusion joins through Metal4, and not the one joined at Metal1; in CI |
| `make check-floorplan-bad` | the floorplan check on a copy of the placed database without the TDM spare cluster, which must fail |
| `make handoff-check-bad HANDOFF_DIR=build/handoff` | the timing read-back at the fast corner in shift mode on a copy of the views whose constraints drop the bound on `rst_n`, which must fail on the 32 microphone capture registers |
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
| eco/release-1.3/ | release 1.3's ECO scripts, patch and sign-off configuration, kept outside the build and CI; they run at commit 33fefa7 |
