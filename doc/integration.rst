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

Antenna diodes
~~~~~~~~~~~~~~

The converter's LEF gives no gate or antenna area, so the chip's antenna
checks see no gate on its pins. The chip's post-route ECO gives each digital
input of the converter, of the SRAMs and of the pads an antenna diode
(``sg13g2_antennanp``) on its net near the pin, and each cell input that
such a block's output drives a diode near that cell, unless a diode or a
driving cell of the net already stands within 50 um (flow/block_diodes.tcl).
Beside the converter no cell stands inside the 30 um keep-out, so its diodes
sit just outside it. They protect the converter's gates only from the metal
layer at which they join the net, and they do not see the converter's own
wires: its layout must keep the ratio of its own wire on each pin, with the
chip's wire from the keep-out's edge, under the technology's limit, or bring
diodes of its own.

Routes to the pads
~~~~~~~~~~~~~~~~~~

The eight analog terminals and the two supplies run on Metal3 from these pins
to their ``sg13g2_IOPadAnalog`` pads, in the band between the pad ring and the
converter and under the core ring. The four microphone inputs end on the
pad's ``padres`` and the others on its direct terminal ``pad``. Terminal
routes are 2 um wide, and supply routes 8 um on the south edge and 5 um on the
west edge. The routes keep the pads' order, so none crosses another. On the
west edge ``avdd`` and ``avss`` pass the rows above the keep-out in the
13.9 um strip between the pad ring and the core ring. Each supply route
carries at most half of the converter's current, which its views estimate at
1 mA. The converter's layout must connect to these routes at its pins and must
not add shapes on Metal3 or Metal4 outside its outline.

A microphone route leaves the 0.5 um Metal3 edge of ``padres`` at that width
and widens to 2 um 6 um above the pad's edge, from where it runs on its lane
to the converter. Each microphone input is thus two nets, the port's
(``mic0_p``) and the converter's (``afe_mic0_p``). The port's net holds only
the port, the pad's ``pad`` pin and the bond pad's pin, with no wire, and the
port's terminal lies on the pad pin's Metal3, as a digital port's does.

Pad protection
~~~~~~~~~~~~~~

Every analog terminal and both analog supplies pass an ``sg13g2_IOPadAnalog``
cell. In the kit's netlist of the cell (``sg13g2_io``, CDL and SPICE views),
``pad`` joins the bond pad and carries the primary protection: a grounded-gate
high-voltage NMOS clamp to ``iovss``, a high-voltage PMOS clamp to ``iovdd``
with its gate held off, a diode from ``iovss`` to ``pad`` and a diode from
``pad`` to ``iovdd``. A secondary stage lies between ``pad`` and ``padres``. It
is a polysilicon resistor (``rppd``) from ``pad`` to ``padres`` with a small
diode from ``iovss`` to ``padres`` (``dantenna``, 1.98 um2) and one from
``padres`` to ``iovdd`` (``dpantenna``, 3.19 um2), and it protects only what
joins ``padres``. In the kit's LEF, ``padres`` is a Metal2 strip 0.29 um wide
that meets the core side of the cell with a 0.5 um Metal3 edge (x 57.355 to
57.855 um in the cell), beside the 24.77 um Metal3 edge of ``pad``.

From release 1.3 the microphone inputs use the secondary stage. Each chip port
stays on ``pad``, and the converter pin joins ``padres`` by a net of its own.
The other eight analog pads keep their net on ``pad`` and leave ``padres``
open. Up to release 1.2 every analog terminal joined ``pad``, and ``padres``
was open on all twelve pads.

.. list-table::
   :header-rows: 1

   * - pad cells
     - on ``pad``
     - on ``padres``
     - reason
   * - ``u_pad_mic0_p``, ``u_pad_mic0_n``, ``u_pad_mic1_p``, ``u_pad_mic1_n``
     - ports ``mic0_p``, ``mic0_n``, ``mic1_p``, ``mic1_n``
     - ``afe_mic0_p``, ``afe_mic0_n``, ``afe_mic1_p``, ``afe_mic1_n`` to the same pins of ``u_afe``
     - The pins lead to the gates of the converter's preamplifier and carry no current, so the resistor drops no signal and the secondary diodes stand between the bond pad and the gates.
   * - ``u_pad_vref``
     - port ``vref``
     - open
     - The reference feeds the converter's loads, and a series resistor would shift it and raise its source impedance.
   * - ``u_pad_mic_bias``
     - port ``mic_bias``
     - open
     - The microphones' bias current would drop a voltage across the resistor.
   * - ``u_pad_rcv_p``, ``u_pad_rcv_n``
     - ports ``rcv_p``, ``rcv_n``
     - open
     - The receiver is a low-impedance load, and the resistor would take part of the drive.
   * - ``u_pad_south_avdd0``, ``u_pad_west_avdd0``
     - port ``avdd``
     - open
     - A supply must not pass a series resistor, which would drop the converter's supply current.
   * - ``u_pad_south_avss0``, ``u_pad_west_avss0``
     - port ``avss``
     - open
     - As for ``avdd``.

