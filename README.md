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

The picture is the routed chip of run route-5 after the post-route ECO
(base of commit afe9f3a, ECO and GDS of commits 00891d5, 803b738 and
e6c91d2). **The design is not signed off.** The whole sign-off
(`make signoff SIGNOFF_ARGS=--record`, which runs `signoff run
signoff/wola_chip.toml` on the sealed and filled GDS and then the project's
own checks) ran on route-5 at commit 803b738 and ends SIGNOFF FAIL: 23 checks pass, routing fails (it had no pending row then; the row was added after the run), and drc, parasitics, slack, clocks and electrical are open; every
check that fails stands in `signoff/pending` with its figure.
runs/signoff.csv holds that run's figures and runs/signoff-route-5.rst its
lines.

**RTL freeze:** the RTL is frozen at commit d616f86. A later RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 (`bench_hop_cycles`) | whole sign-off, 803b738 |
| bench runs on the RTL | all pass | 9 of 9 | whole sign-off, 803b738 |
| coverage | 90% of lines and branches | passes | whole sign-off, 803b738 |
| mutants | as the lock's bars | 27 of 31 (1 equivalent) and 16 of 22 (2 equivalent) caught; 7 survivors, listed below | whole sign-off, 803b738 |
| gate simulation, equivalence, RTL match, crossings, structure | pass | pass (gate simulation 18 of 18 runs on both netlists) | route-5 |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | -0.48 ns on 13 of 7,747 endpoints (complex multipliers); irq output -0.13 ns | route-5 |
| hold, every corner and mode | >= 0 | -0.37 to -0.38 ns on 70 to 258 endpoints (SRAM address and data pins) | route-5 |
| slew, capacitance, fanout | Liberty's and the SDC's | 38 pins over slew (4.58 ns), 25 over capacitance (401 fF), one clock buffer with fanout 16 | route-5 |
| clock-pin slew at the typical corner, port skew | 150 ps; 1.5 ns (shift) | 591 ps on 9 of 3,640 pins; 1.81 ns at tdm_dout in shift | route-5 |
| port budgets, constraints and exceptions | as the limits | sdc, constrained, exceptions and corners pass | route-5 |
| parasitics of every loaded net | all | the eight analog terminal nets reported unannotated (bond-pad pins) | route-5 |
| utilization | 53% | 53.9% at placement | route-5 (`make check-floorplan`) |
| die | square, about 2,500 um | 2,496 um, core 1,770 um | route-5 |
| global-route overflow, router markers, antennas | 0 | 0, 0, 0 (check_antennas) | route-5 |
| routing (opens, shorts), LVS | clean | LVS passes (27 of 27 items); routing: no open or short, but 8,934 Metal2, 661 Metal3 and 156 Metal4 min-area and 6 Metal2 spacing markers, the router's patches lost when the ECO wrote its database after extraction | route-5 |
| DRC (KLayout, main and density rules) | clean | density rules pass (Metal1 to Metal5 at 43.9% to 55.3% of the die, no window under 25%); min-area markers (M2.d 36,421, M3.d 3,854, M4.d 994) and 3 M2.b spacing markers, from the same lost patches | route-5 |
| static IR drop per rail | 3% | ir passes; `make ir-limits`: VDD 0.56% (6.70 mV), VSS 0.45% (5.45 mV) | route-5 |
| full-load power (sign-off workload, typical) | recorded | 145.2 mW (power passes) | route-5 |
| idle power | at most 15% of full load | 12.7% (4.965 of 38.982 mW of standard-cell power) | `make idle-power` on route-5 |
| scan shift, four chains | pass | pass (4 chains of 910 registers) | `make scan-shift` on route-5 |
| four-state reset check | no unknown control output | passes on the RTL and the routed netlist | `make xcheck` on route-5 |
| capture-mode timing | >= 0 | setup +4.6 ns; hold -0.415 ns (SRAM addresses), between clock domains -0.289 ns (host read word into the SPI shifter) | `make capture-timing` on route-5 |
| current per grid segment | technology LEF's DC limits | pass (worst Metal1 rail at 34% of its limit) | `make ir-limits` on route-5 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | 25,189 / 34,063 / 43,090 core cells (Yosys, typical library, no buffers); 2 kept; size check passes (at most 62,000 core cells) | engine synthesis, 13456d2; route-5 |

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
idle power, and the current-limit and capture-timing scripts; the whole
sign-off in both modes at every corner, recorded in runs/signoff.csv.

Open (each in `signoff/pending` with its figure and cause):

- Setup misses by 0.48 ns on 13 endpoints and hold by 0.38 ns on up to 258,
  and slew, capacitance and clock-pin slew exceed their limits on a few dozen
  pins. The post-route ECO met setup and hold on the routed wires, but it has
  to route every net again afterwards, which undid part of its repair; an
  ECO that keeps the untouched wires is the next step.
- Sign-off reports the eight analog terminal nets unannotated: their bond
  pads' pins are not in the extracted networks.
- Routing min-area and spacing markers and the matching DRC min-area markers:
  the ECO stage wrote its database after its closing extraction, which drops
  the router's patches; the script is fixed (commit b9f3e51) but route-5 was
  made before it.
- Capture-mode hold misses on the SRAM address paths and, between clock
  domains, from the host read word into the SPI shifter (-0.29 ns) and from
  CTRL.tdm_enable into its tdm_bclk synchronizer (-0.22 ns); the flow
  repairs hold in func and shift only.
- `make signoff` has run on results built from committed files in this
  build folder, with some stages restarted after script fixes (see
  runs/route-5.rst); it has not run in one piece from a clean checkout.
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
| `make test` | model self-test, then `signoff run --only lock,design,bench,coverage,mutants` (the test command) |
| `make cases` | rewrites tests/cases from the reference model |
| `make place`, `make route`, `make finish` | the flow with OpenROAD-flow-scripts, into build/flow (variant `base`) |
| `make eco`, `make sealed-gds` | the post-route ECO (variant `eco`), then seal ring and fill |
| `make signoff` | the sealed GDS, then `signoff run signoff/wola_chip.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff |
| `make ci-place check-floorplan early` | the flow's constraint and supply checks, the floorplan and scan check, and `signoff --early` |
| `make xcheck scan-shift idle-power ir-limits capture-timing` | the project's own checks on the final netlist |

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
