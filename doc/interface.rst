=========================================
Cavaillon-WOLA interface specification
=========================================

This document gives what is seen at the ports and registers of ``wola_chip``,
fully enough to verify the design from. The behaviour behind it is in the
design specification (*Cavaillon-WOLA design specification*).

Ports
=====

Every digital port passes a pad: inputs ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``. Analog ports pass ``sg13g2_IOPadAnalog`` to the
converter, the microphone inputs through the pad's series resistor and
secondary diodes (``padres``) and the others straight from its direct
terminal (``pad``).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 115.2 MHz; scan clock in shift mode
   * - ``rst_n``
     - in
     - async
     - chip reset, low active
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 10 MHz, idle low
   * - ``spi_cs_n``
     - in
     - spi_sclk
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - spi_sclk
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - spi_sclk
     - SPI data out, changed on the falling edge
   * - ``tdm_bclk``
     - in
     -
     - TDM bit clock, 1.536 MHz, from the SoC
   * - ``tdm_fsync``
     - in
     - tdm_bclk
     - frame sync, high for the bit clock before bit 0 of slot 0
   * - ``tdm_din``
     - in
     - tdm_bclk
     - TDM data from the SoC, sampled on the rising edge
   * - ``tdm_dout``
     - out
     - tdm_bclk
     - TDM data to the SoC, changed on the falling edge
   * - ``irq``
     - out
     - clk
     - interrupt, high while any enabled sticky status bit is set; from a
       register on the free-running ``clk`` at its pad, valid within one
       ``clk`` period of the clock edge at the ``clk`` pad
   * - ``busy``
     - out
     - clk
     - high while the sequencer runs a hop, one ``clk`` cycle after the
       sequencer's own flag; from a register on the free-running ``clk`` at its
       pad, valid within one ``clk`` period of the clock edge at the ``clk`` pad
   * - ``prog_sel``
     - in
     - async
     - listening program, sampled at hop start
   * - ``mute_n``
     - in
     - async
     - 0 mutes the output (all gains 0), sampled at hop start
   * - ``test_mode``
     - in
     - static
     - 0 in use; 1 for scan
   * - ``scan_en``
     - in
     - static
     - 0 in use; 1 shifts the scan chains
   * - ``scan_in0`` to ``scan_in3``
     - in
     - clk
     - scan chain inputs
   * - ``scan_out0`` to ``scan_out3``
     - out
     - clk
     - scan chain outputs, 0 in functional mode
   * - ``mic0_p``, ``mic0_n``, ``mic1_p``, ``mic1_n``
     - analog
     -
     - microphone inputs
   * - ``rcv_p``, ``rcv_n``
     - analog
     -
     - receiver output
   * - ``vref``, ``mic_bias``
     - analog
     -
     - converter reference and microphone bias
   * - ``avdd``, ``avss``
     - supply
     -
     - converter supply, two pads each

Supply pads (``vdd``, ``vss``, ``iovdd``, ``iovss``) are not ports of the
netlist.

Registers
=========

Registers and memories share one 16-bit word address space. Every register is
32 bits. Unused bits read 0. Addresses that hold nothing read 0 and ignore
writes. Registers keep their values through the core reset
(``CTRL.soft_reset``), the sticky bits of ``STATUS`` included, and are cleared
by the chip reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x574F4C41
   * - 0x0001
     - ``CTRL``
     - RW
     - [0] run, [1] soft_reset, [2] afe_enable, [3] tdm_enable, [4] rx_mix
   * - 0x0002
     - ``STATUS``
     - RO and W1C
     - [0] running, [1] busy, [2] clear_done (RO); [8] hop_done, [9] hop_dropped, [10] host_error, [11] tx_slip (sticky, write 1 to clear)
   * - 0x0003
     - ``IRQ_EN``
     - RW
     - [11:8] enables for the sticky bits of ``STATUS``
   * - 0x0004
     - ``HOP_ENTRY``
     - RW
     - [8:0] macrocode address of the first word of the hop program
   * - 0x0005
     - ``HOP_COUNT``
     - RO
     - [15:0] hops completed since the last clear, wrapping
   * - 0x0006
     - ``DROP_COUNT``
     - RO
     - [15:0] hops dropped or abandoned since the last clear, wrapping
   * - 0x0007
     - ``SLIP_COUNT``
     - RO
     - [15:0] output pairs discarded toward the TDM port since the last clear, wrapping
   * - 0x0008
     - ``EXPONENT``
     - RO
     - [4:0] block exponent E of the last overlap-add step

