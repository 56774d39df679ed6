=============
Design review
=============

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it and recomputing its budgets. A second set of
cases came from a later reading of the plan. Each row gives the failing case,
its severity, the fix taken into the specification, and the test or run that
would fail if the fault came back. Bench runs are named by their plusargs
(``test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - failing case
     - severity
     - fix
     - covered by
   * - One complex multiplier puts the third product two cycles behind, giving a
       12-edge loop and a 3,034-cycle hop against 2,600; three multipliers need 1.5
       twiddle words a cycle from a single-port memory.
     - serious
     - The loop is counted in edges (at most 11). Round merges into the write
       register at ``NUM_CMUL`` = 1 and the budget there is 3,100; at 3 the
       twiddle memory is the two-port 256x32 read on both ports. Stage tables and
       schedules for each value are in the design specification.
     - RTL assertions on loop latency and twiddle port use; ``FIGURE hop_cycles``
       of ``test=workload`` against the goal
   * - After start the window folds history that nothing wrote and the first
       overlap-add adds into unwritten entries, so power-up contents are played.
       A dropped hop replays an old sum.
     - serious
     - Both rings are cleared on start and after the core reset, with
       ``STATUS.clear_done``; the output reader writes zero after each read.
     - ``test=workload`` from random memory contents in gate-level runs;
       ``test=drops``
   * - Binary bit reversal is wrong for radix 4, so gains land on the wrong bins and
       the two packed microphones leak into each other.
     - serious
     - The address generator uses base-4 digit reversal.
     - ``test=tones`` (tone in one microphone, one band's gain, other channel
       silent)
   * - An SCLK reset synchronizer spends the first two edges of the first frame in
       reset, shifting every field by two bits.
     - serious
     - No SCLK synchronizer; the SPI frame logic is held in reset while
       ``spi_cs_n`` is high or the chip reset is asserted, and released by
       ``spi_cs_n`` falling half a cycle before the first edge.
     - ``test=resets`` (first frame after each reset at 10 MHz)
   * - In shift mode the converter clock would follow the scan clock, and left on
       the scanned divider its clock pin is unclocked.
     - serious
     - The converter clock pin is held low while ``test_mode`` is high, with a
       false path on its pins in the shift constraints.
     - ``signoff`` timing and constrained checks in mode ``shift``
   * - Local resets stay live in shift, so ``spi_cs_n`` high clears the SPI flops
       and scanned control bits reset their domains mid-shift.
     - serious
     - With ``test_mode`` high the three local resets are forced inactive.
     - scan shift simulation with ``spi_cs_n`` high; ``signoff`` crossings in
       ``shift``
   * - 40 um channels between ten SRAMs failed global route, and about 250 nets
       reach the butterfly channel only through the gap between banks 2 and 3.
     - serious
     - 80 um between macros, cluster at x 264 to 1,750, twiddle and gain SRAMs
       pins up under the gap. Since route-12 the gap is 160 um, the cluster runs
       from x 184, and the gap and a channel of the same width between the
       twiddle and gain SRAMs hold placement blockages.
     - global-route congestion report and layout picture of the first routed run
   * - With strobes every ``adc_clk`` cycle a late hop runs with one overwritten
       sample and is not flagged.
     - minor
     - The history writer marks a hop whose unread frame entry it overwrites; a
       marked hop is abandoned after its window step and counted.
     - ``test=drops`` (strobes every 3 and every 1 ``adc_clk`` cycles)
   * - ``prog_sel`` changing between the gain reads of bins k and 256 - k couples
       the channels for that hop.
     - minor
     - ``prog_sel`` and ``mute_n`` are sampled once at hop start.
     - ``test=progmute`` (``prog_sel`` toggled during gain steps)
   * - A 16-bit cosine table cannot hold +1.0, and a wrap turns W^64 into +i;
       butterflies 0 and 32 have no conjugate partner.
     - minor
     - Twiddles are cos and -sin in Q1.15; multiples of W^64 are applied by swap
       and negate; butterfly 0 is issued beside butterfly 32.
     - ``test=tones`` (full-scale tones at bins 0, 64 and 128 against the model)
   * - The 512x32 macros' clock to DOUT is 6.4 to 6.7 ns at the slow corner,
       leaving 1.3 ns for wire.
     - minor
     - Every SRAM's read register lies within 60 um of its DOUT pins.
     - placed timing at the slow corner; the floorplan check in CI
   * - The output pads' Liberty capacitance limits lie below the 10 pF board load.
     - minor
     - The output pad pins are listed under ``[[timing.macro_pin]]``.
     - ``signoff`` electrical check
   * - An SPI read with no turnaround must return data 50 ns after the address.
     - minor
     - 8 turnaround clocks between the address and the first data bit.
     - ``test=regs`` (reads of every memory and register at 10 MHz)
   * - A falling-edge register stitched after a rising-edge one takes the new bit,
       so the chain shifts one bit short.
     - minor
     - Every falling-edge register heads a chain.
     - scan shift simulation through every chain

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Raising ``spi_cs_n`` after a write word resets the request toggle and the
       held word, so the ``clk`` side sees a second request and writes the cleared
       address.
     - serious
     - The request toggle and held words are reset by the chip reset only;
       ``spi_cs_n`` resets only the bit counter and frame decode. The TDM toggles
       and the held received word are kept through the TDM enable reset likewise.
     - ``test=resets`` (``spi_cs_n`` raised right after a write word, exactly one
       write)
   * - A chip reset that ends during an SPI frame starts decoding in mid-frame.
     - serious
     - After a chip reset the SPI frame reset holds until ``spi_cs_n`` has been
       seen high.
     - ``test=resets`` (chip reset in mid-frame)
   * - An abandoned hop releases no output, so the ring loses alignment and
       overflows after eight drops.
     - serious
     - Every 32 input pairs advance the frame base and release 32 pairs whatever
       the hop's fate; the reader reads entry (s - 64) mod 512.
     - ``test=drops``
   * - The TDM port has no rule for slips between its clock and the converter
       clock.
     - minor
     - The writer never waits or changes an unacknowledged word; a surplus pair
       is discarded whole and counted; a missing pair repeats the last one.
     - ``test=tdm`` (bit clock 0.5% fast and slow)
   * - Scan capture between clock domains is never checked for hold.
     - serious
     - A capture-mode timing view (``test_mode`` 1, ``scan_en`` 0, ``scan_clk``
       on every register) is timed at both corners by a project script, which
       reports the worst path between registers of each pair of functional
       clocks; the post-route ECO repairs hold in that mode too.
     - ``make capture-timing`` (constraints/capture.sdc) on the routed chip

Release 1.3 review
==================

Release 1.3's change, the microphone inputs moved behind each analog pad's
secondary protection as a metal-only ECO, was reviewed against the
requirements and the project's documents by working cases through the analog
path, the figures of the integration notes and the ECO's sign-off
configuration. The reviewer ran ngspice on the kit's netlists and models and
read the kit's pad layout, but ran no discharge simulation, DRC deck or
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The integration notes said the microphone pins need no diodes of the
       converter's own. The kit's secondary diodes go to ``iovdd`` and
       ``iovss``, so ``padres`` follows ``pad`` up to ``iovdd`` and a diode
       drop, far above ``avdd`` (1.2 V).
     - serious
     - The notes now ask the converter for diodes to ``avdd`` and ``avss`` on
       these pins, with the kit's resistor as their series resistor.
     - integration notes, Pad protection; ``make pad-protection`` (padres
       264 nV below 3.3 V on ``pad``)
   * - The resistor was quoted at 584 to 588 ohm, the typical model's range.
       The kit's corners give 532.4 to 640.3 ohm, and 3.75 nV/sqrt(Hz) at
       ``res_wcs`` and 125 C.
     - minor
     - The corners are run and quoted.
     - ``make pad-protection`` (resistor corners)
   * - The kit's dummy library was said to give ``padres`` 15 pF like the
       timed views. Its unit is 1 fF, so it gives 15 fF.
     - minor
     - Reworded; the figure is not used either way.
     - integration notes
   * - The secondary ``dantenna`` was described from ``padres`` to ``iovss``.
       In the kit it runs from ``iovss`` to ``padres``.
     - minor
     - Reworded.
     - integration notes
   * - Sign-off's ``frozen`` check leaves Metal3 out and excepts ``u_afe``
       whole, so a Metal3 edit elsewhere, or two converter pins swapped on
       wires and netlist alike, would pass it.
     - minor
     - The GDS compare allows metal to change only in a window beside the
       four pads (346, 300 to 824, 363 um), and the analog parasitics check
       stops unless each converter pin reaches the pad of its name. Sign-off
       cannot except single pins, so ``u_afe`` stays excepted.
     - ``make gds-compare`` (seen to fail on a Metal3 square outside the
       window), ``make analog-spef`` (its self-test fails on swapped pins)
   * - The final DEF lists the four new converter nets, like the eight analog
       port nets of release 1.2, without their pad and converter pins, since
       those pins are marked special.
     - minor
     - None: sign-off, the netlist and the SPEF carry the pins. Documented
       for readers of the DEF.
     - README, weaknesses

Surviving mutants
=================

Sign-off's mutant draw on the bench of release 1.1 left seven mutants that no
run caught. Each row gives what the mutated line does, what a user would see,
and the case or proof that now answers it. Mutant numbers are those of
sign-off's draw, which the RTL's text decides, so they stay the same while the
RTL does.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - mutant
     - what a user would see
     - covered by
   * - 18: the host memory port's request register keeps its value through the
       chip reset
     - a host write whose memory cycle the chip reset cuts still lands
     - ``test=midreset`` (chip reset swept by ``clk`` cycle across a write, the
       word read back as the interface specification gives it)
   * - 26 and 94: a butterfly pipeline stage (``valid_q[5]``, ``valid_q[3]``)
       keeps its value through a reset
     - a butterfly in flight is written into a kept buffer when the datapath
       clock next runs
     - ``test=keep`` (reset in the inverse passes, twiddle and gain words
       rewritten, then a program that reads the kept buffer)
   * - 99: bank port 0's write enable keeps its value through a reset
     - a stray write into buffer 0 of bank 0 after the reset
     - ``test=keep``
   * - 21: the gain SRAM's read enable is high during writes
     - none: the written word reaches the read register, but every user samples
       it only after a read
     - ``make mutant-proof-gain-write-through``
   * - 106: bank port 2 reads for every point, not only its own
     - none: the extra reads change only bank 2's read data in cycles that no
       unit loads
     - ``make mutant-proof-bank-read-hit``
   * - 93: the load of a complex multiplier unit stuck at 1 (unit 1 in
       sign-off's netlist, unit 0 as its text reads)
     - none: the extra loads take the operands that the unit already holds
     - ``make mutant-proof-cmul-load`` (both units)

Release 1.4 review
==================

Release 1.4's plan (spare cells, the placement-stage repairs, the ``tdm_dout``
launch register with the TDM port and the microphone inputs from ``padres``
in the base layout) was reviewed against the requirements and the rest of
the specification by working cases through the floorplan, the scan and clock
plans and the port budgets. The reviewer read only those two documents and
ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The spare-cell plan put the butterfly and MAC cluster in the middle
       band because the two units lay on either side of the twiddle and gain
       SRAMs. The regions table puts both in the channel, more than 100 um
       from any middle-band square, so the floorplan check would fail.
     - serious
     - The text now gives the real reason: the MAC's operand logic reaches
       down to the middle band, and the cluster stands beside those cells.
     - ``make check-floorplan`` (cluster ``bfly`` within 100 um of its unit)
   * - The requirements ask that every cell serve the function. The 382
       spares and 109 tie cells serve none until an ECO uses them.
     - serious
     - Kept as this release asks, for changes after tape-out in metal alone,
       and stated as such in the specification. They are no logic added to
       reach a size, and the cell counts give them apart.
     - specification, Spare cells; results (logic cells without spares)
   * - The cell moves after global placement could take a read register away
       from its DOUT pins or a pad register from its pad.
     - minor
     - Both are fixed before global placement and take no part; the text says
       so, and a cell whose only connection is a macro pin leaves through that
       pin's edge.
     - ``make check-floorplan`` (read registers within 60 um of DOUT); the
       placement log's pad register lines
   * - The regions table still put ``tdm_port`` on the east edge, while the
       plan places ``tdm_dout``'s launch register with the TDM port in the
       middle band.
     - minor
     - The table gives the placement as it is: ``host_bridge``, ``spi_slave``
       and ``tdm_port`` at the middle band's east end.
     - clock wire report (the TDM leaf's wire beyond its box)
   * - A spare flop could join a falling-edge register's clock and break the
       chain order.
     - minor
     - A spare flop joins only a net that a clock gate or test clock mux
       drives directly, never an inverted clock.
     - ``make scan-shift``
   * - The area estimate left the spares out.
     - minor
     - A row of 7,548 um2 and the core edge at 53% (1,769 um) are given.
     - ``make check-floorplan`` (utilization)
   * - The text named ``sg13g2_tielo`` alone, while the flops' resets take
       ``sg13g2_tiehi``.
     - minor
     - Both are named with their counts (98 and 11).
     - ``make check-floorplan`` (spare clusters)
   * - A spare flop at a chain's end would leave its scan output unknown
       after reset.
     - none
     - Each scan output already passes an AND with ``test_mode`` and is 0 in
       functional mode.
     - ``make xcheck`` (routed netlist)
   * - The moves after placement named no rule for the converter, whose pins
       lie behind its 30 um keep-out, and a buffer beside a converter pin
       would stand in the keep-out.
     - minor
     - The text says that such a driver is legalized at the keep-out's edge.
       Moves leave macros and hard blockages, the keep-out among them.
     - ``make check-floorplan`` (no cell in the keep-out)
   * - The macro input rule at global route could buffer an SRAM clock pin.
     - none
     - Clock nets are left out of the rule, and the text now says so.
     - sign-off clocks (clock pins on their own buffers)
   * - The post-route ECO text still described rounds, left out the pad input
       rule, and the 0.3 ns gate before detailed routing named no measure.
     - minor
     - The ECO text names both input rules, and the flow now stops before
       detailed routing unless func setup is within 0.3 ns of met and hold is
       met after the global-route repair.
     - flow log of the global-route step; the ECO's cell count by kind
   * - The capture mode was used but not defined in the modes table.
     - minor
     - A row is added.
     - ``make capture-timing``
   * - The 16 mA pad was given 4.3 ns and 4.55 ns into 10 pF.
     - minor
     - 4.55 ns at the slow corner, in every budget.
     - sign-off port budgets
   * - The supply routes were said to carry the converter's current ten
       times over; half of 1 mA against 10 mA is twenty times.
     - minor
     - The figures are given instead of a factor.
     - specification, Analog routes

Release 1.5 review
==================

Release 1.5's RTL change (the falling-edge launch registers and the SRAM pin
registers taking local and chip resets at clock edges, ``rst_sram_n``, the
assertions' history, the window-step marking and ``EXPONENT``) was reviewed
against the requirements and the specification by a reviewer who had no
part in it. The reviewer worked cases cycle by cycle through the new RTL and
simulated two of them on copies of ``afe_if``, ``clk_rst`` and the clock and
reset wrappers. Timing analysis, the full-chip bench and the proofs were not
part of the review.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A core reset of exactly the new minimum of 24 ``clk`` cycles, whose
       only falling edge of ``adc_clk`` is at its release, clears the strobe
       toggle there while ``strobe_seen_q`` follows one edge later, so a
       receiver strobe with a zero word follows without a microphone strobe
       (seen with 23 and 24 cycles, not with 25 or 48, with the clock and reset
       delays of a routed chip; zero-delay simulation hides it).
     - medium
     - The minimum is now 25 ``clk`` cycles. A core reset is set and cleared
       by SPI write frames, which makes it microseconds long.
     - specification, Resets; ``core_reset_in_strobes`` (midreset) at the
       length that SPI frames give
   * - A chip reset between clk edges while the history writer claims the
       ring lets the history SRAM write at the next edge, because the ring
       gates stay open through the chip reset, while the new text said that
       every SRAM gate closes at once.
     - low
     - The text now exempts the two rings, whose access in flight is made
       with unchanged pins and which are cleared after the reset.
     - specification, Resets; ``make sram-pin-check``
