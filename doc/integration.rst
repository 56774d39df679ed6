Cavaillon-WOLA integration notes
================================

``wola_chip`` is a flat 2,496 um square die in IHP SG13G2 with a 56-pad ring,
ten SRAMs and the converter black box ``afe``, packaged in a QFN-56. It runs
from one 115.2 MHz core clock, takes its program and coefficients over SPI and
streams two processed channels over TDM. The pad order and package pins are
in the pad order document (*Cavaillon-WOLA pad order*), the port behaviour in
the interface specification (*Cavaillon-WOLA interface specification*) and
the measured figures in the results document (*Cavaillon-WOLA results*).

Board
-----

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - voltage (slow, typical, fast corner)
     - feeds
   * - ``vdd``, ``vss``
     - six each (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``), at least one on every side
     - 1.08, 1.2, 1.32 V
     - core grid, standard cells and SRAMs
   * - ``iovdd``, ``iovss``
     - four each (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``), one on every side
     - 3.0, 3.3, 3.6 V
     - pad ring drivers and receivers
   * - ``avdd``, ``avss``
     - two each (``sg13g2_IOPadAnalog``), one on the south side and one on the west side
     - 1.2 V in the converter's views
     - the converter only

``avdd`` and ``avss`` reach the converter by their own Metal3 routes and never
join the core grid, so the board must supply them separately. The
specification sets no power-up order between the three supplies. The analog
pads' diodes join each analog pin to ``iovdd``, however, so while ``iovdd`` is
down a live ``avdd`` feeds the I/O ring through them (see *Pad protection*).
The board should bring ``iovdd`` up no later than ``avdd``.

Reset and clocks
~~~~~~~~~~~~~~~~

``rst_n`` is the chip reset, active low. It asserts asynchronously in every
domain and must be held low for at least 20 ns with ``clk`` running, after
which its release is seen two cycles later in each domain (design
specification, *Clocks and resets*). The rings are then cleared, and
``STATUS`` shows when the clear is done. The other resets act on one domain
and are driven through the register file or the SPI pins:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n`` low (chip reset)
     - 20 ns
   * - ``CTRL.soft_reset`` (core reset)
     - one SPI write frame to set and one to clear (at least 2 ``clk`` cycles)
   * - ``spi_cs_n`` high (frame reset)
     - half an SCLK cycle (50 ns at 10 MHz), and 4 ``clk`` cycles after a chip reset
   * - ``CTRL.tdm_enable`` low (TDM port reset)
     - 3 ``tdm_bclk`` cycles

The core clock enters at pad ``clk`` (north side, package pin 49) at
115.2 MHz. It also clocks the scan chains in test. The converter's 4.8 MHz
clock is divided from it on chip. ``spi_sclk`` and ``tdm_bclk`` are
asynchronous to ``clk`` and need no phase relation to it.

SPI
~~~

The host is the SPI master in mode 0 (SCLK idle low, data sampled on the rising
edge and changed on the falling edge), MSB first, at up to 10 MHz. The chip
takes ``spi_mosi`` and ``spi_cs_n`` with 22 ns of input delay and drives
``spi_miso`` within 20 ns, each against the half cycle. ``spi_cs_n`` must fall
at least 50 ns before the first rising edge of SCLK and stay high for at least
100 ns between frames. A frame is a command byte (0x02 write, 0x03 read), a
16-bit word address and 32-bit data words. A read has 8 turnaround clocks after
the address, during which ``spi_miso`` is 0. The first data bit (bit 31) is
valid after the falling edge that follows rising edge 32 of the frame, and the
host samples it at rising edge 33. Consecutive words are 32 SCLK cycles apart.
The host reaches memories only while the sequencer is halted; an access while
it runs is dropped and sets ``STATUS.host_error``.

TDM
~~~

The wireless SoC is the TDM master and drives ``tdm_bclk`` at 1.536 MHz and
``tdm_fsync``. A frame is 64 bit clocks, slot 0 then slot 1, 32 bits each, MSB
first, and ``tdm_fsync`` is high for the bit clock before bit 31 of slot 0.
The chip samples ``tdm_din`` and ``tdm_fsync`` on the rising edge with a
260 ns input budget and changes ``tdm_dout`` on the falling edge within a
300 ns output budget.

.. list-table::
   :header-rows: 1

   * - slot bits
     - ``tdm_dout``
     - ``tdm_din``
   * - slot 0, 31:16
     - processed channel 0
     - mixed into the receiver when ``CTRL.rx_mix`` is 1
   * - slot 1, 31:16
     - processed channel 1
     - ignored
   * - 15:0 of both slots
     - 0
     - ignored

