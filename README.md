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
final report draws it. Release 1.3 changes only Metal3 beside the four
microphone pads, which runs/padres-close-up.png shows.

**The design is not signed off.** The targets table gives the figures of
release 1.3, from run **route-16**: `make signoff SIGNOFF_ARGS='-j 8
--record'` in one piece, in a clean clone of commit 6bc9064 with an
empty build folder and a HOME of its own: synthesis to the routed database,
the post-route ECO's two rounds and the seal and fill of release 1.2, then
release 1.3's metal-only ECO on that database with its own seal and fill,
the whole sign-off of release 1.3 and every project check
(runs/route-16.rst, runs/signoff-route-16.rst). `make` ended with status
0. Sign-off ended **SIGNOFF OPEN**: 29 checks
pass and the only open check is parasitics, on its 'tool:' row (the bond pad
pin of the eight analog port nets, below). Every project check passes. The
commits after 6bc9064 change the file that CI's placement check reads its
analog ports from (920a85f), documents and records; none of them is an input
of `make signoff`.

`signoff run signoff/wola_chip_eco.toml --release` on route-16's database
ends **SIGNOFF FAIL**, 30 checks passed, on the same parasitics row alone,
since the release bars admit no open row (runs/release-1.3.rst). `make
handoff` and `make handoff-check HANDOFF_DIR=build/handoff` on the same
database: HANDOFF CHECK PASSED in every mode at every corner.

Release 1.3 is a metal-only ECO on release 1.2's final database, made for
the protection of the converter's microphone inputs (Release 1.3 below).
Only the Metal3 mask changes. The releases, each buildable from its own
checkout:

| release | commit | figures from | what it is |
|---|---|---|---|
| 1.0 | 102ca41 | route-11 at ee451b1 | first sealed and filled chip |
| 1.1 | 330c8b7 | route-13 at 330c8b7 | idle power, clock tree round the bank rows, fill band round the converter |
| 1.2 | 609d696 | route-15 at d4e7362 | bench, cases and proofs; layout of release 1.1 |
| 1.3 | the commit that carries this README | route-16 at 6bc9064 | the microphone inputs through each pad's secondary protection, metal-only ECO |

