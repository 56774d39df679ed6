Cavaillon-WOLA releases
=======================

A release of ``wola_chip`` is a commit of this repository. From a clean
checkout of it, ``make signoff`` rebuilds the chip from synthesis to the
sealed and filled GDS and runs sign-off and the project's checks on the
result. No database, netlist or GDS is committed, so a release is rebuilt
rather than kept. Its figures come from one such run (``make signoff
SIGNOFF_ARGS='-j 8 --record'``) in a clean clone with an empty build folder
and a HOME of its own, and the run's record is kept under the run's name in
runs/. Where the release commit is later than the
run's commit, the commits between them change records, documents, CI or
the hand-off views, none of them an input of ``make signoff``.

No release is signed off. Each release run ends SIGNOFF OPEN with the
parasitics check open on its 'tool:' row alone, and sign-off's release bars
(``signoff run ... --release`` on the same database) end SIGNOFF FAIL on that
row, since they admit no open row. At those bars drc leaves out the kit's
extra rules, because the release has over 10,000 cells. The release run's own
sign-off ran them and passed in every release. The hand-off views of every
release were written from its database and read back with HANDOFF CHECK
PASSED in each mode at each corner. No view is committed.

.. list-table::
   :header-rows: 1

   * - release
     - check out
     - figures from
     - content
   * - 1.0
     - 102ca41
     - route-11 at ee451b1
     - first sealed and filled chip
   * - 1.1
     - 330c8b7
     - route-13 at 330c8b7
     - idle power, clock tree round the bank rows, fill band round the converter
   * - 1.2
     - 609d696
     - route-15 at d4e7362
     - bench, cases and proofs on the layout of release 1.1
   * - 1.3
     - 33fefa7
     - route-16 at 6bc9064
     - microphone inputs through each pad's ``padres``, as a metal-only ECO on the database of release 1.2
   * - 1.4
     - 50b7f52
     - route-17, base at 24322cd, ECO onwards at 50b7f52
     - re-spin: ``padres`` in the base, spare cells, timing closed before route, the TDM leaf
   * - 1.5
     - 0d7d1d4 or later
     - route-21 at 0d7d1d4
     - RTL repairs of resets, assertions, window steps and ``EXPONENT``; a new layout
   * - 1.6
     - 14c4f65 or later
     - route-24 at 14c4f65
     - the TDM port's held received word; a new layout
   * - 1.7
     - 35409d3 or later
     - route-26, base at 47be1c5 (route-25), ECO onwards at 35409d3
     - antenna diodes at the hard blocks' pins; the layout's antenna check with the gates inside the blocks

RTL freeze
----------

.. list-table::
   :header-rows: 1

   * - release
     - RTL
     - frozen at
     - change against the release before, and its reason
   * - 1.0
     - rtl/
     - fbc029a
     - first frozen RTL
   * - 1.1, 1.2
     - rtl/
     - 531f7c9
     - The history and overlap-add SRAMs are clocked through gates of their own (0927019), and ``afe_if``, the host bridge's status and counters and the host memory port are clocked on their events (531f7c9). The idle-power breakdown of route-11 put 88% of idle power on the ungated branch that clocked them every cycle.
   * - 1.3
     - rtl/ with eco/padres.patch, applied by make to a copy (build/eco/rtl)
     - 139241b
     - The four microphone inputs join each analog pad's ``padres`` (Release 1.3 below).
   * - 1.4
     - rtl/
     - 9739561
     - eco/padres.patch applied to rtl/wola_chip.sv, since the re-spin takes release 1.3's connection into the base layout. No other change.
   * - 1.5
     - rtl/
     - 8566da2
     - Five faults mended at their cause, each with a failing bench case: falling-edge launch registers changed by a local reset between edges, assertion history across a reset of the gated datapath clock, a second WINDOW step not guarded, ``EXPONENT`` republished from before a ring clear, and SRAM pins changed by the chip reset between clock edges.
   * - 1.6
     - rtl/
     - 6ba73d3
     - The TDM port keeps bits 31:16 of each completed slot 0 word in a held word on the chip reset alone, loaded at the bit clock that raises the request. The received word behind a request was the slot shifter, which the port reset cleared at that same edge, so ``CTRL.rx_mix`` then added zero to the receiver while the port stayed disabled.