Control and status pins
~~~~~~~~~~~~~~~~~~~~~~~

``prog_sel`` selects the listening program and ``mute_n`` low mutes the
output. Both are asynchronous, pass two-stage synchronizers and are sampled
once at the start of each hop, so a change takes effect at the next hop.
``irq`` is high while any enabled sticky status bit is set, and ``busy`` is
high while the sequencer runs a hop. Both come from registers at their pads
and are valid within one ``clk`` period of the clock edge at the ``clk`` pad.
``test_mode`` and ``scan_en`` must be tied low on the board in use.

Every digital output is ``sg13g2_IOPadOut16mA`` and every digital input
``sg13g2_IOPadIn``. The output budgets assume 10 pF of board load on every
signal pad, which the 16 mA pad drives in 4.3 ns at the slow corner. The
output pad's Liberty load limit lies below 10 pF while its delay tables reach
15 pF, so sign-off holds the output pad pins to the range of their tables
rather than to that limit.

Converter merge
---------------

The converter is delivered as a 600 x 450 um black box. The chip carries its
LEF outline, pins and Liberty views (``views/afe``), and its layout is merged
into the GDS after hand-off.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

Instance ``u_afe`` of cell ``afe`` is placed in orientation R0 with its lower
left corner at (392.88, 392.88) um in die coordinates, which is 30 um in from
the core's south and west edges (the core starts at 362.88 um). A 30 um
keep-out surrounds the outline on all four sides and holds no standard cell
and no core power strap. The converter's layout must stay within its
600 x 450 um outline.

Pins
~~~~

The digital pins lie on the north edge on Metal2, 0.26 um wide and 1 um deep
(y 449 to 450 um in the cell), from ``mic0_data[0]`` at x = 55.07 um to
``rcv_data[15]`` at x = 544.67 um. The analog terminals and the supplies lie
on the south and west edges on Metal3 and Metal4, 2 um deep:

.. list-table::
   :header-rows: 1

   * - pin
     - use
     - edge
     - position in the cell (um)
     - width (um)
   * - ``mic0_p``
     - analog
     - south
     - x 49 to 51
     - 2
   * - ``mic0_n``
     - analog
     - south
     - x 149 to 151
     - 2
   * - ``mic1_p``
     - analog
     - south
     - x 249 to 251
     - 2
   * - ``mic1_n``
     - analog
     - south
     - x 349 to 351
     - 2
   * - ``avdd``
     - power
     - south and west
     - x 445 to 455; y 315 to 325
     - 10
   * - ``avss``
     - ground
     - south and west
     - x 545 to 555; y 385 to 395
     - 10
   * - ``rcv_p``
     - analog
     - west
     - y 39 to 41
     - 2
   * - ``rcv_n``
     - analog
     - west
     - y 109 to 111
     - 2
   * - ``mic_bias``
     - analog
     - west
     - y 179 to 181
     - 2
   * - ``vref``
     - analog
     - west
     - y 249 to 251
     - 2

Routes to the pads
~~~~~~~~~~~~~~~~~~

The eight analog terminals and the two supplies run on Metal3 from these pins
to the direct terminals of their ``sg13g2_IOPadAnalog`` pads, in the band
between the pad ring and the converter and under the core ring. Terminal
routes are 2 um wide, and supply routes 8 um on the south edge and 5 um on the
west edge. The routes keep the pads' order, so none crosses another. On the
west edge ``avdd`` and ``avss`` pass the rows above the keep-out in the
13.9 um strip between the pad ring and the core ring. Each supply route
carries at most half of the converter's current, which its views estimate at
1 mA. The converter's layout must connect to these routes at its pins and must
not add shapes on Metal3 or Metal4 outside its outline.

Pad protection
~~~~~~~~~~~~~~

Each analog terminal and both analog supplies join the ``pad`` pin of their
``sg13g2_IOPadAnalog`` cells, the pin that the bond pad also joins, and
``padres`` is left open on all twelve pads. In the kit's netlist of the cell
(``sg13g2_io``, CDL and SPICE views), ``pad`` carries the primary protection
alone: a grounded-gate high-voltage NMOS clamp to ``iovss``, a high-voltage
PMOS clamp to ``iovdd`` with its gate held off, a diode from ``iovss`` to
``pad`` and a diode from ``pad`` to ``iovdd``. The secondary stage, a 587 ohm
polysilicon resistor from ``pad`` to ``padres`` with small diodes from
``padres`` to ``iovss`` and ``iovdd``, protects only what joins ``padres``.