The counters and ``EXPONENT`` are held at 0 while the rings are cleared (at
start, after the chip reset and after the core reset). A pair discarded during
a clear therefore sets ``STATUS.tx_slip`` but is not counted in ``SLIP_COUNT``.

``irq`` is the OR of ``STATUS[11:8] & IRQ_EN[11:8]``. A sticky bit that is set
in the same cycle as a write of 1 clears it stays set.

Memories
--------

.. list-table::
   :header-rows: 1

   * - address
     - memory
     - words
     - note
   * - 0x1000 to 0x11FF
     - macrocode
     - 512
     -
   * - 0x2000 to 0x21FF
     - windows
     - 512
     - analysis taps n and n + 256 in word n, synthesis tap n in word 256 + n
   * - 0x3000 to 0x30FF
     - twiddles
     - 256
     - W^k, cos in bits 15:0, -sin in bits 31:16; the host must load exactly the table in *Memory map and layouts* of the design specification
   * - 0x4000 to 0x40FF
     - gains
     - 256
     - bits 15:0, Q3.12; program p band b at 0x4000 + 128p + b; bits 31:16 read 0

Memories keep their contents through the chip reset and the core reset. Only
the history and overlap-add rings are cleared after each reset.

Memories are reached only while ``STATUS.running`` is 0. An access while it is
1 is dropped, a read returns 0 and ``STATUS.host_error`` is set. A read frame
fetches the two words that follow the last word clocked out, so a read that
ends within two words of a memory's window while running also sets
``host_error`` (a one-word read at 0x0FFE, for example).

SPI frames
==========

Mode 0, MSB first. A frame is one command byte, a 16-bit word address, and
then data words of 32 bits until ``spi_cs_n`` rises.

.. list-table::
   :header-rows: 1

   * - command
     - bits after the address
   * - 0x02 write
     - data words; each complete word is written to the address, which then counts up
   * - 0x03 read
     - 8 turnaround clocks, then data words read from the address, which counts up

Any other command byte makes the rest of the frame be ignored. A write word cut
short by ``spi_cs_n`` rising is discarded. Consecutive words in a frame are 32
SCLK cycles apart, so the core has 3.2 us for each at 10 MHz. The address wraps
from 0xFFFF to 0x0000.

A write word is written into its memory at the sixth rising edge of ``clk``
after the SCLK rising edge that clocks in its bit 0, when that SCLK edge lies
more than 1 ns from a rising edge of ``clk`` (nearer, the request synchronizer
can take one edge more). A register write takes effect two edges earlier, at
the fourth, and the same 1 ns rule applies. A chip reset asserted before the
sixth edge discards a memory word and leaves the memory as it was. A chip reset
asserted after it leaves the word written. A read frame never changes a
memory.

``spi_cs_n`` must be high for at least 100 ns between frames, and must fall at
least 50 ns before the first rising edge of SCLK. The first data bit of a read
(bit 31) is valid on ``spi_miso`` after the falling edge that follows rising
edge 32 of the frame, and is sampled by the host at rising edge 33.
``spi_miso`` is 0 except while the data words of a read frame are clocked out.

TDM frame
=========

.. list-table::
   :header-rows: 1

   * - bits
     - ``tdm_dout``
     - ``tdm_din``
   * - slot 0, bits 31:16
     - output channel 0
     - mixed into the receiver when ``CTRL.rx_mix`` is 1
   * - slot 0, bits 15:0
     - 0
     - captured, not used
   * - slot 1, bits 31:16
     - output channel 1
     - ignored
   * - slot 1, bits 15:0
     - 0
     - ignored

A frame is 64 bit clocks. ``tdm_fsync`` is high during the bit clock before the
first bit (bit 31) of slot 0. The TDM port sends the newest output pair that has crossed, and
sends the last pair again if no new one has arrived (about once in 10,000
frames at a 100 ppm offset). A pair that arrives before the last one was taken
is discarded and counted in ``SLIP_COUNT``.