.. list-table::
   :header-rows: 1

   * - converter pin
     - protection at the converter pin
     - the converter must bring
   * - ``mic0_p``, ``mic0_n``, ``mic1_p``, ``mic1_n``
     - primary clamps and diodes on ``pad``, then 532 to 640 ohm in series (584 to 588 ohm with typical models) and the secondary diodes to ``iovss`` and ``iovdd``
     - diodes to ``avdd`` and ``avss`` at the preamplifier's gates, with the kit's resistor as their series resistor, so no series resistor of its own
   * - ``vref``, ``mic_bias``
     - primary clamps and diodes to ``iovdd`` and ``iovss``, no series resistance
     - diodes to ``avdd`` and ``avss``, and a series resistor ahead of every gate on the pin
   * - ``rcv_p``, ``rcv_n``
     - primary clamps and diodes to ``iovdd`` and ``iovss``, no series resistance
     - diodes to ``avdd`` and ``avss`` at the driver's output, and a series resistor ahead of any gate on the pin
   * - ``avdd``
     - primary clamps and diodes to ``iovdd`` and ``iovss``, no clamp to ``avss``
     - a supply clamp from ``avdd`` to ``avss``
   * - ``avss``
     - primary clamps and diodes to ``iovdd`` and ``iovss``
     - the same supply clamp

Up to release 1.2 the microphone pins needed the converter's own series
resistor and diodes to ``avdd`` and ``avss``, as ``vref`` and ``mic_bias``
still do. From release 1.3 the kit's resistor takes the place of the series
resistor, but not of the diodes. The kit's secondary diodes go to ``iovss``
and ``iovdd``, so they hold ``padres`` within a diode drop of the 3.3 V I/O
rails and not of ``avdd``. In ``make pad-protection`` at 25 C, 3.3 V on
``pad`` drives 452 pA through the stage and leaves ``padres`` 264 nV below
``pad``, so ``padres`` follows ``pad`` up to ``iovdd`` and a diode drop
beyond it. That is far above the 1.2 V of ``avdd`` and the 1.5 V that the
kit's low-voltage MOS models give as their maximum drain-source voltage, so
the converter must keep its diodes to ``avdd`` and ``avss`` on these four
pins. Behind the kit's resistor they
carry at most a fraction of the discharge current that the same diodes see
on ``vref`` and ``mic_bias``.

On the eight pins that stay on ``pad``, the pad's diodes also go to the 3.3 V
I/O supply, so they let a terminal rise to a diode drop above ``iovdd`` before
they conduct, far above the converter's 1.2 V. During a discharge these pins
see the primary clamp's voltage with no resistor in between, which is why each
of them needs the converter's own secondary stage. No pad clamp lies between
``avdd`` and ``avss``, so a discharge between them runs through the pad
diodes and the supply clamps of the ``sg13g2_IOPadIOVdd`` cells unless the
converter clamps it. Note that the diode from ``pad`` to ``iovdd`` also
conducts whenever ``avdd`` is up while ``iovdd`` is down, and then ``avdd``
feeds the I/O ring through its two pads.

Cost of the secondary stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^

On the microphone inputs the resistor adds thermal noise, forms a pole with
the capacitance at ``padres``, and turns the secondary diodes' leakage into a
DC offset. These figures are printed by ``make pad-protection``. It reads the
kit's CDL netlist and Liberty views of the cell and the converter's Liberty
views, and runs ngspice (ngspice-45) on the kit's SPICE netlist of the
secondary stage with the kit's typical models (``res_typ`` with the r3_cmc
resistor model, and ``dio_tt``). Each run holds ``pad`` at one DC level from
0 to 3.3 V, with ``iovdd`` at 3.3 V and ``iovss`` and the substrate at 0 V,
and loads ``padres`` with the converter pin's capacitance. The runs are made at
25 C and 125 C.