.. list-table::
   :header-rows: 1

   * - converter pin
     - pad cells
     - pad pin
     - protection at the converter pin
     - the converter must bring
   * - ``mic0_p``, ``mic0_n``, ``mic1_p``, ``mic1_n``
     - ``u_pad_mic0_p``, ``u_pad_mic0_n``, ``u_pad_mic1_p``, ``u_pad_mic1_n``
     - ``pad``
     - primary clamps and diodes to ``iovdd`` and ``iovss``, no series resistance
     - a series resistor and diodes to ``avdd`` and ``avss`` ahead of every gate on the pin
   * - ``vref``, ``mic_bias``
     - ``u_pad_vref``, ``u_pad_mic_bias``
     - ``pad``
     - primary clamps and diodes to ``iovdd`` and ``iovss``, no series resistance
     - diodes to ``avdd`` and ``avss``, and a series resistor ahead of every gate on the pin
   * - ``rcv_p``, ``rcv_n``
     - ``u_pad_rcv_p``, ``u_pad_rcv_n``
     - ``pad``
     - primary clamps and diodes to ``iovdd`` and ``iovss``, no series resistance
     - diodes to ``avdd`` and ``avss`` at the driver's output, and a series resistor ahead of any gate on the pin
   * - ``avdd``
     - ``u_pad_south_avdd0``, ``u_pad_west_avdd0``
     - ``pad``
     - primary clamps and diodes to ``iovdd`` and ``iovss``, no clamp to ``avss``
     - a supply clamp from ``avdd`` to ``avss``
   * - ``avss``
     - ``u_pad_south_avss0``, ``u_pad_west_avss0``
     - ``pad``
     - primary clamps and diodes to ``iovdd`` and ``iovss``
     - the same supply clamp

The pad's diodes go to the 3.3 V I/O supply, not to ``avdd``, so they let a
terminal rise to a diode drop above ``iovdd`` before they conduct, far above
the converter's 1.2 V. During a discharge the converter pin sees the primary
clamp's voltage with no resistor in between, which is why every terminal needs
the converter's own secondary stage. No pad clamp lies between ``avdd`` and
``avss``, so a discharge between them runs through the pad diodes and the
supply clamps of the ``sg13g2_IOPadIOVdd`` cells unless the converter clamps
it. Note that the diode from ``pad`` to ``iovdd`` also conducts whenever
``avdd`` is up while ``iovdd`` is down, and then ``avdd`` feeds the I/O ring
through its two pads.

Fill over the outline
~~~~~~~~~~~~~~~~~~~~~

The project's Metal1 to Metal5 fill covers the converter's outline too, apart
from a 6 um band inside the outline that holds every pin. The converter's
cell is empty in the GDS, so the kit's TopMetal, Activ and GatPoly fill cover
its outline as well. Every fill shape within the outline, on every layer, is
held in a cell of its own, ``afe_fill``, placed once in the top cell as
``u_afe_fill`` at the converter's corner, and that instance must be deleted
when the converter's layout is merged.

Outside the outline, a band is kept free of fill, so the converter's layout
may place any shape up to its outline. The band is 1.0 um wide on Metal1 to
Metal5 (MFil.d), 4.9 um on TopMetal1 and TopMetal2 (TM1Fil.d and TM2Fil.d),
1.5 um on Activ (AFil.i) and 1.1 um on GatPoly (GFil.d to GFil.f). Each is
the largest space that the kit's layout rules (*SG13G2 Layout Rules*) ask
between that layer's fill and any drawn shape, which covers the fill's space
to metal of its own layer (0.42 um in MFil.c, 3.0 um in TM1Fil.c and
TM2Fil.c). Fill that crossed the outline is deleted with the band's, so
nothing of ``afe_fill`` lies outside the outline.

After the merge the kit's density rules apply to the whole chip. Each of
Metal1 to Metal5 must cover 25% to 75% (fill included) of any 800 x 800 um
window (MnFil.h and MnFil.k), and 35% to 60% of the whole chip (Mn.j and
Mn.k). The windows around the converter were checked with ``afe_fill`` over
its outline, so the converter's own layout, with its own fill, must bring at
least 25% on each of Metal1 to Metal5 over its outline to keep every window
that overlaps it within the rule. The whole-chip figures are in the results
document (*Cavaillon-WOLA results*, *DRC, LVS and density*); Metal3 to Metal5
stand at 53.7% to 55.3% against the 60% maximum, so the converter must not
raise those layers much above that over its area either.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk``, ``spi_sclk``, ``tdm_bclk``, and ``adc_clk`` divided from ``clk``
   * - shift
     - 1
     - 1
     - ``clk`` pad as the scan clock on every register
   * - capture
     - 1
     - 0
     - ``clk`` pad as the scan clock on every register

