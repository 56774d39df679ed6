route-14: release 1.2's whole sign-off from a clean checkout, in one piece
========================================================================

A clean clone of commit 4605c5c, with an empty build folder and a HOME of its
own, ran ``make signoff SIGNOFF_ARGS='-j 8 --record'`` once, from 11:56 to
14:39 (2 h 43 min): synthesis to the routed database (variant ``base``, 8
threads), the ECO's two rounds, the seal and fill, ``signoff run
signoff/wola_chip.toml -j 8 --record`` (13:48 to 14:36) and the project's
checks. Nothing was copied into the clone's build folder and no stage was run
by hand. Gate simulation ran the twelve bench runs of release 1.2 on the
synthesized and the final netlist.

``make`` ended with status 2: the project's idle-power check could not
compile the bench, whose new cases sit in include files of tb/ that the
check's own Verilator command did not search::

   %Error: .../tb/wola_tb.sv:2032:12: Cannot find include file: 'reset_cases.svh'
   IDLE POWER FAIL: netlist does not compile (.../build/checks/idle_power/compile.log)

Commit e2f8f51 gives that command the bench's include folders from
design.json. With the clone moved to e2f8f51 (which changes nothing else that
``make signoff`` reads), ``make idle-power`` ran alone on route-14's database
and sign-off's extraction; its result is below. Every other check of the run
passed, or is on the 'tool:' row.

Commit 4605c5c differs from route-13's commit 330c8b7 in the bench (two new
runs, ``test=midreset`` and ``test=keep``, and shorter loads), its cases and
the reference model, the specification and interface documents, and the
mutant proofs. The RTL, the constraints and the flow are the same.

Repeatability
-------------

The routed base is route-13's: 5_2_route.odb has the sha1
a99d3c1c95a89510b5d0f46b09d49942bd7839dc in both runs. The flow's stage
checksums agree from 1_synth to 6_1_fill but at 5_1_grt, whose database
differs in bytes while its DEF and its route guides, written from both
databases, are identical. The synthesis logs' own outputs name the clone's
folder, so their checksums differ. Each ECO round's checks give route-13's
figures to the last digit::

   round 1  check: setup -1.511 ns, hold +0.063 ns
   round 2  check: setup +0.161 ns (flow's extraction), hold +0.103 ns; kept

Sign-off
--------

``signoff run signoff/wola_chip.toml -j 8 --record`` (runs/signoff-route-14.rst
holds its lines): SIGNOFF OPEN, 28 checks passed, the one open check being
parasitics, on its 'tool:' row, tried again with sign-off 1.6d. Every timing,
layout, power-grid, drc and LVS figure equals route-13's: setup +0.165 ns
(func, slow), hold +0.106 ns (fast), 45,175 placed cells, 637,860 um2 of
cells, 53.9% of the core with macros, 0.56% static drop at avss.

Function checks, against route-13::

                                        route-13            route-14
   bench                                15 of 15 (10 runs)  17 of 17 (12 runs)
   RTL simulation (rtl_simulation_s)    34.7 s              35.6 s
   gate simulation                      20 of 20, 590 s     24 of 24, 619 s
   coverage, lines / branches           99.2% / 98.4%       99.2% / 98.4%
   mutants killed, all / control        90% / 75%           96.7% / 85%
   survivors                            18 21 26 93 94      21 93 106 108
                                        99 106 108

The four survivors are each proved to change no output by a project proof
(``make mutant-proof-gain-write-through``, ``mutant-proof-cmul-load``,
``mutant-proof-bank-read-hit`` and ``mutant-proof-drain``); sign-off's own
analysis still counts them, since it does not read those proofs.

Project checks
--------------

In the same ``make``, on the same output::

   FLOORPLAN CHECK PASSED  (die 2,496 um square, 6,230,016 um2; utilization 51.8% at placement)
   XCHECK PASS: rtl, 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SCAN SHIFT PASS: four chains at 50 ns
   IDLE POWER FAIL: netlist does not compile (the bench's include files, above)
   VDD: static drop 5.05 mV, 0.42%;  VSS: 4.26 mV, 0.35%;  IR LIMITS PASS
   CAPTURE TIMING PASS: slow corner setup 4.322, hold 0.199 ns; fast corner setup 10.218, hold 0.077 ns
   ANALOG SPEF PASS

Idle power, ``make idle-power`` at e2f8f51 on route-14's database, once the
run had ended::

   window: full, 31.714 mW in standard cells (sequential 11.067, combinational 6.576, clock 14.071)
   window: idle, 1.485 mW in standard cells (sequential 0.168, combinational 0.016, clock 1.301)
   branch: free (ungated), tree full 0.910 idle 0.713 mW, registers full 0.242 idle 0.125 mW
   branch: pad, tree full 0.432 idle 0.432 mW;  trunk 0.111 mW
   ratio: idle 1.485 mW over full load 31.714 mW is 4.7%, limit 15%;  IDLE POWER PASS

These are route-13's figures: the windows start 0.72 ms earlier in the
workload run, and hold the same hops. doc/results.rst, from ``make results
RUN=route-14 COMMIT=4605c5c``, takes its idle-power table from this run at
e2f8f51 and everything else from route-14's sign-off.

``signoff run --release`` and ``make handoff handoff-check`` ran in the same
clone on the same database once ``make signoff`` had ended
(runs/release-1.2.rst).