rtl/ stays at 531f7c9 for release 1.3, because make rebuilds the database of
release 1.2 from it before the ECO. Release 1.2 changes no RTL, and release
1.4's RTL is release 1.3's. A later RTL
change needs a reason from a report, a review finding or a failing test.

Release 1.0
-----------

Release 1.0 is the first sealed and filled chip. It is rebuilt with ``git
checkout 102ca41`` and ``make signoff``. Its figures come from route-11, one
``make signoff`` from a clean checkout of ee451b1 (4 h 34 min, status 0).
Commit 102ca41 adds to ee451b1 the constraints of the hand-off timing models,
records and documents. A later rebuild of 102ca41 (``make sealed-gds`` at 8
threads, sign-off's extraction and ``make idle-power``) gave the idle-power
figures of route-11 to the last digit and its clock wire to the micron. The
rest of sign-off was not run on that rebuild.

Sign-off ended SIGNOFF OPEN with 28 checks passed, and the release bars
SIGNOFF FAIL with 29 passed. The hand-off views were written at commit
7cefd86 (ee451b1 with the timing models written without the board driver) on
the database of route-11.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-11)
   * - setup, func, slow corner
     - +0.089 ns
   * - hold, fast corner (func and shift)
     - +0.062 ns
   * - hold, capture, fast corner
     - +0.015 ns
   * - idle power, standard cells
     - 14.9% (5.586 of 37.383 mW)
   * - full-load power (sign-off)
     - 143.7 mW, of which 98.1 mW in the pads
   * - clock wire beyond each net's pin box
     - 32.8% (52,586 of 160,300 um)
   * - placed cells
     - 45,911 (649,236 um2, 54.3% of the core with macros)
   * - cells added by the post-route ECO
     - 394 delay cells, 111 buffers, 25 antenna diodes, 13 resized
   * - static IR drop, VDD
     - 0.64%

Release 1.1
-----------

Release 1.1 recovers idle power with margin, shortens the clock tree's
detours round the bank rows, keeps a band round the converter free of fill
and corrects the timing views of the post-route ECO, all in one rebuild. It
is rebuilt with ``git checkout 330c8b7`` and ``make signoff``. Its figures
come from route-13 at the same commit (3 h 18 min, status 0). Sign-off ended
SIGNOFF OPEN with 28 checks passed, the release bars SIGNOFF FAIL with 29
passed, and every project check passed.

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - reason
   * - clock gates for the history and overlap-add SRAMs, ``afe_if``, the host bridge's status and the host memory port
     - 0927019, 531f7c9
     - idle power at 14.9% of full load against a goal of 12%, with 4.90 of the 5.59 mW idle on the ungated branch
   * - idle power broken down by clock branch and by unit in ``make idle-power``
     - 0e29b55
     - it located 88% of idle power on the ungated branch in route-11
   * - gap between banks 2 and 3 widened to 160 um and blocked, a blocked channel between the twiddle and gain SRAMs, each clock branch split at the bank row
     - 9a6f367
     - route-11 put 183 nets and 11 clock nets through the 80 um gap, and clock nets with sinks on both sides of the row ran round bank 2 (32.5% of clock wire beyond the boxes at global route)
   * - routed clock wire against each net's pin box in the flow's final report
     - 142609d
     - the clock wire goal is judged on the routed layout
   * - no fill within a band round the converter's outline
     - 3ce55f1
     - the fill kept no distance from the outline, so the converter's edge shapes could break the fill rules at the merge (the kit's fill-rule tables gave 1,408 markers on a copy with a stand-in converter merged, and 0 after)
   * - the ECO's shift and capture repair on fresh estimates of changed nets, generated clocks repaired and rounds checked one corner a session
     - ca8c195
     - 1,001 and 438 STA-1651 warnings in rounds 1 and 2, and checks launched or captured by ``adc_clk`` up to 1.7 ns worse with both corners loaded
   * - the ECO's slew buffer beside a driver with no larger size
     - 330c8b7
     - route-12 left 3 slew pins over the limit, where the legalizer had moved the buffer beside the far load

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-11)
     - release 1.1 (route-13)
   * - idle power, standard cells
     - 14.9% (5.586 of 37.383 mW)
     - 4.7% (1.485 of 31.714 mW), goal of 12% met
   * - idle power by branch
     - ungated 4.90, pad registers 0.50, trunk 0.11 mW
     - ungated 0.84, pad registers 0.46, trunk 0.11 mW
   * - clock tree power, idle and full load
     - 3.990 and 18.243 mW
     - 1.301 and 14.071 mW
   * - full-load power (sign-off)
     - 143.7 mW
     - 136.8 mW
   * - clock wire beyond each net's pin box
     - 32.8% (52,586 of 160,300 um)
     - 13.3% (16,446 of 123,835 um), goal of 10% missed
   * - placed cells
     - 45,911 (649,236 um2, 54.3%)
     - 45,175 (637,860 um2, 53.9%)
   * - cells added by the post-route ECO
     - 394 delay cells, 111 buffers, 25 antenna diodes, 13 resized
     - 111 delay cells, 141 buffers, 29 antenna diodes, 27 resized
   * - static IR drop, VDD
     - 0.64%
     - 0.42%