With ``test_mode`` high, test clock muxes put the ``spi_sclk``, ``tdm_bclk``
and ``adc_clk`` registers on the ``clk`` pad, the reset synchronizers are
bypassed and the three local resets are forced inactive, so every register
resets from ``rst_n`` alone. The converter's clock pin is held low and the
converter is not scanned.

Every register is in one of four balanced chains of 910 flops each, from
``scan_in0`` to ``scan_in3`` to ``scan_out0`` to ``scan_out3``. Each chain ends
on its pad through an AND with ``test_mode``, so the scan outputs are 0 in
functional mode. The falling-edge registers (the ``afe_if`` registers that
face the converter and the ``spi_miso`` and ``tdm_dout`` launch registers)
stand at the heads of the chains, so none follows a rising-edge register. The
chains are shifted at 20 MHz (50 ns) through ``clk``.

In capture mode the tester cycle is 50 ns, with ``clk`` rising at 0 ns and
falling at 25 ns. The timing that the tester relies on is held by the capture
constraints:

.. list-table::
   :header-rows: 1

   * - pins
     - tester timing
   * - ``scan_in*``, ``spi_cs_n``, ``spi_mosi``, ``tdm_fsync``, ``tdm_din``, ``prog_sel``, ``mute_n``
     - change once per cycle, 12.5 ns after the rising edge of ``clk``
   * - ``scan_out*``, ``spi_miso``, ``tdm_dout``, ``irq``, ``busy``
     - strobed 10 ns before the next rising edge; may change from 0 ns after it
   * - ``rst_n``
     - at least 20 ns low; reaches every reset pin directly

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the ECO database
that sign-off reads, and ``make handoff-check`` reads them back (the folder is
given by ``HANDOFF_DIR``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``wola_chip.gds``
     - the sealed and filled GDS: the flow's final GDS with the kit's seal ring and TopMetal fill, the project's Metal1 to Metal5 fill, and Activ and GatPoly fill
   * - abstract
     - ``wola_chip.lef``
     - ``write_abstract_lef`` on the final database, occupied layers bloated
   * - netlist
     - ``wola_chip.v``
     - ``write_verilog`` on the final database, without physical-only cells but with the antenna diodes, whose pins the parasitics carry
   * - parasitics
     - ``wola_chip_slow.spef``, ``wola_chip_typ.spef``, ``wola_chip_fast.spef``
     - OpenROAD extraction with the kit's rules, resistance at nominal and capacitance scaled by 1.12, 1.00 and 0.88, as sign-off scales its own
   * - timing models
     - ``wola_chip_slow.lib``, ``wola_chip_typ.lib``, ``wola_chip_fast.lib``
     - ``write_timing_model`` at each corner in a session of its own, in functional mode with the corner's parasitics; the model's constraints leave out the board driver (``set_driving_cell``) that the functional constraints assume, since the model would count its delay into every arc; add the board's own driver at integration
   * - constraints
     - ``wola_chip_func.sdc``, ``wola_chip_shift.sdc``, ``wola_chip_capture.sdc``
     - the project's constraints of each mode, as sign-off reads them

The read-back check lists two kinds of net apart from the rest. The eight
analog terminal nets and the two analog supply ports have no complete
parasitics, because extraction leaves off the bond pad's pin on the hand-drawn
analog routes; they carry no digital timing. The digital port nets lie on
their pad's pin, where the bond pad abuts the pad, so they have no wire and no
parasitics. The timing models give the four supply pins (``VDD``, ``VSS``,
``IOVDD``, ``IOVSS``) as inputs without timing.

Not signed off
~~~~~~~~~~~~~~

The design is not signed off. Run route-15, one ``make signoff`` from a
clean checkout of commit d4e7362 (release 1.2, with the layout of release
1.1), ended SIGNOFF OPEN with one item open, and ``signoff run --release``
on the same database ended SIGNOFF FAIL on that item alone, since the release
bars admit no open item; the results document holds route-15's figures
(release 1.0's run, route-11 at ee451b1, and release 1.1's, route-13 at
330c8b7, ended the same way):

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - parasitics of the analog terminal nets
     - 8 loaded nets without the pin of the bond pad's cover cell, at every corner (route-9, route-10, route-11, route-13, route-14 and route-15)
     - sign-off's check counts the cover cell's pin, which joins the pad by abutment and lies on no wire, on each net that has a wire; the nets are checked by the project's own script instead (``make analog-spef``), which passes the port, the pad pin and the converter pin of all eight at every corner

The SRAMs and pad cells are the kit's and the converter is a black box, so DRC
and LVS check the top level against their abstracts and do not look inside
them. Power and IR drop include the converter only as its Liberty views state
it, so they are estimates.