.. list-table::
   :header-rows: 1

   * - resistor figure
     - value
     - source
   * - device
     - ``rppd`` (``res_rppd``), W 1 um, L 2 um
     - the kit's CDL and SPICE netlists
   * - value
     - 586.9 ohm
     - the kit's CDL netlist
   * - R at 25 C
     - 583.8 ohm
     - ngspice, 1 mV across the kit's ``rppd``
   * - R at 125 C
     - 587.9 ohm
     - ngspice, 1 mV across the kit's ``rppd``
   * - R over the kit's corners
     - 532.4 ohm (``res_bcs``, 25 C) to 640.3 ohm (``res_wcs``, 125 C)
     - ngspice, 1 mV across the kit's ``rppd`` at each corner

The model gives 0.5% less than the netlist at 25 C, because it widens the
resistor by its own offset (``xw``) once more. Its temperature coefficients
(170 ppm/K and 0.4 ppm/K2 on the sheet, -950 ppm/K on the contact ends) raise
R by 0.7% from 25 C to 125 C. The level on ``pad`` changes R by less than
0.01%.

.. list-table::
   :header-rows: 1

   * - temperature
     - thermal noise 4kTR
     - integrated to 12 kHz, one input
     - integrated to 12 kHz, differential pair
   * - 25 C
     - 3.10 nV/sqrt(Hz)
     - 0.340 uV rms
     - 0.480 uV rms
   * - 125 C
     - 3.60 nV/sqrt(Hz)
     - 0.394 uV rms
     - 0.557 uV rms

The band ends at 12 kHz, half the 24 kHz sample rate. A noise analysis in
ngspice at ``padres`` over 1 Hz to 12 kHz gives the same density and total,
since the pole lies far above the band and the resistor carries too little
current for its flicker term to count. Each input of a pair has its own
resistor, so the pair's noise is the single figure times the square root of
two. The converter's views give each analog pin 0.5 pF (Liberty, every corner)
and nothing more. They give no input-referred noise, full scale, input range,
common-mode level or input leakage, and the LEF gives no gate or antenna area
for these pins. The resistor's noise can therefore not be set against the
converter's own from the views. It adds in quadrature to the converter's
input-referred noise.

.. list-table::
   :header-rows: 1

   * - level on ``pad``
     - capacitance at ``padres``, 25 C
     - capacitance at ``padres``, 125 C
     - pole, 25 C
     - pole, 125 C
   * - 0 V
     - 3.99 fF
     - 4.18 fF
     - 539.0 MHz
     - 535.1 MHz
   * - 0.6 V
     - 3.78 fF
     - 4.05 fF
     - 539.2 MHz
     - 535.2 MHz
   * - 1.2 V
     - 3.74 fF
     - 4.06 fF
     - 539.2 MHz
     - 535.1 MHz
   * - 2.4 V
     - 3.99 fF
     - 4.58 fF
     - 538.8 MHz
     - 534.5 MHz
   * - 3.3 V
     - 4.71 fF
     - 5.86 fF
     - 537.9 MHz
     - 533.0 MHz

The capacitance at ``padres`` is the admittance of ``padres`` at 1 MHz with
``pad`` held, so it holds both diodes (1.4 to 3.4 fF each) and the resistor's
own share. The pole is the -3 dB frequency from ``pad`` to ``padres`` with the
converter pin's 0.5 pF added. It lies above 530 MHz at every level, more than
four decades above the 12 kHz band, so the band sees no loss or phase shift
from it. The route from ``padres`` to the converter pin is not counted in the
table. Sign-off's extraction gives the four routes 8.4 to 12.5 fF (the longest
is ``afe_mic0_p``), which moves the pole down by at most 2.5%. The kit's Liberty views give ``padres``
15 pF (range 12 to 15 pF) at every corner, far above what the devices give,
so it is not used. The kit's dummy library gives the same number in fF
(its capacitive load unit is 1 fF), which suggests a unit slip in the timed
views. Even with 15 pF the pole would lie at about 17.5 MHz.

