route-16: release 1.3's whole sign-off from a clean checkout, in one piece
========================================================================

A clean clone of commit 6bc9064, with an empty build folder and a HOME of its
own, ran ``make signoff SIGNOFF_ARGS='-j 8 --record'`` once, from 20:21 to
23:14 (2 h 52 min): synthesis to the routed database (variant ``base``, 8 threads),
the post-route ECO's two rounds and the seal and fill of release 1.2, the
synthesis of release 1.3's RTL (variant ``eco_rtl``), release 1.3's
metal-only ECO on release 1.2's database (variant ``padres``) with its final
report, GDS, seal and fill, then ``signoff run signoff/wola_chip_eco.toml -j
8 --record`` (21:55 to 22:46) and the project's checks. Nothing was
copied into the clone's build folder and no stage was run by hand. ``make``
ended with status 0.

Base
----

The rebuilt base is release 1.2's to the byte. The routed database has
route-13's to route-15's checksum (5_2_route.odb sha1
a99d3c1c95a89510b5d0f46b09d49942bd7839dc), the ECO's rounds give route-15's
checks (round 1 setup -1.511 ns, hold +0.063 ns; round 2 setup +0.165 ns,
hold +0.103 ns, kept), and the final netlist is route-15's (6_final.v sha1
35571cd4...). Before the ECO stage ran, make printed and checked the base's
checksum::

   sha1sum .../eco/6_final.odb
   edc8bd95ad9f6a9861c51229d1b66dd0de07a01d  .../eco/6_final.odb

The ECO stage then logged::

   padres: u_pad_mic0_p port mic0_p on pad up to 323.0 um, converter on afe_mic0_p from padres at 403.605 um, jog at 326.0 um
   padres: u_pad_mic0_n port mic0_n on pad up to 323.0 um, converter on afe_mic0_n from padres at 536.605 um, jog at 326.0 um
   padres: u_pad_mic1_p port mic1_p on pad up to 323.0 um, converter on afe_mic1_p from padres at 668.605 um, jog at 326.0 um
   padres: u_pad_mic1_n port mic1_n on pad up to 323.0 um, converter on afe_mic1_n from padres at 801.605 um, jog at 326.0 um

Its database (padres/6_final.odb sha1 2ccb3e6c...) and netlist (6_final.v
sha1 c726418c...) equal those of the development build below to the byte.

Sign-off
--------

``signoff run signoff/wola_chip_eco.toml -j 8 --record``
(runs/signoff-route-16.rst holds its lines): SIGNOFF OPEN, 29 checks passed,
the one open check being parasitics on its 'tool:' row, tried again with
sign-off 1.6d; it names the same eight analog port nets as in route-15.
``frozen`` passes 21 of 21 items and the goals give 0 cells added, removed,
resized or moved and 8 nets rerouted. LVS (27 of 27), routing, antenna,
drc with the kit's extra rules (3 of 3, 3,019 s) and the power grid pass
with the four ``padres`` connections. Every timing, IR and cell figure
equals route-15's: setup +0.165 ns (func, slow), hold +0.106 ns (fast),
0.56% static drop at avss, 45,175 placed cells. Full-load power is 104.1 mW
against 136.8 mW, for the reason given under "Before this run"; the wire
length and capacitance grow by the new Metal3.

Function checks ran on the patched RTL, against route-15::

                                        route-15            route-16
   bench                                17 of 17 (12 runs)  17 of 17 (12 runs)
   RTL simulation (rtl_simulation_s)    22.5 s              37.0 s
   gate simulation                      24 of 24, 417 s     24 of 24
   coverage, lines / branches           99.2% / 98.4%       99.2% / 98.4%
   mutants killed, all / control        96.7% / 85%         96.7% / 85%
   survivors                            21 93 106 108       21 93 106 108, on the same lines

The RTL simulation time is a wall-clock figure; here the bench ran beside
sign-off's other checks at 8 threads.

Project checks
--------------

In the same ``make``, on the same output::

   FLOORPLAN CHECK PASSED  (release 1.2's placement, unchanged: die 2,496 um square; utilization 51.8%)
   XCHECK PASS: rtl (build/eco/rtl), 12000 cycles after a 20 ns reset;  XCHECK PASS: netlist
   SCAN SHIFT PASS: four chains at 50 ns
   window: full, 31.714 mW in standard cells (sequential 11.067, combinational 6.576, clock 14.071)
   window: idle, 1.485 mW in standard cells (sequential 0.168, combinational 0.016, clock 1.301)
   ratio: idle 1.485 mW over full load 31.714 mW is 4.7%, limit 15%;  IDLE POWER PASS
   VDD: static drop 5.05 mV, 0.42%;  VSS: 4.26 mV, 0.35%;  worst segment Metal1 VDD 34.2%;  IR LIMITS PASS
   CAPTURE TIMING PASS: slow corner setup 4.322, hold 0.199 ns; fast corner setup 10.218, hold 0.077 ns
   analog terminal nets: 12 (afe_mic0_p mic0_p afe_mic0_n mic0_n afe_mic1_p mic1_p afe_mic1_n mic1_n vref mic_bias rcv_p rcv_n)
   ANALOG SPEF PASS
   GDS COMPARE PASSED  (every base, passivation, pad opening and MIM layer equal; mask Metal3 187.38 um2
                        in (383.490,320.000;804.200,329.000), inside the window; every other mask unchanged)
   PAD PROTECTION FIGURES COMPLETE  (rppd 583.8 ohm at 25 C, 532.4 to 640.3 ohm over the kit's corners)

Before this run
---------------

The ECO was first built on a copy of route-15's database in the
development build (commit f0d5e1f's scripts) and signed off there with
sign-off 1.6d, without ``--record``. That run decided three things:

- ``frozen`` failed its netlist item. It names a changed connection by its
  instance (the four bond pads, the four pads and ``u_afe``), not by net, so
  the exceptions list those thirteen names; ``--only frozen`` then passed
  21 of 21 items with 8 nets rerouted and no cell added, removed, resized or
  moved. A try with ``u_afe``'s four pins in place of the instance failed
  (``4 frozen.except names that match no change``), so ``u_afe`` stays
  whole, and ``make analog-spef`` now checks that each converter pin reaches
  the pad of its name.
- Full-load power fell from 136.8 to 104.1 mW. Sign-off's power table gave
  each of the twelve analog pads 8.17 mW of switching power in route-15,
  charged to the open ``padres`` pin (the kit's 15 pF placeholder with no
  activity from the bench), and 0 mW to the four microphone pads once their
  ``padres`` joined a net. Every other figure of the report but the wire
  length (84.6 um more Metal3), the wire capacitance and the new frozen
  figures equalled route-15's.
- The parasitics check named the same eight port nets as before, so its
  'tool:' row was carried over to the new configuration's name.

A review of the change then found the integration notes' claim that the
microphone pins need no diodes of the converter's own wrong, and four minor
faults (doc/design_review.rst, Release 1.3 review). The fixes changed the
notes, ``make pad-protection``, ``make analog-spef`` and ``make
gds-compare`` (a window outside which metal may not change), all before
commit 6bc9064.
