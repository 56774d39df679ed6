route-15: release 1.2's whole sign-off from a clean checkout, in one piece
========================================================================

A clean clone of commit d4e7362, with an empty build folder and a HOME of its
own, ran ``make signoff SIGNOFF_ARGS='-j 8 --record'`` once, from 15:33 to
17:35 (2 h 02 min): synthesis to the routed database (variant ``base``, 8
threads), the ECO's two rounds, the seal and fill, ``signoff run
signoff/wola_chip.toml -j 8 --record`` (16:45 to 17:21) and the project's
checks. Nothing was copied into the clone's build folder and no stage was run
by hand. ``make`` ended with status 0. Gate simulation ran the twelve bench
runs of release 1.2 on the synthesized and the final netlist.

Commit d4e7362 differs from route-14's commit 4605c5c in the idle-power
check (e2f8f51: it compiles the bench with the include folders that
design.json names), the status gate's mutant proof, documents and records.
The RTL, the bench, the constraints and the flow are the same. This run
closes the one gap of route-14, whose ``make`` stopped with status 2 at the
idle-power check's compile of the bench.

Repeatability
-------------

The routed base is route-13's and route-14's: 5_2_route.odb has the sha1
a99d3c1c95a89510b5d0f46b09d49942bd7839dc in all three runs. The final ECO
database and netlist are route-14's to the byte (6_final.odb sha1
edc8bd95ad9f6a9861c51229d1b66dd0de07a01d, 6_final.v sha1
35571cd49b18b8d527c4fcabb5edfe364149775a), and the flow's picture
(runs/layout.png) and clock wire report are unchanged. Each ECO round's
checks give route-13's figures to the last digit::

   round 1  check: setup -1.511 ns, hold +0.063 ns
   round 2  check: setup +0.165 ns, hold +0.103 ns; kept

Sign-off
--------

``signoff run signoff/wola_chip.toml -j 8 --record`` (runs/signoff-route-15.rst
holds its lines): SIGNOFF OPEN, 28 checks passed, the one open check being
parasitics, on its 'tool:' row, tried again with sign-off 1.6d. Every timing,
layout, power-grid, drc and LVS figure equals route-14's: setup +0.165 ns
(func, slow), hold +0.106 ns (fast), 45,175 placed cells, 637,860 um2 of
cells, 53.9% of the core with macros, 0.56% static drop at avss. The
renewed runs/signoff.csv is route-14's to the byte.

Function checks, against route-14::

                                        route-14            route-15
   bench                                17 of 17 (12 runs)  17 of 17 (12 runs)
   RTL simulation (rtl_simulation_s)    35.6 s              22.5 s
   gate simulation                      24 of 24, 619 s     24 of 24, 417 s
   coverage, lines / branches           99.2% / 98.4%       99.2% / 98.4%
   mutants killed, all / control        96.7% / 85%         96.7% / 85%
   survivors                            21 93 106 108       21 93 106 108

The bench is the same in both runs, and so are its simulated times (the
workload's windows, 2,787,256 to 3,849,228 ns). The run times are wall-clock
figures, which depend on what else the machine runs; no other job of the
project ran beside this sign-off. Route-14's 35.6 s stays the figure to
judge the bench by against sign-off's 40 s advice.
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
   window: full, 31.714 mW in standard cells (sequential 11.067, combinational 6.576, clock 14.071)
   window: idle, 1.485 mW in standard cells (sequential 0.168, combinational 0.016, clock 1.301)
   branch: free (ungated), tree full 0.910 idle 0.713 mW, registers full 0.242 idle 0.125 mW
   branch: pad, tree full 0.432 idle 0.432 mW;  trunk 0.111 mW
   ratio: idle 1.485 mW over full load 31.714 mW is 4.7%, limit 15%;  IDLE POWER PASS
   VDD: static drop 5.05 mV, 0.42%;  VSS: 4.26 mV, 0.35%;  IR LIMITS PASS
   CAPTURE TIMING PASS: slow corner setup 4.322, hold 0.199 ns; fast corner setup 10.218, hold 0.077 ns
   ANALOG SPEF PASS

doc/results.rst comes from ``make results RUN=route-15 COMMIT=d4e7362``.
``signoff run --release`` and ``make handoff handoff-check`` ran in the same
clone on the same database once ``make signoff`` had ended
(runs/release-1.2.rst).