Converter
=========

.. list-table::
   :header-rows: 1

   * - pin of ``afe``
     - direction
     - timing
   * - ``clk``
     - in
     - ``adc_clk``, 4.8 MHz; held low while ``test_mode`` is 1
   * - ``mic0_data[15:0]``, ``mic1_data[15:0]``, ``mic_strobe``
     - out
     - valid 60 ns after the rising edge of ``clk``, held 0 ns
   * - ``rcv_data[15:0]``, ``rcv_strobe``, ``enable``
     - in
     - 40 ns setup and 5 ns hold at the rising edge of ``clk``
   * - ``mic0_p``, ``mic0_n``, ``mic1_p``, ``mic1_n``, ``rcv_p``, ``rcv_n``, ``vref``, ``mic_bias``
     - analog
     - to their pads
   * - ``avdd``, ``avss``
     - supply
     - to their pads, never to the core grid

``mic_strobe`` is high for one ``clk`` cycle of the converter when a new pair
is valid. ``rcv_strobe`` is high for one cycle with each receiver word.

Contention and ordering
=======================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host memory access while ``STATUS.running`` is 1
     - dropped, read returns 0, ``STATUS.host_error`` set
   * - host register write while the sequencer runs
     - takes effect at once; ``HOP_ENTRY`` is read at the next hop start
   * - history writer and window step on ``u_hist`` in one cycle
     - the writer goes first and the window step waits a cycle
   * - history write of frame sample x[k] before a window step of the hop reads it
     - the hop is marked and abandoned after that window step
   * - output reader and overlap-add step on ``u_ola``
     - the reader goes first (read, then write zero) and the step waits two cycles
   * - the two ports of a working bank
     - port B reads and port A writes; within a pass they never meet on one address
   * - a hop due while another hop is pending
     - the pending hop is dropped and counted
   * - an overlap-add step that would start after the next hop is due
     - the hop is abandoned and counted
   * - output pair while the TDM mailbox is unacknowledged
     - the new pair is discarded and counted in ``SLIP_COUNT``
   * - TDM frame start with no new pair
     - the last pair is sent again
   * - ``spi_cs_n`` rising after the last bit of a write word
     - the word is written exactly once; held words and toggles are kept
   * - ``spi_cs_n`` rising while SCLK is still high after a word's last rising edge
     - the word is complete and is written exactly once
   * - ``spi_cs_n`` rising in the middle of a word
     - the partial word is discarded
   * - chip reset during an SPI frame
     - the rest of that frame is ignored; the next frame after ``spi_cs_n`` has been high works
   * - ``CTRL.run`` set again while a hop still runs (after it was cleared)
     - the ring clear starts at once; that hop is abandoned and counted once in ``DROP_COUNT``: it starts no overlap-add step, or a running one stops in the clear's first cycle, so it writes nothing into the overlap-add ring after the clear has begun and every entry is zero when ``STATUS.clear_done`` is set; a hop pending at that moment is dropped and counted too, and the counts show once the clear is done
   * - core reset during a hop
     - the hop stops at once and is counted neither as completed nor as dropped; registers and memories keep their contents; the rings are cleared after release
   * - chip reset or core reset during a hop
     - the working banks keep their words: a buffer that no step was writing when the reset was asserted holds exactly the words that it held; results in flight are discarded and are never written, also not when the datapath clock next runs (for a host access to twiddles or gains, or the next step); every buffer's block exponent and pending shift return to 0, so a program that reads a buffer before writing it takes its words at exponent 0
   * - chip reset during a host memory write
     - the word is written only if the reset is asserted after the sixth ``clk`` rising edge that follows the SCLK edge of its bit 0 (*SPI frames*); the rest of the memory is unchanged
   * - TDM enable cleared in mid-frame
     - ``tdm_dout`` goes to 0 within 3 ``tdm_bclk`` cycles; toggles and held words are kept, and ``CTRL.rx_mix`` goes on adding the last slot 0 word received, also when the enable falls at the bit clock that completes slot 0
   * - an SPI access in the first frame after a reset ends
     - served normally
   * - a TDM frame in the first ``tdm_bclk`` cycles after the enable rises
     - the port starts at the next ``tdm_fsync``