**RTL freeze:** release 1.3's RTL is rtl/ with eco/padres.patch applied,
frozen at commit 139241b, whose message gives the reason: the microphone
inputs join each pad's `padres`. rtl/ itself is the RTL of releases 1.1
and 1.2, frozen at commit 531f7c9, and stays so, since make rebuilds release
1.2's database from it; make applies the patch to a copy (build/eco/rtl) for
the synthesis, the bench, the mutants and the checks of release 1.3. Release
1.1's RTL adds to release 1.0's (frozen at fbc029a) two changes, each with
its reason from the idle-power breakdown of route-11
(runs/idle-power-route-11.rst): the history and overlap-add SRAMs clocked
through gates of their own (commit 0927019), and `afe_if`, the host
bridge's status and counters and the host memory port clocked on their
events (commit 531f7c9). A later RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| hop length at `NUM_CMUL` = 2 | at most 2,600 cycles | 2,564 (`bench_hop_cycles`) | route-16 sign-off, 6bc9064 |
| bench runs on the RTL | all pass | bench passes, 17 of 17 items: 12 runs, `+test=midreset` and `+test=keep` among them; 37.0 s of RTL simulation, a wall-clock figure taken beside sign-off's other checks (22.5 s in route-15 with the same bench; sign-off advises under 40 s) | route-16 sign-off, 6bc9064 |
| coverage | 90% of lines and branches | coverage passes, 3 of 3 items (99.2% of lines, 98.4% of branches) | route-16 sign-off, 6bc9064 |
| mutants | as the lock's bars | mutants pass, 2 of 2 items (96.7% killed, 85% of control mutants); the four survivors (21, 93, 106, 108) are each proved to change no output by a project proof (Release 1.2) | route-16 sign-off, 6bc9064 |
| gate simulation, equivalence, RTL match, crossings, structure | pass | gate simulation 24 of 24 (the twelve runs on both netlists), equivalence 6 of 6, RTL match 7 of 7, crossings 16 of 16, structure 6 of 6 | route-16 sign-off, 6bc9064 |
| setup, slow corner, 8.68 ns with OCV and 0.26 ns uncertainty | >= 0 | +0.165 ns (func; `u_cmul.re_negative_q[3]` to `u_cmul.sum_im_q[13]` in complex multiplier 0); shift +4.35 ns | route-16 sign-off, 6bc9064 |
| hold, every corner and mode | >= 0 | +0.106 ns at the fast corner (func and shift); +0.233 ns slow, +0.147 ns typical | route-16 sign-off, 6bc9064 |
| slew, capacitance, fanout | Liberty's and the SDC's | electrical passes, 19 of 19 items, at every corner and mode | route-16 sign-off, 6bc9064 |
| clock-pin slew at the typical corner, port skew | 150 ps; 300 ps of the mean | clocks pass (19 of 19 items; sign-off's clock slew figure 106 ps); eight registers listed as clocked apart (three falling-edge, five on the pad branch) | route-16 sign-off, 6bc9064 |
| port budgets, constraints and exceptions | as the limits | sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3, corners 12 of 12 | route-16 sign-off, 6bc9064 |
| parasitics of every loaded net | all | the eight analog port nets reported partly annotated, each without its bond pad cover cell's pin (the 'tool:' item, open); the four new converter nets from `padres` are fully annotated; `make analog-spef` stands in and passes all twelve analog terminal nets (ports, pad, `padres` and converter pins) at every corner | route-16 sign-off, 6bc9064 |
| utilization | 53% | 51.8% at placement; 53.9% of the core with macros at the end (sign-off's figure) | route-16 (`make check-floorplan`; sign-off), 6bc9064 |
| die | square, 6,220,000 to 6,390,000 um2 | 2,496 um square, 6,230,016 um2, core 1,770 um | route-16 (`make check-floorplan`), 6bc9064 |
| global-route overflow, router markers, antennas | 0 | overflow 0 in the base's and both ECO rounds' global routes; 0 router markers; antenna passes | route-16 sign-off, 6bc9064 |
| routing (opens, shorts), LVS | clean | routing 6 of 6, LVS 27 of 27 (with the `afe_fill` cell), the four `padres` connections included | route-16 sign-off, 6bc9064 |
| DRC (KLayout, main, density and extra rules) | clean | drc passes, 3 of 3 items, 0 violations (818 bond-pad markers inside black boxes, which sign-off does not count) | route-16 sign-off, 6bc9064 |
| static IR drop per rail | 3% | ir passes; `make ir-limits`: VDD 0.42% (5.05 mV), VSS 0.35% (4.26 mV); the converter's avss 0.56% (sign-off) | route-16 sign-off, 6bc9064 |
| current per grid segment | technology LEF's DC limits | pass (worst: a Metal1 VDD rail at 34.2% of its limit) | route-16 (`make ir-limits`), 6bc9064 |
| full-load power (sign-off workload, typical) | recorded | 104.1 mW in all, of which 65.4 mW in the pads, 13.8 mW clock, 7.6 mW in the SRAMs and 1.2 mW leakage (sign-off's figures); release 1.2: 136.8 mW with 98.1 mW in the pads (the pad figure is an artefact of open `padres` pins, Release 1.3) | route-16 sign-off, 6bc9064 |
| idle power | at most 15% of full load (release 1.1 goal: 12%, with full load at most 37.38 mW) | 4.7% (1.485 of 31.714 mW of standard-cell power); release 1.0: 14.9% (5.586 of 37.383 mW) | route-16 (`make idle-power`), 6bc9064; equal to route-13's and route-15's |
| clock wire beyond each net's pin box | release 1.1 goal: at most 10% of clock wire | 13.3% (16,446 of 123,835 um, after the ECO); release 1.0: 32.8% (52,586 of 160,300 um); goal not met | route-16 (flow's final report, clock_wire.rpt, equal to route-13's), 6bc9064 |
| scan shift, four chains | pass | pass: 881 flops in each chain at 50 ns | route-16 (`make scan-shift`), 6bc9064 |
| four-state reset check | no unknown control output | passes on the RTL and the routed netlist | route-16 (`make xcheck`), 6bc9064 |
| capture-mode timing | >= 0 | setup +4.32 ns and hold +0.199 ns at the slow corner; setup +10.22 ns and hold +0.077 ns at the fast corner | route-16 (`make capture-timing`), 6bc9064 |
| metal-only change on release 1.2's database (release 1.3's own targets) | no cell added, removed, resized or moved; at most the eight nets of the four microphone pads rerouted; every layer but Metal3 unchanged | frozen passes, 21 of 21 items (ports, netlist with the thirteen touched names excepted, clock tree, placement, base layers, pins, outline, and Metal1, Metal2, Metal4, Metal5, TopMetal1, TopMetal2 and every via layer); goals: 0 cells added, removed, resized and moved, 8 nets rerouted | route-16 sign-off, 6bc9064 |
| sealed GDS against release 1.2's | no difference on any layer below Metal1, nor on passivation, pad opening and MIM | `make gds-compare` passes: every such layer equal; one mask changes, Metal3 (187.38 um2 in (383.49, 320.00; 804.20, 329.00) um) | route-16 (`make gds-compare`), 6bc9064 |
| cell count | nearest 31,000 of `NUM_CMUL` 1 to 3 | size check passes (2 of 2, at most 62,000 core cells); 33,786 logic cells and 45,175 placed cells at the end; 42,615 cells in synthesis | route-16 sign-off, 6bc9064 |

Figures rest on the SRAMs' and the converter's abstract views; the
converter's supply current (1 mA) is an estimate of its views. The flow's
own figures use its nominal extraction, so they are estimates; sign-off
extracts its own. doc/results.rst holds route-16's whole sign-off, by mode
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

## Release 1.1

Release 1.1 recovers idle power with margin, shortens the clock tree's
detours round the bank rows, keeps a band round the converter free of fill
and corrects the ECO's timing views, in one rebuild. **Its figures come from
commit 330c8b7** (route-13: `make signoff SIGNOFF_ARGS='-j 8 --record'` from
a clean checkout, in one piece, 3 h 18 min), with `signoff run --release`
and `make handoff handoff-check` on the same database. Release 1.0 is commit
102ca41 (figures from ee451b1, route-11).

- Whole sign-off: **SIGNOFF OPEN**, 28 checks passed, open: parasitics on
  its 'tool:' row, as in release 1.0 (runs/signoff-route-13.rst).
- Release bars: **SIGNOFF FAIL**, 29 checks passed, on the same parasitics
  row alone, since the release bars admit no open row (runs/release-1.1.rst).
- Hand-off views: `make handoff`, then `make handoff-check
  HANDOFF_DIR=build/handoff`, on route-13's database in its clone once
  `make signoff` had ended: HANDOFF VIEWS PASSED and HANDOFF TIMING PASSED
  in each mode at each corner, HANDOFF CHECK PASSED. No view is committed.
- Every project check passes (runs/route-13.rst).

Each change against release 1.0, with figures before (route-11, ee451b1) and
after (route-13, 330c8b7):

| change | commits | release 1.0 (route-11) | release 1.1 (route-13) |
|---|---|---|---|
| idle power broken down by clock branch and unit in `make idle-power` | 0e29b55 | idle by branch: ungated 4.90 mW, pad registers 0.50 mW, trunk 0.11 mW | ungated 0.84 mW, pad registers 0.46 mW, trunk 0.11 mW |
| clock gates for the history and overlap-add SRAMs, `afe_if`, the host bridge's status and the host memory port | 0927019, 531f7c9 | idle 5.586 / full load 37.383 mW of standard-cell power, 14.9% | idle 1.485 / full load 31.714 mW, 4.7% (goal: at most 12% with full load at most 37.38 mW: met) |
| clock power (`make idle-power`, clock trees) | as above | 3.990 mW idle, 18.243 mW full load; sign-off's clock power 18.0 mW | 1.301 mW idle, 14.071 mW full load; sign-off's 13.8 mW |
| the gap between banks 2 and 3 at 160 um and blocked, a blocked channel between the twiddle and gain SRAMs, each clock branch split at the bank row | 9a6f367 | clock wire 160,300 um, 52,586 um beyond the pin boxes (32.8%) | 123,835 um, 16,446 um beyond (13.3%); goal 10% not met (below) |
| routed clock wire against each net's box in the flow's final report | 142609d | no report | clock_wire.rpt and the summary lines in each final report |
| a band round the converter's outline free of fill; the analog pads' protection in the integration notes | 3ce55f1 | fill up to the outline | no fill within 1.0 um (Metal1 to Metal5, MFil.d), 4.9 um (TopMetal, TM1Fil.d and TM2Fil.d), 1.5 um (Activ, AFil.i) and 1.1 um (GatPoly, GFil.d to f); drc, density and LVS pass |
| the ECO's shift and capture repairs on fresh estimates of changed nets; generated clocks repaired, and rounds checked, one corner a session; cells counted by master | ca8c195 | 1,001 and 438 STA-1651 warnings in rounds 1 and 2; round checks with both corners loaded | 0 warnings; each check one corner a session |
| the ECO's slew buffer beside a driver with no larger size | 330c8b7 | route-12 left 3 slew pins over the limit (electrical failed) | 0 slew and 0 capacitance violations; electrical passes |
| cells the ECO added (both rounds) | all of the above | 394 delay cells, 111 buffers, 25 antenna diodes, 13 resized | 111 delay cells, 141 buffers, 29 antenna diodes, 27 resized |
| cells and area | all of the above | 45,911 placed cells, 649,236 um2, 54.3% of the core with macros | 45,175 placed cells, 637,860 um2, 53.9% |
| full-load power (sign-off) | all of the above | 143.7 mW | 136.8 mW |

Worst slacks by mode and corner, ns (sign-off; capture from `make
capture-timing` on sign-off's extraction):

| mode, corner | release 1.0 setup / hold | release 1.1 setup / hold |
|---|---|---|
| func, slow | +0.089 / +0.275 | +0.165 / +0.233 |
| func, typical | +3.179 / +0.183 | +3.460 / +0.147 |
| func, fast | +4.976 / +0.062 | +5.136 / +0.106 |
| shift, slow | +4.682 / +0.275 | +4.354 / +0.233 |
| shift, typical | +8.377 / +0.183 | +8.180 / +0.147 |
| shift, fast | +10.365 / +0.062 | +10.242 / +0.106 |
| capture, slow | +4.652 / +0.260 | +4.322 / +0.199 |
| capture, fast | +9.989 / +0.015 | +10.218 / +0.077 |

The thin figures of release 1.0 rise: func setup at the slow corner from
+0.089 to +0.165 ns, hold at the fast corner from +0.062 to +0.106 ns and
capture hold at the fast corner from +0.015 to +0.077 ns. Other slacks
fall, with room to spare. Hold at the slow and typical corners (+0.233 and
+0.147 ns) now ends on the history SRAM's data input
(`u_afe_if.hist_wdata[20]` to `u_hist` A_DIN[20]), whose clock pin the new
`u_gate_hist` drives; that path was not analysed further. Setup at the slow
corner in shift and capture (+4.354 and +4.322 ns, 0.33 ns lower) is the
output path from tdm_dout's falling-edge launch register to its pad: in the
capture report that register's clock passes the ungated branch's tree below
the bank row, the TDM multiplexer and the TDM leaf that runs 1.3 mm beyond
its box, and arrives 4.65 ns after the clock edge. Route-11's arrival at that
register was not read for comparison.

**Goal missed: clock wire beyond the pin boxes at most 10%.** The best
routed figure is 13.3% (route-13, and route-12 before it), from 32.8%.
Four trials at global route, each from a cause read in the congestion map
and the routed clock nets, are in runs/route-12.rst and runs.csv (grt-1 to
grt-5): the blocked gap alone (29.1% of clock guides), the split clock trees
with a blocked channel under the gap (12.5%, kept), the TDM bit clock split
as well (13.4%: its detour went, but two gate branches' feed nets then ran
round bank 2), and leaf clusters of 4 sinks (10.6%, with 8% more clock wire
and setup at global route 0.34 ns worse; not kept). What limits it: in
route-13, 10.4 mm (8.4% of clock wire) lies on nets each 50 um or less
beyond its box, the Steiner length of multi-pin nets over their half
perimeter, which only smaller clusters shorten, at the cost of more wire and
buffers; the other 6.0 mm is on 47 nets, led by the TDM leaf to tdm_dout's launch register at the north-east corner
(1,340 um beyond its box), the pad branch's first nets (clock_pad 509 um,
its chain nets 312 and 194 um) and the nets that cross the bank row, which
compete with about 340 signal nets for the gap.

## Release 1.2

Release 1.2 answers the surviving mutants of sign-off's draw with new bench
cases or proofs, checks the history ring gate's read flag, and shortens the
bench. **Its figures come from commit d4e7362** (route-15: `make signoff
SIGNOFF_ARGS='-j 8 --record'` from a clean checkout, in one piece, 2 h 02
min, status 0), with `signoff run --release` and `make handoff
handoff-check` on the same database. The RTL, the flow and the layout are
release 1.1's. The release is commit 609d696; releases 1.1 (330c8b7) and
1.0 (102ca41) stay as they were. Its sign-off configuration is
signoff/wola_chip.toml, which now takes its shared settings from
signoff/wola_chip_common.toml.

- Whole sign-off: **SIGNOFF OPEN**, 28 checks passed, open: parasitics on
  its 'tool:' row, as in releases 1.0 and 1.1 (runs/signoff-route-15.rst).
- Release bars: **SIGNOFF FAIL**, 29 checks passed, on the same parasitics
  row alone (runs/release-1.2.rst).
- Hand-off views: `make handoff`, then `make handoff-check
  HANDOFF_DIR=build/handoff`, on route-15's database in its clone once
  `make signoff` had ended: HANDOFF VIEWS PASSED and HANDOFF TIMING PASSED
  in each mode at each corner, HANDOFF CHECK PASSED. No view is committed.
- Every project check passes in the run, idle power among them: 4.7%,
  1.485 of 31.714 mW (runs/route-15.rst).
- Route-14, the first whole run of release 1.2 (commit 4605c5c, 2 h 43 min),
  gave the same figures but ended with status 2, since its idle-power check
  could not compile the bench's new include files; commit e2f8f51 mended
  the check, and route-15 is the run in one piece after it. Route-15's
  final ECO database and netlist are route-14's to the byte, and every
  sign-off figure is route-14's but the wall-clock times
  (runs/signoff-route-15.rst).

Each change against release 1.1, with figures before (route-13, 330c8b7)
and after (route-14, 4605c5c, and route-15, d4e7362, which give the same
figures but the run times):

| change | commits | release 1.1 (route-13) | release 1.2 (route-14, route-15) |
|---|---|---|---|
| the interface specification gives the clk edge at which a host write lands against a chip reset, the working banks through both resets, and when the core reset can meet what | ed9fb24, 56eccee, 4605c5c | outcomes unsaid | specified and checked by the new runs |
| `+test=midreset`: chip and core resets in the middle of host writes and reads, passes, TDM frames, converter words and a clear; a host write swept against the chip reset by clk cycle | 56eccee | mutant 18 survives | mutant 18 caught (midreset) |
| `+test=keep`: a hop cut by either reset in its inverse passes, twiddle and gain words rewritten, then a program that reads the kept buffer; a window whose last taps are not zero (case `gates`) | c4473c2 | mutants 26, 94 and 99 survive; no case needs `hist_read_q` | all three caught (keep); the gate enable without `hist_read_q` fails keep |
| proofs that a mutant changes no output: gain write-through (21), bank 2's read hit (106), a multiplier unit's load (93, both units), in `make test` | 7df9a9f, 5744540 | reasoning only | each proof passes, and each fails on a nearby mutant |
| scratch runs: the bench on copies with one edit, for every term of the ring, sample, status and access gate enables and each survivor (runs/scratch-runs.rst) | c0f0f35 | on release 1.1's bench 3 of 22 terms seen by no run (`hist_read_q`, the status gate's `mem_req_q`, the access gate's `reset_open_q`) and every survivor missed | 20 terms caught by a run; `mem_req_q` and `reset_open_q` proved to change no output (`make mutant-proof-status-mem-req`, `make mutant-proof-access-reset-open`) |
| each run loads only the words that its hops read; faster strobes in progmute and tones; one stream per reset in resets; shorter bit-clock stretches in tdm | e3b1f15 | 10 runs, 77.1 ms simulated | 12 runs, 66.0 ms simulated for the first 11 |
| mutants killed (sign-off's draw, the same 50 mutants) | all of the above | 90% overall (27 of 30), 75% of control mutants (15 of 20) | 96.7% overall (29 of 30), 85% of control mutants (17 of 20) |
| survivors of sign-off's draw | all of the above | 18, 21, 26, 93, 94, 99, 106, 108 | 21, 93, 106, 108, each proved to change no output by a project proof |
| coverage (sign-off) | | 99.2% of lines, 98.4% of branches | 99.2% of lines, 98.4% of branches |
| bench run time (sign-off's RTL simulation figure; gate simulation and mutants checks; wall-clock figures) | | 34.7 s; 590 s and 1,374 s | route-14: 35.6 s (12 runs); 619 s and 1,250 s. Route-15, with the same bench and no other job of the project beside it: 22.5 s; 417 s and 852 s |
| the idle-power check compiles the bench with its include folders from design.json | e2f8f51 | bench in two files | route-14's run failed at this compile (status 2); in route-15 it passes with route-13's figures (4.7%) |
| layout figures | none | route-13 | unchanged: the same routed base (sha1 a99d3c1c...), ECO rounds with the same checks (setup +0.165, hold +0.103 ns in round 2) |

## Release 1.3

Release 1.3 moves the four microphone inputs behind the analog pads'
secondary protection. Until release 1.2 every analog terminal joined the
`pad` pin of its `sg13g2_IOPadAnalog` cell, so the kit's series resistor
(`rppd`, 586.9 ohm) and the small diodes behind `padres` were unused and the
converter had to bring its own resistor and diodes ahead of every gate. The
microphone inputs are high-impedance inputs into the converter's
preamplifier gates, the kind of pin that stage is made for, so each chip port
stays on `pad` and the converter's pin now joins `padres` by a net of its own
(`afe_mic0_p` and the like). `vref`, `mic_bias`, `rcv_p`, `rcv_n` and the
analog supplies stay on `pad`, since the resistor would load the reference,
drop the bias supply and take part of the receiver drive. On the four
microphone pins the converter no longer needs a series resistor of its own,
but it still needs its diodes to `avdd` and `avss`, since the kit's diodes go
to the 3.3 V I/O rails (a finding of the change's review, in
doc/design_review.rst). The integration notes (Pad protection) give each pad's pin with its reason and the cost from
the kit's own views (`make pad-protection`): 3.10 nV/sqrt(Hz) of thermal
noise at 25 C and 3.60 at 125 C, 0.34 and 0.39 uV rms up to 12 kHz, a pole
above 520 MHz with the converter pin's 0.5 pF and the route's 12.5 fF, and
at most 2.5 nA of diode leakage at 125 C (1.5 uV across the resistor). The
converter's views give no input noise figure to set these against.

**Its figures come from commit 6bc9064** (route-16, above). It is a
metal-only ECO on release 1.2's final database, as the requirements ask of an
ECO: the frozen design's RTL and scripts stay as they are, and the ECO is a
script on their database, with its RTL change as a patch in eco/ and a
sign-off configuration of its own (signoff/wola_chip_eco.toml, with the same
limits, a `[frozen]` table and its own goals).

- RTL freeze: commit 139241b adds eco/padres.patch, the one RTL change.
  Nothing else in the RTL, the bench or the cases changes.
- Base: `make padres-eco` prints the checksum of eco/6_final.odb and stops
  unless it is release 1.2's. Route-16 printed
  `edc8bd95ad9f6a9861c51229d1b66dd0de07a01d`, the same database as
  route-14's and route-15's, rebuilt from this checkout's rtl/ and scripts.
- The ECO stage (flow/padres_eco.tcl, variant `padres`) keeps each
  microphone port's first 3 um of wire on `pad`, where its terminal lies,
  and draws the converter's net from the 0.5 um Metal3 edge of `padres` at
  that width to a 2 um jog 2 um above the port's stub, from where it follows
  release 1.2's route. No router runs and no cell moves. The flow's final
  report, GDS, seal ring and fill then run as for release 1.2, and the
  project's metal fill keeps its clearance from the new wires.
- The database against release 1.2's (sign-off's `frozen`): ports,
  netlist but for the thirteen names that the change touches (the four
  microphone ports, their pads and bond pads, and `u_afe`), clock tree,
  placement, base layers, pins, outline, and the wires, vias and fill of
  every layer but Metal3 are unchanged; 0 cells added, removed, resized or
  moved, and 8 nets rerouted.
- The sealed GDS against release 1.2's (`make gds-compare`, against the
  sealed GDS that the same make rebuilt from release 1.2's database, which
  equals route-15's file on every layer): every layer below Metal1 (Activ,
  GatPoly, Cont, implants, wells and markers, fill included) and the
  passivation, pad opening and MIM layers are equal, and metal differs only
  in a window beside the four pads (346, 300 to 824, 363 um). The masks that
  change:

| mask | change | why |
|---|---|---|
| Metal3 | 187.38 um2 of difference in (383.49, 320.00; 804.20, 329.00) um: 178.92 um2 of drawn metal (the four jogs and the removed 2 um of each old route) and 234.72 um2 of fill datatype | the new wires are Metal3, from the pads' Metal3 edge of `padres`, and the metal fill is redrawn round them |

  Every other mask is unchanged: Metal1, Metal2, Metal4, Metal5, TopMetal1,
  TopMetal2, Via1 to Via4, TopVia1 and TopVia2, and every front-end layer.
  `make gds-compare-bad`, which moves one Activ fill square by 0.1 um in a
  copy, was seen to make the compare fail on that layer alone
  (runs/gds-compare-bad.rst).

Each figure before (route-15, release 1.2 at d4e7362) and after (route-16,
release 1.3 at 6bc9064):

| figure | release 1.2 (route-15) | release 1.3 (route-16) | why |
|---|---|---|---|
| setup and hold, every mode and corner | func slow setup +0.165 ns, fast hold +0.106 ns, and the rest as in Release 1.1 | unchanged, every slack to the picosecond | the analog nets carry no timing arc |
| electrical, clocks, port budgets, crossings | pass | unchanged | as above |
| static IR drop, current limits | VDD 0.42%, VSS 0.35%, avss 0.56%; worst segment 34.2% | unchanged | the analog nets carry no current |
| idle power (standard cells) | 4.7%, 1.485 of 31.714 mW | unchanged | no standard cell changes |
| full-load power (sign-off) | 136.8 mW, of which 98.1 mW in the pads | 104.1 mW, of which 65.4 mW in the pads | below |
| wire length | 2,692,216 um, Metal3 1,059,144 um | 2,692,301 um, Metal3 1,059,228 um | 84.6 um of new Metal3 |
| wire capacitance, slow corner | 514.930 pF | 514.939 pF | the routes from `padres` |
| parasitics (sign-off) | 8 analog port nets partly annotated ('tool:' row) | the same 8 port nets; the 4 converter nets from `padres` fully annotated | below |
| analog parasitics (`make analog-spef`) | 8 nets | 12 nets, all pass; the converter nets 8.4 to 12.5 fF, each port stub 0.26 fF | |
| routing, LVS, drc, antenna, grid | pass | pass, with the four `padres` connections | |
| mutants (sign-off's draw) | 96.7%, 85% of control; survivors 21, 93, 106, 108 | the same draw, the same figures and survivors on the same lines | the patch changes no mutated line |
| bench, gate simulation, coverage, equivalence, RTL match | pass | pass on the patched RTL | |

Full-load power falls by 32.7 mW, exactly four times the 8.17 mW that
sign-off's power report gave each of the twelve analog pads in release 1.2.
That figure is switching power charged to the pad's open `padres` pin, which
has no activity from the bench and whose Liberty capacitance is the kit's
15 pF placeholder. Once the four microphone pads' `padres` joins a net, the
bench's activity (none) applies and their share goes. The other eight analog
pads still carry it (65.4 mW), so sign-off's pad power is an artefact of the
views, not a real load, in both releases.

The parasitics 'tool:' row was read again after the ECO. It names the same
eight port nets as before (`mic0_p`, `mic0_n`, `mic1_p`, `mic1_n`, `vref`,
`mic_bias`, `rcv_p`, `rcv_n`): each microphone port net now holds only the
stub from the pad pin to its terminal, and still has a wire, so its bond
pad's pin is still counted. The four new nets are fully annotated.

## What is closed and what is open

Closed for release 1.3 (figures from route-16 at 6bc9064): the
metal-only ECO that moves the four microphone inputs to each pad's `padres`
(eco/padres.patch, flow/padres_eco.tcl), on release 1.2's database with its
checksum checked, its own sign-off configuration with a `[frozen]` table and
goals, the GDS compare against release 1.2's with its bad-input run, and the
pads' protection and its cost from the kit's views in the integration notes
(`make pad-protection`); and, as in release 1.2, the
specification, the interface specification (now also the clk edge at which a
host write lands against a chip reset, the working banks through both
resets, and when the core reset can meet what), the pad order, the
integration notes with the analog pads' protection, the results and the
review table with each surviving mutant's case or proof (doc/); the
bit-exact reference model, with a hop cut by a reset, and its cases; the
full RTL at `NUM_CMUL` = 2, frozen at 531f7c9; the self-checking bench with
twelve runs, among them `+test=midreset` (chip and core resets in the middle
of every activity) and `+test=keep` (the working banks through a reset, and
the ring gates' read flags); the mutant proofs (`make mutant-proof-*`) and
the scratch runs of the bench against one-line changes (runs/scratch-runs.rst);
coverage and mutants in CI; the converter's LEF and Liberty; the constraints
of the func, shift and capture modes; the flow from synthesis to a routed,
sealed and filled GDS (pad ring placed from one pad table, macro placement
with a blocked gap between banks 2 and 3 and a blocked channel between the
twiddle and gain SRAMs, power grid, pad registers, each complex multiplier
placed in a region of its own, clock tree with a buffer per SRAM clock pin,
each branch split at the bank row, and a branch of its own for the ungated
branch's pad registers, four stitched scan chains, the analog terminals and
converter supplies on their own Metal3 routes, the post-route ECO in rounds
with sign-off's extraction, one corner a session for generated clocks and
round checks, the project's metal fill with a band round the converter's
outline and the fill over the outline in a cell of its own, `afe_fill`); the
clock wire report; the floorplan and pad-order check, the four-state reset
check, the scan shift simulation, idle power with its breakdown by branch
and unit, the current-limit, capture-timing and analog-parasitics scripts;
the hand-off views and their read-back check; setup, hold, the electrical
limits, the clock checks, drc, LVS and every other sign-off check but the
'tool:' row, at every corner and mode, in one `make signoff` from a clean
checkout (route-16, status 0). CI (`.ci/run`) passed on clean clones of
920a85f and 5849807 with an empty HOME, in 16 minutes each; the commit
after them changes only this README.

Open:

- Sign-off reports the eight analog port nets partly annotated at every
  corner: the pin left without parasitics is that of the bond pad's cover
  cell (`IO_BOND_u_pad_mic0_p/pad` and the like), which joins the pad's own
  pin by abutment, while the SPEF holds each net's port, pad pin and
  converter pin. Sign-off passes nets whose pins all lie on pad and cover
  cells and that have no wire (the digital pads), but each analog net has a
  wire to the converter, so its cover-cell pin is counted. After release
  1.3's ECO each microphone port net keeps only a 3 um stub to its
  terminal, which is still a wire, so the same eight nets are named, and
  the four new converter nets are fully annotated. The pending row starts
  with 'tool:'; tried again with sign-off 1.6d on route-9, route-10,
  route-11, route-13, route-14, route-15 and route-16, with the same
  result. `make analog-spef` stands in and passes all twelve analog nets. This keeps sign-off at SIGNOFF OPEN and the release
  bars at SIGNOFF FAIL: the design is not signed off.
- Sign-off's own mutant analysis still counts 21, 93, 106 and 108 as
  survivors, since it does not read the project's proofs. Each is proved
  to change no output: `make mutant-proof-gain-write-through` (21),
  `make mutant-proof-cmul-load` (93, both multiplier units, since sign-off's
  text names `op_valid_q[0]` and its netlist mutates the register that the
  source calls `op_valid_q[1]`), `make mutant-proof-bank-read-hit` (106) and
  `make mutant-proof-drain` (108). The proofs cut the multipliers' carry-save
  trees out as functions that give equal rows for equal operands, and model
  the latch clock gates as enables with `scan_en` at 0; the comments in each
  miter give the reason. The proofs of 106 and of the status gate's
  `mem_req_q` term rest on assumptions that other proofs of the same target
  prove, partly in a cycle of proofs that each depend only on earlier
  clock edges.
- The clock wire goal of release 1.1 (at most 10% beyond the nets' boxes) is
  missed: 13.3% in route-13 to route-16 (the same clock tree), against 32.8% in
  release 1.0, after the four trials described under Release 1.1.
- The bench's RTL simulation figure is a wall-clock time: 35.6 s in
  route-14, 22.5 s in route-15 and 37.0 s in route-16, with the same bench
  (route-16 ran it beside sign-off's other checks at 8 threads). Judged by
  the highest figure it is under the 40 s that sign-off advises with 3.0 s
  left for later runs; the twelve runs are sign-off's limit, so a later
  case must join an existing run.
- Weaknesses found on the way:
  - Setup before the ECO is worse than in release 1.0 (-0.76 ns against
    -0.26 ns in the flow's report): placement repair buffers sit just below
    bank 3, so complex multiplier 0's operand nets run round the bank. The
    ECO's second round closes it (+0.165 ns at sign-off).
  - The ECO's first round in route-13 ended at -1.511 ns in its check; its
    own setup repair had judged the changed nets by wire load models
    (EST-0027), and the second round repaired the rest.
  - Route-11's run records count the hold buffers from the resizer's own
    message (187 and 16); the ECO's cell count since ca8c195 shows that
    round 1 added 378 delay cells on route-11's base.
  - The analog pads' diodes join each analog pin to `iovdd`, so a live
    `avdd` with `iovdd` down feeds the I/O ring; the integration notes ask
    the board to bring `iovdd` up no later than `avdd`. Eight terminals
    (`vref`, `mic_bias`, `rcv_p`, `rcv_n` and the supplies) still reach the
    converter with no series resistance, so the converter must bring its own
    secondary protection there. On the four microphone inputs the kit's
    secondary diodes go to `iovdd` and `iovss`, so they hold `padres` within
    a diode drop of the 3.3 V rails, not of `avdd`; where the preamplifier's
    gates cannot stand that, the converter must still limit the level.
  - Sign-off's `frozen` check names a changed connection by its instance,
    so its exceptions hold `u_afe` whole: the converter's other pins are not
    held by that item. Equivalence, the RTL match and LVS, which compare
    every connection, pass.
  - Sign-off's full-load power charges 8.17 mW to each analog pad whose
    `padres` is open (the kit's 15 pF placeholder capacitance with a default
    activity), 65.4 mW for the eight left in release 1.3; the figure is not a
    real load (Release 1.3).
  - Until commit f2c1b2f the three fill scripts stopped with `raise
    SystemExit("...")`, which `klayout -b` ends with status 0, so a fill step
    that could not run would have passed make; no such failure was seen in
    the recorded runs, whose sign-off drc and density passed.
  - The GDS compare does not compare text labels.
  - The final DEF lists the four new converter nets, like the eight analog
    port nets before them, without their pad and converter pins, which are
    marked special; the database, the netlist and the SPEF carry them. A
    tool that reads the DEF alone sees the analog nets unconnected.
  - The fill band round the converter was tested on a copy of route-11's
    layout with a stand-in converter merged (the kit's fill-rule tables gave
    0 markers against 1,408); in route-13 sign-off's drc, with the converter
    a black box, passes.
  - Some outcomes stay unspecified, and the cases accept either: whether a
    converter strobe that meets a reset gives a zero receiver word or none,
    and the sticky bits of ``STATUS`` after a core reset, which
    ``test=midreset`` masks.
  - The keep case rewrites 8 twiddle and 8 gain words after each reset, not
    the whole memories, to stay within the run-time advice; that is enough to
    run the datapath clock while the sequencer is halted.
  - Which alignment of the reset exposes a mutant in the keep case depends
    on the phase of the butterflies: mutant 99 was seen to fail at 800
    cycles for the core reset and at 799 for the chip reset, and 26 and 94
    first fail at 799 for the core reset. The case keeps both alignments of
    each reset for that reason.
  - The `duplicates` tool lists three small repeated blocks that are left as
    they are: the reading of flow/pads.tsv in pad_ring.tcl and
    check_floorplan.tcl, the constraint and parasitics set-up shared by
    handoff_timing.tcl and capture_timing.tcl, and the grouping of loads by
    position in the ECO's clock split and its pad-input split (the clock
    split keeps the column grouping that its trees were built with). Since
    release 1.0 it also lists the two driver walks in the idle-power unit
    breakdown (scripts/idle_power.tcl, one spreads a unit from named cells,
    the other takes it from an assigned driver) and the two ring gates'
    instances and read flags in `wola_core`, left as they are. Release 1.2
    adds the mutant proofs' miters, whose port lists repeat those of the
    units they instantiate.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off, version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | model self-test, the multiplier's unit test, the saturation-bit proof, the mutant proofs of the gain write-through, the multiplier units' load, bank 2's read hit and the access gate's reset term (about five minutes), the analog-parasitics check's self-test, then release 1.3's RTL and `signoff run signoff/wola_chip_eco.toml --only lock,design,bench,coverage,mutants` (the test command) |
| `make mutant-proof-drain` | the proof that the sequencer's drain-exponent mutant changes no output (SymbiYosys, about ten minutes; outside `make test`) |
| `make mutant-proof-status-mem-req` | the seven proofs that the status gate's enable without `mem_req_q` changes no output (about three and a half minutes; outside `make test`) |
| `make scratch-runs` | the bench on copies of the repository with one edit each from tests/scratch_edits.tsv, gate enable terms and mutants, with the runs that fail (about 17 minutes at `SCRATCH_ARGS="-j 3"`) |
| `make cases` | rewrites tests/cases from the reference model |
| `make place`, `make route`, `make finish` | the flow with OpenROAD-flow-scripts, into build/flow (variant `base`) |
| `make datapath-image` | the placed datapath, each complex multiplier in its own colour |
| `make eco`, `make sealed-gds` | the post-route ECO in rounds (variants `eco_round_1`, `eco_round_2`, the kept one copied to `eco`), then seal ring and fill |
| `make eco-rtl`, `make eco-synth` | release 1.3's RTL: rtl/ with eco/padres.patch in build/eco/rtl, with its design file, and its synthesis (variant `eco_rtl`) |
| `make padres-eco`, `make padres-image` | release 1.3's metal-only ECO on release 1.2's database after its checksum check (variant `padres`), with its final report, GDS, seal and fill; the four pads close up |
| `make gds-compare`, `make gds-compare-bad` | release 1.3's sealed GDS against release 1.2's, layer by layer and by mask (about five minutes); the same on a copy with one Activ shape moved, which must fail |
| `make pad-protection` | resistor, noise, pole and leakage of the analog pad's secondary stage from the kit's netlists and models (ngspice) |
| `make signoff` | release 1.2's database and sealed GDS, release 1.3's ECO and synthesis, then `signoff run signoff/wola_chip_eco.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff`, `make handoff-check HANDOFF_DIR=build/handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each mode into build/handoff, then each read back once |
| `make results RUN=... COMMIT=...` | doc/results.rst from a whole sign-off's output |
| `make pad-table` | doc/pads.rst from flow/pads.tsv, the one pad list that the ring and the floorplan check read |
| `make ci-place check-floorplan early` | the flow's constraint and supply checks, the floorplan, pad-order and scan check, and `signoff --early` |
| `make xcheck scan-shift idle-power ir-limits capture-timing analog-spef` | the project's own checks on release 1.3's RTL and final netlist and sign-off's extraction; idle-power also splits each window's power by clock branch and by unit |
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
| signoff/ | sign-off configurations (release 1.2's design, release 1.3's ECO, and their shared settings), locked limits, pending items |
| eco/ | release 1.3's RTL change, as a patch that make applies to a copy of rtl/ |
| runs/ | run table and records |