Worst slacks by mode and corner in ns, from sign-off, and for capture from
``make capture-timing`` on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.0 setup / hold
     - release 1.1 setup / hold
   * - func, slow
     - +0.089 / +0.275
     - +0.165 / +0.233
   * - func, typical
     - +3.179 / +0.183
     - +3.460 / +0.147
   * - func, fast
     - +4.976 / +0.062
     - +5.136 / +0.106
   * - shift, slow
     - +4.682 / +0.275
     - +4.354 / +0.233
   * - shift, typical
     - +8.377 / +0.183
     - +8.180 / +0.147
   * - shift, fast
     - +10.365 / +0.062
     - +10.242 / +0.106
   * - capture, slow
     - +4.652 / +0.260
     - +4.322 / +0.199
   * - capture, fast
     - +9.989 / +0.015
     - +10.218 / +0.077

The thin slacks of release 1.0 rise and the others fall with room to spare.
Hold at the slow and typical corners now ends on the history SRAM's data
input (``u_afe_if.hist_wdata[20]`` to ``u_hist`` A_DIN[20]), whose clock pin
the new ``u_gate_hist`` drives. That path was not analysed further. Setup in
shift and capture at the slow corner is the output path from the falling-edge
launch register of ``tdm_dout`` to its pad. Its clock arrives 4.65 ns after
the edge, through the ungated tree below the bank row, the TDM multiplexer and
the TDM leaf that runs 1.3 mm beyond its box. The arrival in route-11 was not
read for comparison.

The clock wire goal of at most 10% beyond the pin boxes is missed. Four
trials at global route, each from a cause read in the congestion map and the
routed clock nets, are grt-1 to grt-5 in the run table, with the record of
route-12.