.. list-table::
   :header-rows: 1

   * - level on ``pad``
     - leakage, 25 C
     - offset I x R, 25 C
     - leakage, 125 C
     - offset I x R, 125 C
   * - 0 V
     - below 0.001 pA
     - below 0.001 nV
     - -0.055 pA
     - -0.03 nV
   * - 0.6 V
     - 52.7 pA
     - 30.8 nV
     - 509 pA
     - 299 nV
   * - 1.2 V
     - 85.0 pA
     - 49.6 nV
     - 727 pA
     - 428 nV
   * - 2.4 V
     - 221 pA
     - 129 nV
     - 1,490 pA
     - 874 nV
   * - 3.3 V
     - 452 pA
     - 264 nV
     - 2,540 pA
     - 1,490 nV

The leakage is the net current of the two secondary diodes. It flows from
``pad`` through the resistor into ``padres`` (positive in the table), because
the converter pin takes no current in its views. Nearly all of it is the
reverse current of the diode to ``iovss``. Its model has a soft breakdown term
(breakdown emission coefficient 48.9 against a breakdown voltage of 11.64 V)
that already conducts far below breakdown, so the current grows with the
level on ``pad``. The diode to ``iovdd`` leaks less than 0.1 pA at every
level. Within the converter's supply range (0 to 1.2 V) the offset stays below
0.05 uV at 25 C and 0.43 uV at 125 C. Both inputs of a pair at the same level
see nearly the same offset, so the pair's differential offset is their
mismatch, which the typical models do not give.

The resistor alone was also run at the kit's corners (``res_bcs`` and
``res_wcs``), which give 532.4 to 640.3 ohm and, at ``res_wcs`` and 125 C,
3.75 nV/sqrt(Hz) and 0.411 uV rms up to 12 kHz. The rest was run with the
typical models only. The kit's mismatch models and ``iovdd`` levels other than
3.3 V (3.0 V at the slow corner, 3.6 V at the fast corner) were not run. No
discharge was simulated. The kit gives no discharge rating for the cell (its
I/O datasheets do not cover ``sg13g2_IOPadAnalog``), and its diode models are
made for the reverse direction only, so no protection level is stated here.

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

Spare cells
-----------

The chip carries 382 spare gates and flops in eight clusters beside its units,
for changes after tape-out in metal alone (*Cavaillon-WOLA design
specification*, Spare cells). Their instances are named
``spare_<cluster>_<cell>_<n>``, and the placement report ``spare_cells.rpt``
gives each cluster's location and cells. Gate inputs are tied low, and the
flops hold 0 with D tied low and reset tied high while they shift in the scan
chains. A metal ECO cuts a spare's tie and routes its pins. The spares are in
the GDS, the abstract and the netlist, and their leakage is in the power
figures.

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

The read-back check lists two kinds of net apart from the rest. The four
analog port nets that run to the converter (``vref``, ``mic_bias``,
``rcv_p``, ``rcv_n``) and the two analog supply ports have no complete
parasitics, because extraction leaves off the bond pad's pin on the
hand-drawn analog routes. They carry no digital timing. The four converter
nets that leave ``padres`` have complete parasitics. The digital port nets
and the four microphone port nets lie on their pad's pin, where the bond pad
abuts the pad, so they have no wire and no parasitics. The timing models give the four supply pins (``VDD``, ``VSS``,
``IOVDD``, ``IOVSS``) as inputs without timing.

Not signed off
~~~~~~~~~~~~~~

The design is not signed off. Run route-26 (release 1.7, commit 35409d3)
ended SIGNOFF OPEN with the item below open alone, and the results document
holds its figures (releases 1.0 to 1.6, routes 11, 13, 15, 16, 17, 21 and 24,
ended the same way). The project's antenna check of the sealed GDS (``make
antenna-gds``) marks two cell inputs of route-26, one on the converter's
``mic1_data[4]``, whose driver the GDS does not hold, and one ordinary net
at 200.4 against 200; the README lists both:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - parasitics of the analog port nets
     - 4 loaded nets (``vref``, ``mic_bias``, ``rcv_p``, ``rcv_n``) without the pin of the bond pad's cover cell, at every corner (8 nets from route-9 to route-16); the four converter nets from ``padres`` are fully annotated, and the microphone port nets have no wire
     - sign-off's check counts the cover cell's pin, which joins the pad by abutment and lies on no wire, on each net that has a wire; the nets are checked by the project's own script instead (``make analog-spef``), which passes the port, the pad pins and the converter pin of all twelve analog nets at every corner

The SRAMs and pad cells are the kit's and the converter is a black box, so DRC
and LVS check the top level against their abstracts and do not look inside
them. Power and IR drop include the converter only as its Liberty views state
it, so they are estimates.