.. list-table::
   :header-rows: 1

   * - trial
     - clock guides beyond their boxes
     - kept
   * - gap blocked alone
     - 29.1%
     - no
   * - split clock trees with a blocked channel under the gap
     - 12.5%
     - yes
   * - TDM bit clock split as well
     - 13.4% (two gate branches' feed nets then ran round bank 2)
     - no
   * - leaf clusters of 4 sinks
     - 10.6%, with 8% more clock wire and setup 0.34 ns worse at global route
     - no

In route-13, 10.4 mm of the clock wire beyond the boxes (8.4% of clock wire)
lies on nets that are each 50 um or less beyond their box. That is the Steiner
length of multi-pin nets over their half perimeter, which only smaller
clusters shorten, at the cost of more wire and buffers. The other 6.0 mm is
on 47 nets, led by the TDM leaf to the launch register of ``tdm_dout`` at the
north-east corner (1,340 um beyond its box), the pad branch's first nets and
the nets that cross the bank row, which compete with about 340 signal nets
for the gap.

Release 1.2
-----------

Release 1.2 answers the mutants that survived sign-off's draw with new bench
cases or proofs, checks the history ring gate's read flag and shortens the
bench. The RTL, the flow and the layout are those of release 1.1. It is
rebuilt with ``git checkout 609d696`` and ``make signoff``. Its figures come
from route-15 at d4e7362 (2 h 02 min, status 0). Sign-off ended SIGNOFF OPEN
with 28 checks passed, the release bars SIGNOFF FAIL with 29 passed, and
every project check passed. The sign-off configuration signoff/wola_chip.toml
takes its shared settings from signoff/wola_chip_common.toml from this
release on.

Route-14 at 4605c5c was the first whole run of release 1.2 and gave the same
figures, but ended with status 2 because the idle-power check could not
compile the bench's new include files. Commit e2f8f51 passes the include
folders from design.json to that compile, and route-15 is the run in one
piece after it. The final ECO database and netlist of route-15 are those of
route-14 to the byte.

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - reason or result
   * - the interface specification gives the clk edge at which a host write lands against a chip reset, the working banks through both resets and when the core reset can meet what
     - ed9fb24, 56eccee, 4605c5c
     - these outcomes were unsaid
   * - ``+test=midreset``, chip and core resets in the middle of every activity and a host write swept against the chip reset by clk cycle
     - 56eccee
     - mutant 18 survived
   * - ``+test=keep``, a hop cut by either reset in its inverse passes, and a window whose last taps are not zero
     - c4473c2
     - mutants 26, 94 and 99 survived, and no case needed ``hist_read_q``
   * - proofs that mutants 21, 93 and 106 change no output, each shown to fail on a nearby mutant
     - 7df9a9f, 5744540
     - these survivors had reasoning only
   * - scratch runs of the bench on copies with one edit each
     - c0f0f35
     - to find the gate enable terms and survivors that no run sees (3 of 22 terms on the bench of release 1.1)
   * - each run loads only the words that its hops read, with shorter strobes and stretches
     - e3b1f15
     - 77.1 to 66.0 ms simulated, with coverage and every caught mutant kept
   * - the idle-power check compiles the bench with its include folders
     - e2f8f51
     - route-14 stopped at this compile

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (route-13)
     - release 1.2 (route-15)
   * - mutants killed (the same draw of 50)
     - 90% (27 of 30), 75% of control mutants
     - 96.7% (29 of 30), 85% of control mutants
   * - survivors
     - 18, 21, 26, 93, 94, 99, 106, 108
     - 21, 93, 106, 108, each proved to change no output
   * - gate enable terms seen by no run
     - ``hist_read_q``, ``mem_req_q``, ``reset_open_q``
     - 20 of 22 caught by a run, ``mem_req_q`` and ``reset_open_q`` proved to change no output
   * - bench runs, RTL simulation time (wall clock)
     - 10 runs, 34.7 s
     - 12 runs, 35.6 s in route-14 and 22.5 s in route-15
   * - coverage, lines and branches
     - 99.2%, 98.4%
     - unchanged
   * - setup and hold, idle and full-load power, clock wire, cells
     - as release 1.1
     - unchanged, the same routed base (sha1 a99d3c1c)

Release 1.3
-----------

Release 1.3 moves the four microphone inputs behind the analog pads'
secondary protection. Until release 1.2 every analog terminal joined the
``pad`` pin of its ``sg13g2_IOPadAnalog`` cell, so the kit's series resistor
(``rppd``, 586.9 ohm) and the diodes behind ``padres`` were unused and the
converter had to bring its own resistor and diodes ahead of every gate. The
microphone inputs are high-impedance inputs to the converter's preamplifier
gates, the kind of pin that stage is made for. Each chip port therefore stays
on ``pad`` and the converter's pin joins ``padres`` by a net of its own
(``afe_mic0_p`` and the like). ``vref``, ``mic_bias``, ``rcv_p``, ``rcv_n``
and the analog supplies stay on ``pad``, because the resistor would load the
reference, drop the bias supply and take part of the receiver drive. The
converter still needs its own diodes to ``avdd`` and ``avss`` on the
microphone pins, since the kit's diodes go to the 3.3 V I/O rails. That is a
finding of the change's review (*Design review*, Release 1.3 review). The
cost from the kit's views is given in the integration notes
(*Cavaillon-WOLA integration notes*, Pad protection).

The change is a metal-only ECO on the final database of release 1.2. rtl/ and
the flow's scripts stay as released, so make rebuilds that database first.
The RTL change is eco/padres.patch, which make applies to a copy, and the ECO
has a sign-off configuration of its own (signoff/wola_chip_eco.toml) with the
same limits, a ``[frozen]`` table and its own goals. Commit 33fefa7 is the
last commit of release 1.3. Its README names 6bc9064 as the commit of its
figures (route-16, 2 h 52 min, status 0).

Release 1.3 is rebuilt with ``git checkout 33fefa7`` and ``make signoff``.
make builds the database of release 1.2 from synthesis through the post-route
ECO and its seal and fill, and stops unless its checksum is release 1.2's
(route-16 printed ``edc8bd95ad9f6a9861c51229d1b66dd0de07a01d``). It then
synthesizes the patched RTL, applies the metal-only ECO (flow/padres_eco.tcl,
variant ``padres``) with its own seal and fill, runs ``signoff run
signoff/wola_chip_eco.toml`` and the project's checks, and compares the sealed
GDS with that of release 1.2 (``make gds-compare``).

The ECO keeps each microphone port's first 3 um of wire on ``pad``, where its
terminal lies, and draws the converter's net from the 0.5 um Metal3 edge of
``padres`` at that width to a 2 um jog 2 um above the port's stub, from where
it follows the route of release 1.2. No router runs and no cell moves.
runs/padres-close-up.png shows the four pads.

Sign-off ended SIGNOFF OPEN with 29 checks passed and the release bars SIGNOFF
FAIL with 30 passed. ``frozen`` passed 21 of 21 items against release 1.2's
database, with 0 cells added, removed, resized or moved and 8 nets rerouted.
The GDS compare found every layer below Metal1 and the passivation, pad
opening and MIM layers equal, and metal changed only in a window beside the
four pads. ``make gds-compare-bad``, which moves one Activ fill square by
0.1 um in a copy, made the compare fail on that layer alone.

.. list-table::
   :header-rows: 1

   * - mask
     - change
     - reason
   * - Metal3
     - 187.38 um2 of difference in (383.49, 320.00; 804.20, 329.00) um, of which 178.92 um2 drawn metal and 234.72 um2 fill datatype
     - the new wires leave ``padres`` on Metal3, and the metal fill is redrawn round them

Every other mask is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (route-15)
     - release 1.3 (route-16)
   * - setup and hold, every mode and corner
     - func slow setup +0.165 ns, fast hold +0.106 ns
     - unchanged to the picosecond (the analog nets carry no timing arc)
   * - static IR drop, current limits
     - VDD 0.42%, VSS 0.35%, avss 0.56%, worst segment 34.2%
     - unchanged
   * - idle power, standard cells
     - 4.7% (1.485 of 31.714 mW)
     - unchanged
   * - full-load power (sign-off)
     - 136.8 mW, of which 98.1 mW in the pads
     - 104.1 mW, of which 65.4 mW in the pads
   * - clock wire beyond each net's pin box, placed cells
     - 13.3%, 45,175
     - unchanged
   * - cells changed by the ECO
     - the base of the ECO
     - 0 added, removed, resized or moved, 8 nets rerouted
   * - wire length
     - 2,692,216 um, Metal3 1,059,144 um
     - 2,692,301 um, Metal3 1,059,228 um
   * - wire capacitance, slow corner
     - 514.930 pF
     - 514.939 pF
   * - analog nets (``make analog-spef``)
     - 8 nets
     - 12 nets pass, converter nets 8.4 to 12.5 fF, each port stub 0.26 fF
   * - mutants (the same draw)
     - 96.7%, 85% of control, survivors 21, 93, 106, 108
     - the same figures and survivors on the same lines
   * - bench, gate simulation, coverage, equivalence, RTL match, LVS
     - pass
     - pass, on the patched RTL and with the four ``padres`` connections

Full-load power falls by 32.7 mW, which is four times the 8.17 mW that
sign-off's power report gave each analog pad in release 1.2. That figure is
switching power charged to the pad's open ``padres`` pin, whose Liberty
capacitance is the kit's 15 pF placeholder. Once the four microphone pads'
``padres`` joins a net, the bench's activity (none) applies and their share
goes. The other eight analog pads still carry it, so the pad power is an
artefact of the views in both releases.

Weaknesses of the ECO
~~~~~~~~~~~~~~~~~~~~~

- The parasitics 'tool:' row names the same eight port nets as before. Each
  microphone port net keeps only the 3 um stub to its terminal, which is still
  a wire, so its bond pad's pin is still counted. The four new nets are fully
  annotated.
- Sign-off's ``frozen`` check names a changed connection by its instance, so
  its exceptions hold ``u_afe`` whole and the converter's other pins are not
  held by that item. Equivalence, the RTL match and LVS compare every
  connection and pass.
- The GDS compare does not compare text labels.

Release 1.4
-----------

Release 1.4 is a new layout of the same function and pinout. Its RTL is
release 1.3's, with the microphone inputs on the pads' ``padres`` now in
rtl/wola_chip.sv, so the connection is part of the base layout: each
microphone route leaves ``padres`` 0.5 um wide and widens to 2 um 6 um above
the pad, and each microphone port's net holds only the port, the pad pin and
the bond pad pin, with no wire. The layout differs from release 1.3's in
where timing is closed, in 382 spare cells for later metal-only changes, and
in the TDM clock's leaf. The reasons, the runs that led to the flow and
their figures are given in runs/respin-dev.rst, and the specification gives
the plan (*Cavaillon-WOLA design specification*, Floorplan). The plan's
review is in the design review (Release 1.4 review).

- Cells that global placement leaves on an SRAM are moved out through the
  edge that faces their connections, repair buffers to the centre of theirs,
  and the post-route ECO's input rules run at placement and on the global
  routes. Route-16's base had 541 cells on macros after global placement,
  which took bank 3's tie cells and complex multiplier 0's operand buffers
  to the bank's far side (setup -0.76 ns in the flow's report).
- Hold is repaired with 0.1 ns at the tree and at global route, and the flow
  stops before detailed routing unless setup is within 0.3 ns of met and
  hold is met.
- ``tdm_dout``'s launch register stands with the TDM port instead of at its
  pad, where the TDM leaf ran 1,340 um beyond its box to reach it.
- The electrical repair of the post-route ECO works to 90% of a logic
  input's slew limit and sizes up the driver of a clock net that ends on
  macro pins alone (the converter's clock), and the ECO names apart any net
  that shares an instance's name.

Release 1.4's figures come from route-17 (runs/route-17.rst). Its base was
built in a clean clone of 24322cd. Its first sign-off could not read the
final netlist in yosys, because each spare tie net carried its tie cell's
name, so the ECO, the seal and fill, sign-off and the project checks ran
again in the same clone at 50b7f52, which adds the renaming to the ECO. No
input of the base differs between the two commits, so a clean checkout of
50b7f52 rebuilds the same base.

Release 1.4 is rebuilt with ``git checkout 50b7f52`` and ``make signoff``.
Later commits change the floorplan check and the spare plan's ``pads``
cluster (9bc1df4) and add the SRAM hold rule at global route (e3ac51f), so
the flow at HEAD places that cluster beside the SPI port's pad registers and
gives a different base.

Sign-off ended SIGNOFF OPEN with 28 checks passed and the parasitics check
open on its 'tool:' row alone, which now names four nets (``vref``,
``mic_bias``, ``rcv_p``, ``rcv_n``): the microphone port nets have no wire.
``make`` ended with status 2 on the floorplan check alone, whose scan-chain
items did not yet follow test_mode's new buffer tree (fixed in 9bc1df4) and
whose ``pads`` spare cluster stands 197 um from its unit against the plan's
100 um (the cluster's unit changes in 9bc1df4; route-17's layout keeps the
old one). Every other project check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (route-16)
     - release 1.4 (route-17)
   * - setup, func slow (sign-off)
     - +0.165 ns
     - +0.459 ns
   * - hold, fast / slow / typical (sign-off)
     - +0.106 / +0.233 / +0.147 ns
     - +0.106 / +0.278 / +0.176 ns
   * - shift setup, slow (sign-off)
     - +4.35 ns
     - +9.71 ns
   * - capture hold, fast
     - +0.077 ns
     - +0.075 ns
   * - routed base before the ECO (flow's report)
     - setup -0.76 ns, hold -0.01 ns
     - setup +0.30 ns, hold -0.05 ns
   * - post-route ECO
     - two rounds: 111 delay cells, 141 buffers, 29 diodes, 27 resized
     - one round: 46 delay cells, 40 buffers, 9 diodes, 7 resized
   * - logic cells, spare cells, placed cells
     - 33,786, none, 45,175
     - 33,404 and 382 spares (with 109 ties), 45,143
   * - signal wire
     - 2.692 m
     - 2.341 m
   * - idle power, full-load power
     - 4.7% (1.485 of 31.714 mW), 104.1 mW
     - 4.7% (1.484 of 31.335 mW), 103.7 mW
   * - clock wire beyond the pin boxes
     - 13.3%
     - 12.7%
   * - TDM leaf beyond its box; ``tdm_dout`` launch clock in shift
     - 1,340 um; 4.65 ns after the edge
     - 112 um (worst TDM net); 3.74 ns
   * - parasitics row
     - 8 nets
     - 4 nets

Release 1.5
-----------

Release 1.5 mends five faults of release 1.4's RTL and is a new layout of the
same floorplan and flow. Its figures come from route-21 (runs/route-21.rst):
``make signoff`` in one piece in a clean clone of 0d7d1d4. Sign-off ended
SIGNOFF OPEN with 27 checks passed and the parasitics 'tool:' row open alone.
Every project check passed. The release bars ended SIGNOFF FAIL on that row
alone, record 20 of 20. The hand-off views were written and read back with
HANDOFF CHECK PASSED in each mode at each corner. The layout was first built
by route-20 at 8566da2 (runs/route-20.rst), whose sign-off failed on a fault
of the bench (fixed in 803a7ce) and whose hand-off read-back failed on a
fault of the check's tracer (fixed in 0d7d1d4); route-21 rebuilt the same
layout byte for byte, since no flow input changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (route-21)
   * - setup, func, slow corner
     - +0.353 ns
   * - hold, fast corner
     - +0.094 ns
   * - idle power, standard cells
     - 4.7% (1.485 of 31.361 mW)
   * - full-load power (sign-off)
     - 103.8 mW
   * - clock wire beyond each net's pin box
     - 12.6% (15,667 of 124,023 um)
   * - placed cells
     - 45,606 (641,826 um2, 54.1% of the core with macros)
   * - cells added by the post-route ECO
     - 12 delay cells, 30 buffers, 16 diodes, 11 resized

Release 1.3's ECO scripts, patch and sign-off configuration are kept in
eco/release-1.3, outside the build and CI; they run at commit 33fefa7.

Release 1.6
-----------

Release 1.6 mends one fault of release 1.5's RTL and is a new layout of the
same floorplan and flow. The TDM port's received word behind a request was
the slot shifter, which the port reset cleared at the bit clock that raised
the request, so ``CTRL.rx_mix`` added zero to the receiver for as long as the
port then stayed disabled. The port now holds bits 31:16 of the completed
slot in a word that only the chip reset clears (6ba73d3), and a case of the
``tdm`` run fails on release 1.5's RTL and passes on this one (e57c8fc).

Its figures come from route-24 (runs/route-24.rst): ``make signoff`` in one
piece in a clean clone of 14c4f65. Sign-off ended SIGNOFF OPEN with 27
checks passed and the parasitics 'tool:' row open alone, and the release
bars SIGNOFF FAIL on that row alone. Every project check passed, and the
hand-off views were written and read back with HANDOFF CHECK PASSED in each
mode at each corner. Route-22 (6ba73d3) and route-23 (e57c8fc) built the
same layout byte for byte; in route-23 the idle-power check stopped on a
real value of the bench in its activity dump, which 14c4f65 drops. Release
1.6 is rebuilt with ``git checkout`` of its last commit and ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (route-21)
     - release 1.6 (route-24)
   * - setup, func, slow corner
     - +0.353 ns
     - +0.082 ns
   * - hold, fast corner
     - +0.094 ns
     - +0.098 ns
   * - routed base before the ECO (flow's report)
     - setup +0.47 ns, no violation
     - setup -1.12 ns, no hold violation (two nets round bank 3)
   * - idle power, standard cells
     - 4.7% (1.485 of 31.361 mW)
     - 4.8% (1.485 of 31.214 mW)
   * - full-load power (sign-off)
     - 103.8 mW
     - 103.6 mW
   * - clock wire beyond each net's pin box
     - 12.6% (15,667 of 124,023 um)
     - 12.7% (15,803 of 124,631 um)
   * - cell area
     - 641,826 um2
     - 639,563 um2
   * - cells added by the post-route ECO
     - 12 delay cells, 30 buffers, 16 diodes, 11 resized
     - 20 delay cells, 31 buffers, 2 clock buffers, 8 diodes, 5 resized

Release 1.7
-----------

Release 1.7 keeps release 1.6's RTL, floorplan and routed base, and changes
the post-route ECO. The layout's antenna rules count the gates and wire
inside the SRAMs and pads, which the timer's antenna check does not see: on
release 1.6's layout an SRAM address input was over the limit. The ECO now
gives every signal input of an SRAM, of the converter and of a pad a diode
near the pin, and every cell input that such a block's output drives a
diode near that cell, unless a diode or a driver of the net already stands
within 50 um (flow/block_diodes.tcl, a36ccda), and its clock-leaf pass
skips antenna cells (35409d3). ``make antenna-gds`` runs the kit's antenna
deck, changed so that a gate is protected only from the metal layer that
joins it to a diffusion, on the sealed GDS (b10f5e6).

Its figures come from route-26 (runs/route-25.rst): ``make signoff`` in a
clean clone of 35409d3 on the routed base that ``make finish`` built in a
clean clone of 47be1c5 (route-25), byte for byte release 1.6's. No input of
the base differs between the commits; the run is not one ``make signoff``
in one piece. Sign-off ended SIGNOFF OPEN with 27 checks passed and the
parasitics 'tool:' row open alone, and the release bars SIGNOFF FAIL on that
row alone. Every project check passed except ``make antenna-gds``, which
marks 4 gates on two cell inputs: one on a converter output net, whose
driver the GDS does not hold (525.5 on Metal3), and one ordinary net at
200.4 on Metal4. The hand-off views were written and read back with HANDOFF
CHECK PASSED in each mode at each corner. Release 1.7 is rebuilt with ``git
checkout`` of its last commit and ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (route-24)
     - release 1.7 (route-26)
   * - setup, func, slow corner
     - +0.082 ns
     - +0.045 ns
   * - hold, fast corner
     - +0.098 ns
     - +0.097 ns
   * - gates over the antenna limit in ``make antenna-gds``
     - not run (46 on the routed base, which release 1.7 shares)
     - 4, on two cell inputs, none inside an SRAM
   * - idle power, standard cells
     - 4.8% (1.485 of 31.214 mW)
     - 4.7% (1.486 of 31.283 mW)
   * - full-load power (sign-off)
     - 103.6 mW
     - 103.7 mW
   * - cell area
     - 639,563 um2
     - 649,699 um2
   * - placed cells
     - 45,341
     - 46,389
   * - cells added by the post-route ECO
     - 20 delay cells, 31 buffers, 2 clock buffers, 8 diodes, 5 resized
     - 563 block diodes, 4 antenna diodes, 523 buffers, 2 clock buffers, 17 delay cells, 5 resized
