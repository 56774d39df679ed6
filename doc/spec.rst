=====================================
Cavaillon-WOLA design specification
=====================================

Cavaillon-WOLA is a hearing-instrument audio processor in IHP SG13G2. A
weighted overlap-add (WOLA) filterbank coprocessor takes two microphone
channels from an on-die converter at 24 kHz, splits them into 128 bands with a
256-point complex transform, applies a per-band gain and rebuilds the signal by
inverse transform and overlap-add. Processed channel 0 goes back to the
converter for the receiver, and both processed channels go out on a TDM port
to a wireless SoC. A host loads macrocode, windows, twiddles and gains over
SPI. The core clock is 115.2 MHz (8.68 ns), which is 4,800 times the sample
rate.

The chip is one flat level, ``wola_chip``, which holds the 56-pad ring, the
converter black box ``afe`` and the core ``wola_core``. Ports, registers and
frames are given in the interface specification (*Cavaillon-WOLA interface
specification*). This document gives the behaviour behind them.

Signal processing
=================

The two microphones are packed as one complex stream, mic0 as the real part
and mic1 as the imaginary part, so that one complex transform serves both
channels. A hop is 32 sample pairs (1.333 ms at 24 kHz). A real gain that is
equal on bins k and 256 - k keeps the two channels apart through the inverse
transform, so band b (1 to 127) covers bins b and 256 - b, band 0 covers bin 0,
and bin 128 takes the gain of band 127.

Number formats
--------------

Every data word is a 16-bit two's complement mantissa. A complex point is one
32-bit memory word with the real part in bits 15:0 and the imaginary part in
bits 31:16. The same layout holds a sample pair (mic0 in bits 15:0, mic1 in
bits 31:16) and an output pair (channel 0 in bits 15:0, channel 1 in bits
31:16).

The following operators are used throughout. All shifts are arithmetic.

``rnd(x, s)``
   Rounds to nearest with ties upwards: ``(x + 2**(s-1)) >> s`` for s > 0, and
   x for s = 0.
``sat(x)``
   Clamps x to the range -32768 to 32767.
``headroom(v)``
   For a set of 16-bit values, the OR of ``v`` for v >= 0 and of ``~v`` for
   v < 0, taken over the set (a 15-bit mask in bits 14:0).
``shift_of(m)``
   2 where bit 14 of the mask m is set, else 1 where bit 13 is set, else 0.

Window and twiddle words are signed Q1.15. Gains are signed Q3.12, so 0x1000
is a gain of 1.0.

Hop program
-----------

For each hop the sequencer runs the macrocode from the address in
``HOP_ENTRY`` until an END word. The program that the host normally loads is
the following, and the cycle figures are those of ``NUM_CMUL`` = 2.

.. list-table::
   :header-rows: 1

   * - address
     - word
     - step
     - cycles
   * - 0
     - WINDOW dst 0
     - fold the latest 512 pairs with the analysis window into 256 points
     - 2 a point, 520
   * - 1 to 4
     - PASS 0 to 3, buffer 0
     - forward radix-4 transform, 4 passes of 64 butterflies
     - 4 x (128 + 13), 564
   * - 5
     - GAIN src 0 dst 1
     - multiply each bin by the gain of its band
     - 1 a bin, 270
   * - 6 to 9
     - PASS 0 to 3, inverse, buffer 1
     - inverse transform with conjugated twiddles
     - 564
   * - 10
     - OLA src 1
     - apply the synthesis window and add into the overlap-add ring
     - 2 a point, and 1 more every 4 points where a sum's write to the ring holds up a ring read, 585
   * - 11
     - END
     -
     -

With 3 cycles of fetch and decode for each of its 12 words the hop takes 2,539
cycles, against a budget of 2,600 of the 153,600 in a hop at 24 kHz (3,100
with ``NUM_CMUL`` = 1, 2,100 with 3). Stalls for history writes and output
reads come on top (one and two cycles for each strobe that falls inside the
window and overlap-add steps).
The sequencer's busy flag is high from the first macrocode fetch of a hop to
the cycle after its END word or its abandonment, and the ``busy`` pin follows
it one cycle later from a register at its pad, so the number of ``clk`` cycles
that ``busy`` is high is the hop's length.

Window step
-----------

The frame of hop h is the 512 samples x[0] (oldest) to x[511] (newest) that
end with the sample that completed the hop (see *Hop timing*). The window
memory holds analysis tap n in bits 15:0 and tap n + 256 in bits 31:16 of word
n, for n = 0 to 255. For each point n = 0 to 255 and each channel c::

   acc   = h[n] * x_c[n] + h[n+256] * x_c[n+256]          (40-bit accumulator)
   w_c[n] = sat(rnd(acc, 15))

Point n is written to buffer ``dst`` in natural order. The buffer's exponent
is set to 0 and its pending shift to ``shift_of(headroom)`` of the 512 values
written.

Forward and inverse passes
--------------------------

A pass p (0 to 3) works in place on one buffer. With stride s = 4^(3-p) and
twiddle step m = j * 4^p, butterfly (g, j), for group g = 0 to 64/s - 1 and
j = 0 to s - 1, takes the points a_k at index i_k = g*4s + j + k*s, k = 0 to 3.
Each input component is first prescaled by the buffer's pending shift
``sh``, as ``rnd(v, sh)``. Then::

   b0 = a0 + a2      b1 = a0 - a2      b2 = a1 + a3      b3 = a1 - a3
   y0 = b0 + b2
   y2 = (b0 - b2) * T(2m)
   y1 = (b1 - i*b3) * T(m)       forward     (b1 + i*b3) * T(m)      inverse
   y3 = (b1 + i*b3) * T(3m)      forward     (b1 - i*b3) * T(3m)     inverse

T(k) is W^k = exp(-2*pi*i*k/256) for a forward pass and its conjugate for an
inverse pass. y_k is written back to the position of a_k. The sums b and y are
exact (17 and 18 bits). Where k is a multiple of 64, T(k) is 1, -i, -1 or i
(conjugated for inverse), and it is applied by swapping and negating the exact
18-bit parts, never through a multiplier. Otherwise T(k) = (wr, wi) is word
k mod 256 of the twiddle table in *Memory map and layouts*, read from the
twiddle memory or, in pass 0, derived from the words read for another
butterfly. An inverse pass negates wi, which is exact since no used entry
holds -32768 in the imaginary part except k = 64, which is a multiple of 64.
Then::

   re = yr*wr - yi*wi            im = yr*wi + yi*wr          (exact, 35 bits)
   out = sat(rnd(re, 15)), sat(rnd(im, 15))

An untwiddled output (y0, and each y that a multiple of 64 rotates) is
``sat`` of its exact 18-bit part. After the pass the buffer's exponent grows by
``sh`` and its pending shift becomes ``shift_of(headroom)`` of the 512 output
components.

After the four forward passes bin k of the transform lies at position
``rev4(k)``, the base-4 digit reversal of k (the four 2-bit digits of k in the
opposite order). The inverse passes read the gain step's natural-order output,
so their output sample n lies at position ``rev4(n)``.

Gain step
---------

For each bin k = 0 to 255 in order, the point at position ``rev4(k)`` of
buffer ``src`` is multiplied by the gain G of its band in the listening
program sampled at hop start::

   band(k) = k for k <= 127,  127 for k = 128,  256 - k for k >= 129
   G = gains[128 * prog + band(k)]      (0 when mute is sampled active)
   out_c = sat(rnd(X_c * G, 14))

and written to position k of buffer ``dst``. The destination's exponent is
the source's plus 2, and its pending shift is ``shift_of(headroom)`` of the 512
output components. The source's pending shift is not applied.

Overlap-add step
----------------

With E the exponent of buffer ``src`` (at most 18, at least 2), each output
sample n = 0 to 255 is read from position ``rev4(n)``, multiplied by synthesis
tap n (bits 15:0 of window word 256 + n) and added into the overlap-add ring at
entry (B + n) mod 512, where B is the hop's frame base::

   p_c = y_c[n] * v[n]                                   (32 bits)
   ring_c[B+n] = sat(ring_c[B+n] + sat(rnd(p_c, 23 - E)))

The shift 23 - E undoes the block exponent and the 1/256 of the inverse
transform. ``EXPONENT`` reports E of the last overlap-add step.

Memory map and layouts
----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - access
   * - ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - working banks, four 64-point buffers
     - port B reads, port A writes
   * - ``u_hist``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - history ring, entry s mod 512 holds sample pair s
     - history writer first, window step holds a cycle
   * - ``u_ola``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - overlap-add ring, 512 pairs of 16-bit sums
     - output reader first (read, then write zero), overlap-add step holds two cycles
   * - ``u_win``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - analysis taps n and n + 256 in word n, synthesis tap n in word 256 + n
     - host while halted, else core
   * - ``u_code``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - macrocode
     - host while halted, else sequencer
   * - ``u_twid``
     - RM_IHPSG13_1P_256x32_c2_bm_bist (the two-port 256x32 with ``NUM_CMUL`` = 3)
     - W^k for k = 0 to 255, cos in bits 15:0 and -sin in bits 31:16, Q1.15
     - host while halted, else core
   * - ``u_gain``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - gain of program p, band b at word 128p + b
     - host while halted, else core

The twiddle table holds ``min(32767, round(32768 * cos))`` and likewise for
-sin, so W^64 = (0, -32768) is exact. Entries 0 and 192 are never read. The
host must load exactly this table. Pass 0 derives the twiddles of butterfly
64 - j from those read for butterfly j (*Twiddle schedule*), so other values
give results that differ from the formulas.

Every macro has ``A_DLY`` and ``B_DLY`` tied high, its BIST inputs tied
inactive and ``MEN`` low in every cycle without an access. Each SRAM wrapper
registers the macro's read data in a register placed beside its DOUT pins, so
read data is available two edges after the edge that launches the request.

The history and overlap-add SRAMs are on the ungated branch, and each is
clocked, with its read register, through a ring gate of its own (the clock
gate wrapper, ``scan_en`` on the test enable). The gate opens for an access
and for the cycle after a read, in which the read register takes the new read
data. The macro changes its read data only at a read, so in every other cycle
the read register would load the value that it holds, and the read data is
the same as with a free-running clock. A read flag on the ungated branch
records a read in the previous cycle. The chip reset sets it, so the gate
stays open while the reset is asserted and a read that the reset cut short
still reaches the read register.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enabled
   * - ``u_gate_hist``
     - ``u_hist`` and its read register
     - ``MEN`` high (history writer or window step), or the read flag set
   * - ``u_gate_ola``
     - ``u_ola`` and its read register
     - ``MEN`` high (output reader, overlap-add step or its write queue), or the read flag set

Working banks
-------------

Point i of a buffer, with base-4 digits i = 64*d3 + 16*d2 + 4*d1 + d0, lies in
bank ``(d3 + d2 + d1 + d0) mod 4`` at address ``64 * buffer + (i >> 2)``. The
four points of any butterfly differ in exactly one digit, so they lie in four
different banks, and one butterfly reads one word from each bank in one cycle.

Butterfly loop
==============

The loop is counted in clock edges, from the edge at which a bank samples a
read address (0) to the edge at which it samples the write of that point's
result. It is at most 11 for every ``NUM_CMUL`` value.

.. list-table:: Stage table
   :header-rows: 1

   * - edge
     - NUM_CMUL = 1 (issue every 3 cycles)
     - NUM_CMUL = 2 (issue every 2 cycles)
     - NUM_CMUL = 3 (issue every cycle)
   * - 0
     - bank samples read address
     - bank samples read address
     - bank samples read address
   * - 1
     - read register beside the bank
     - read register beside the bank
     - read register beside the bank
   * - 2
     - block-exponent prescale
     - block-exponent prescale
     - block-exponent prescale
   * - 3
     - first adder level (b)
     - first adder level (b)
     - first adder level (b)
   * - 4
     - second adder level (y)
     - second adder level (y)
     - second adder level (y)
   * - 5
     - product 1 operand registers
     - products 1 and 2 operand registers
     - products 1, 2 and 3 operand registers
   * - 6
     - product 1 first stage, product 2 operand registers
     - products 1 and 2 first stage, product 3 operand registers
     - products 1, 2 and 3 first stage
   * - 7
     - product 1 second stage, product 2 first stage, product 3 operand registers
     - products 1 and 2 second stage, product 3 first stage
     - products 1, 2 and 3 second stage
   * - 8
     - product 2 second stage, product 3 first stage
     - product 3 second stage
     - alignment register
   * - 9
     - product 3 second stage
     - round, saturate, headroom detect
     - round, saturate, headroom detect
   * - 10
     - round, saturate and headroom detect merged into the write register
     - write register
     - write register
   * - 11
     - write sampled
     - write sampled
     - write sampled

Every value samples the write at edge 11. A pass issues 64 butterflies, so it
takes 64 times the issue interval plus 13 cycles: the last write at edge 11,
and one cycle in which the sequencer registers that every unit is idle.

A pass starts its reads only after the previous step's last write has been
sampled and its headroom is known, so no bypass is needed. Within a pass every
address is read once and written once, so port A never writes the address that
port B reads in the same cycle. RTL assertions hold both rules and the loop
latency.

Twiddle multiplier
------------------

Each complex multiplier (``cmul``) has the three register stages of the stage
table. The operand registers hold y and the radix-4 Booth digits of wr and wi,
eight digits each, recoded on the way in and held as one, two and negative
selects. The first stage forms the 16 partial products of each output part,
eight from each of its two real products, and a carry-save tree of full adders
(``booth_sum``, six adder levels) reduces them to a sum row and a carry row of
35 bits, which are registered. The real part subtracts yi*wi by negating the
digits of wi, which is exact for wi = -32768. Sign extension of the 16 rows and
the +1 of each negative digit together make one further row. The second stage
adds the two rows in one carry-propagate adder. All sums are taken modulo 2^35,
which is exact since each result fits.

For a multiple of 64 the first stage registers the swapped 18-bit parts,
inverted where they are negated, and the second stage gives them to the same
adder, shifted left by 15, in place of the sum row. The +1 of a negation, at
bit 15, takes the place of the carry row.

Twiddle schedule
----------------

A butterfly needs up to three twiddles. The twiddle memory is single-port for
``NUM_CMUL`` = 1 and 2, so the issue order is chosen to share fetches.

Pass 0 (s = 64, g = 0)
   Butterflies are issued in pairs (32, 0), (1, 63), (2, 62), ..., (31, 33).
   The three words W^j, W^2j, W^3j fetched for the first of a pair serve the
   second, because W^(64-j) = -i * conj(W^j), W^(2(64-j)) = -conj(W^(2j)) and
   W^(3(64-j)) = i * conj(W^(3j)). Butterfly 0 needs no fetch. For butterfly
   32, W^64 is applied by swap and negate, so only W^32 and W^96 are fetched.
   This is 95 fetches in 128 cycles (0.74 a cycle).
Passes 1 and 2
   Butterflies are issued by j, then by group, so one fetch of three words
   serves all butterflies with the same j (4 in pass 1, 16 in pass 2). j = 0
   needs none, and W^64 in pass 1 (j = 8, y2) and pass 2 (j = 2, y2) is applied
   by swap and negate.
Pass 3
   No twiddles.

With ``NUM_CMUL`` = 3, pass 0 needs 1.5 words a cycle, so the twiddle memory is
the two-port 256x32 and both ports read. The same orders are used for every
value.

Sequencer
=========

Macrocode
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - function
     - 0 END, 1 WINDOW, 2 PASS, 3 GAIN, 4 OLA; 5 to 15 are no operation
   * - 27:26
     - pass
     - transform pass 0 to 3 (PASS)
   * - 25:21
     - reserved
     - written as 0, ignored
   * - 20
     - inverse
     - PASS: conjugated twiddles and the inverse signs
   * - 19:18
     - src
     - GAIN and OLA: buffer read
   * - 17:16
     - dst
     - WINDOW and GAIN: buffer written; PASS: buffer worked in place
   * - 15:0
     - reserved
     - written as 0, ignored

A function ignores the fields that it does not use (pass and inverse outside
PASS, src outside GAIN and OLA, dst in OLA). A no-operation word takes one
fetch and does nothing. A program that runs off the end of the macrocode
memory wraps to address 0. A program has no WINDOW step after its OLA step.

Hop timing
----------

Sample s (counted from 0 after the rings are cleared) is written to history
entry s mod 512 when its strobe arrives. Hop h (h >= 1) becomes due when
sample 32h - 1 is written. Its frame is samples 32h - 512 to 32h - 1 (history
entries from 32h mod 512 upwards), and its frame base is B = 32(h - 1) mod 512.

A due hop starts at once if the sequencer is waiting. Otherwise it is pending
and starts when the running hop ends. A hop that becomes due while another is
pending replaces it, and the replaced hop is dropped without being started.

The history writer marks the running hop, or the pending hop, when it writes
sample 32h + k (k >= 0, which replaces frame sample x[k]) before a window step
of the hop has read x[k]. A window step that follows another one therefore
finds the hop marked if any sample was written since the hop started. A marked
hop runs its window step to the end and is then abandoned. A hop whose overlap-add step would start after the next hop has
become due is abandoned there, because its first 32 output pairs are already
being released. An abandoned or dropped hop adds nothing to the overlap-add
ring, counts once in ``DROP_COUNT`` and sets ``STATUS.hop_dropped``. A hop
that reaches END counts in ``HOP_COUNT`` and sets ``STATUS.hop_done``.

``prog_sel`` and ``mute_n`` pass two-stage synchronizers and are sampled once,
when a hop starts, so that bins k and 256 - k always get the same gain.

Release of output pairs
-----------------------

The output reader reads ring entry (s - 64) mod 512 at the strobe of sample s
and writes zero into it, whatever the fate of any hop. Every 32 input pairs
therefore advance the frame base by 32 and release 32 output pairs, whether the
hop was completed, abandoned or never started. The first 64 pairs after a
clear are zero.

Start, halt and clear
---------------------

Setting ``CTRL.run`` starts the sequencer. ``STATUS.running`` rises in the
cycle after it, so it is 1 through the clear that follows and the host
memories are refused then (*Host memory access*). Both rings are cleared (512
writes each, zero), and the same clear runs after the chip reset and after the
core reset. Strobes during a clear are ignored. When the clear is done,
``STATUS.clear_done`` is set and sample counting starts at 0. Clearing
``CTRL.run`` stops the history writer and the output reader at once, lets a
running hop finish, drops a pending one and then halts the sequencer
(``STATUS.running`` falls). A hop that is still running when a clear starts
(``CTRL.run`` set again before it has finished) is abandoned, and its
overlap-add step, if it has begun, stops in the clear's first cycle.

While halted or clearing, each strobe still produces an output pair, which is
zero, and the TDM port sends it. The receiver word is that zero plus the mix
when ``CTRL.rx_mix`` is set (*Converter interface*). With the TDM port
disabled, pairs made while halted still count in ``SLIP_COUNT``.

Host memory access
------------------

The host reaches the code, window, twiddle and gain memories only while
``STATUS.running`` is 0. An access while it is 1 is dropped, a read returns 0,
and ``STATUS.host_error`` is set. Registers can be reached at any time.

Converter interface
===================

The converter runs on ``adc_clk``, ``clk`` divided by 24 (4.8 MHz, 208.33 ns).
Its outputs change after its rising clock edge and are valid 60 ns after it.
Its inputs need 40 ns setup and 5 ns hold at its rising edge. ``afe_if``
captures ``mic0_data``, ``mic1_data`` and ``mic_strobe`` and launches
``rcv_data`` and ``rcv_strobe`` on the falling edge of ``adc_clk``, halfway
through the converter's cycle, which leaves 44 ns for capture, 64 ns of setup
and 99 ns of hold. ``mic_strobe`` is high for one ``adc_clk`` cycle for each new
pair, at 24 kHz in use and up to once every ``adc_clk`` cycle in tests.

For each strobe taken while running (not clearing), the history writer writes
the pair and the output reader produces the released output pair. For every
strobe, also while halted or clearing, channel 0 of its output pair, plus bits
31:16 of the latest TDM slot 0 word when ``CTRL.rx_mix`` is set (added with
``sat``), is launched as ``rcv_data`` with a one-cycle ``rcv_strobe`` within 4
``adc_clk`` cycles of the mic strobe. ``enable`` follows ``CTRL.afe_enable``.

TDM port
========

The SoC drives ``tdm_bclk`` (1.536 MHz) and ``tdm_fsync``. A frame is 64 bit
clocks, slot 0 then slot 1, 32 bits each, MSB first. ``tdm_fsync`` is high for
the one bit clock before the first bit (the MSB) of slot 0. All inputs are launched by the SoC
on the falling edge and captured on the rising edge; ``tdm_dout`` is launched
on the falling edge. Slot k of ``tdm_dout`` carries output channel k in bits
31:16 and zero below. Slot 0 of ``tdm_din`` is captured whole, and its bits
31:16 can be mixed into the receiver.

After its reset the port sends zeros until the first ``tdm_fsync``. From then
on it counts bits from the last ``tdm_fsync``, and a frame that arrives
without one is sent by the free-running count.

Output pairs cross from ``clk`` to ``tdm_bclk`` through a held word and a
toggle handshake. The ``clk`` side writes a new pair only when the last one
has been acknowledged, and never changes an unacknowledged word. A pair that
finds the last one still unacknowledged is discarded whole and counted in
``SLIP_COUNT``. The TDM side takes a new held word into a one-pair buffer as
soon as it sees the toggle, while that buffer is empty, and acknowledges it.
At the first bit of each frame the buffer, if full, becomes the pair that the
frame sends; otherwise the last pair is sent again. Taking the word at once,
rather than at the frame start, matters because with both rates at 24 kHz a
pair that arrives within the synchronizer delay before a frame start would
otherwise block the next one and every second pair would be discarded. Received slot 0
words cross the other way by the same scheme: at the bit clock that completes slot 0
and raises the request, the TDM side copies bits 31:16 of the slot into its held
received word, which nothing else changes until the next request. The ``clk``
side takes each one within a few cycles, so a slip there cannot occur at the
specified clocks.

While ``CTRL.tdm_enable`` is 0 (after its synchronizer) the port is in reset
and ``tdm_dout`` is 0. The enable reset clears the bit counter, the shifters,
the one-pair buffer and the last pair sent, but not the handshake toggles and
held words, which only the chip reset clears, so a reset of the port never
raises a false request and never changes the word behind one, even at the bit
clock that raises it. After it the port therefore sends
zero until a new pair arrives, and a pair that the buffer held is lost without
counting in ``SLIP_COUNT``. The ``clk`` side keeps the last received slot 0
word through the enable reset, and ``CTRL.rx_mix`` goes on adding it to the
receiver until a new word arrives or the chip reset clears it.

SPI slave
=========

Mode 0 (SCLK idle low, data sampled on the rising edge and changed on the
falling edge), MSB first, up to 10 MHz. A frame starts with ``spi_cs_n``
falling, which must lead the first rising edge by at least half an SCLK cycle.
The frame layouts are in the interface specification. Each complete 32-bit
write word is handed to ``clk`` through a held address and data word and a
toggle, and the address then counts up. A read hands over its address after
the 24th bit, and the read word must be back before the falling edge after bit
32, 8 turnaround clocks later; each following word is fetched while the
current one shifts out.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - pad ``clk``
     - 8.68 ns
     - func
   * - ``adc_clk``
     - ``clk`` divided by 24, generated clock on the cell after the divider
     - 208.32 ns
     - func
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100 ns at least
     - func
   * - ``tdm_bclk``
     - pad ``tdm_bclk``
     - 651.04 ns
     - func
   * - ``scan_clk``
     - pad ``clk``
     - 50 ns
     - shift

``clk`` reaches the core through four root clock gates (``sg13g2_slgcp_1``,
``scan_en`` on the test enable) and an ungated branch. The history and
overlap-add SRAMs are clocked from the ungated branch through ring gates of
their own, which *Memory map and layouts* gives.

.. list-table::
   :header-rows: 1

   * - branch
     - registers and macros
     - enabled
   * - datapath
     - ``butterfly``, ``bank_port``, the four banks, twiddle and gain SRAMs
     - while a step runs or a host access to twiddles or gains is open
   * - sequencer
     - ``sequencer``, ``agu``, macrocode SRAM
     - while not waiting, on a due hop, a control change or a host access to macrocode
   * - MAC
     - ``mac``, window SRAM
     - while a window, gain or overlap-add step runs or a host access to windows is open
   * - host bridge
     - register file and host access logic
     - on a host request and while it is served
   * - ungated
     - divider, ``afe_if``, history and overlap-add SRAMs, synchronizers, TDM mailbox, status counters
     - always

The ungated branch feeds three local clock gates of the same kind. Each is
open only in the cycles in which a register behind it can load a new value,
and while the reset of those registers is asserted and in the cycle after it,
so that they see clock edges in reset. In every other cycle those registers
would load the value that they hold, so the ports see the same values in
every cycle as with a free-running clock.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enabled
   * - ``u_afe_if.u_gate_sample``
     - ``afe_if`` registers on ``clk``: history writer, output reader, ring clear, receiver word, ``clk`` side of the TDM mailbox
     - while a strobe has not been taken, in the three cycles after it is taken, while a clear runs, while the slip flag is set, on a change of ``CTRL.run`` and while a received slot 0 word waits
   * - ``u_host.u_gate_status``
     - ``host_bridge`` request sequencing, sticky status bits, counters and ``EXPONENT``
     - while the host bridge gate is open or a memory request is offered, while the rings are cleared, and on a hop done, hop dropped or slip pulse
   * - ``u_mem_port.u_gate_access``
     - host memory request and read data registers
     - from a memory request until its read data is given back

The divider, the reset registers, the flags that hold these gates open in
reset, the ``irq`` and ``busy`` pad registers and the synchronizers of
``prog_sel``, ``mute_n``, the SPI request and the two mailbox toggles stay on
the free-running clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - minimum length
   * - ``rst_n`` pad (chip reset)
     - asserts asynchronously in every domain, except for the registers that drive SRAM pins (see below); released through a synchronizer on ``clk`` and one on ``tdm_bclk``; clears every register, then the rings are cleared
     - 20 ns low; release is seen 2 cycles later in each domain
   * - ``CTRL.soft_reset`` (core reset)
     - resets the sequencer, datapath and ``afe_if`` pointers; keeps registers and memories; the rings are cleared when it is released
     - one SPI write frame to set and one to clear (at least 25 ``clk`` cycles, so that it spans a falling edge of ``adc_clk`` and the ``clk`` edge after it)
   * - ``spi_cs_n`` high (frame reset)
     - clears the bit counter, command and frame decode of ``spi_slave``, keeps the held words and toggles
     - half an SCLK cycle (50 ns), and 4 ``clk`` cycles after a chip reset
   * - ``CTRL.tdm_enable`` low (TDM port reset)
     - clears the TDM port but not its toggles and held words (*TDM port*)
     - 3 ``tdm_bclk`` cycles

The SPI logic has no reset synchronizer, because SCLK does not run while
``spi_cs_n`` is high. After a chip reset the frame reset stays asserted until
``spi_cs_n`` has been seen high (through a synchronizer on ``clk``), so the
rest of a frame that the chip reset cut is ignored, and only a later falling
``spi_cs_n`` starts a frame. With ``test_mode`` high the three local resets
are forced inactive and the synchronizers are bypassed, so every reset pin
follows ``rst_n`` alone.

No reset changes an SRAM's enable, write enable, address or data pins between
clock edges. The registers that drive them take the chip reset at the next
``clk`` edge, from a copy of the core reset without an asynchronous reset
(``rst_sram_n``), and the memory port's enables take it as a synchronous
reset. The clock gates of the banks and of the code, window, twiddle and gain
SRAMs close at once, so a write whose edge comes after the reset is not made,
and one whose edge the gate has already passed is made with unchanged pins.
Only the word in flight can be lost. The ring gates stay open through the
chip reset, so the history and overlap-add SRAMs make the access in flight,
with unchanged pins, and the rings are cleared afterwards.

The registers that launch ``rcv_data``, ``rcv_strobe`` and ``tdm_dout`` on a
falling edge take the core reset and the TDM port reset only at that edge, so
those pins change only on the falling edge of ``adc_clk`` and ``tdm_bclk``.
The chip reset clears them at once.

The core reset is set and cleared by SPI write frames, and the host port
serves one frame at a time, so a core reset never meets a host memory access.
Nor does it meet a clear started by ``CTRL.run``, which ends (512 cycles,
4.44 us) before the next frame can. While the core reset is asserted,
``STATUS.running`` and ``STATUS.busy`` read 0 and the host memories can be
reached. The 4 ``clk`` cycles of the frame reset after a chip reset count from
the rising edge of ``rst_n``.

While a reset is asserted the port behind it accepts nothing. SPI frames are
ignored during the chip reset and until ``spi_cs_n`` has been high after it;
``spi_miso`` is 0. The TDM port sends zeros and captures nothing. The converter
interface ignores strobes and sends zero words.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - SPI held address, data and request toggle
     - ``clk``
     - toggle through a two-stage synchronizer; held words qualified by it
   * - host read word and acknowledge toggle
     - ``spi_sclk``
     - toggle through a two-stage synchronizer; held word qualified by it
   * - output pair and its toggle
     - ``tdm_bclk``
     - toggle handshake, held word qualified
   * - received slot 0 and its toggle
     - ``clk``
     - toggle handshake, held word qualified
   * - ``prog_sel``, ``mute_n``, ``spi_cs_n``, ``CTRL.tdm_enable``
     - ``clk`` or ``tdm_bclk``
     - two-stage synchronizer
   * - ``clk`` and ``adc_clk``
     -
     - synchronous (``adc_clk`` is generated from ``clk``)

Modes and test
==============

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk``, ``adc_clk``, ``spi_sclk``, ``tdm_bclk``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` on every register through the test clock muxes
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - ``scan_clk`` on every register through the test clock muxes

Every register is scanned in four balanced chains. With ``test_mode`` high,
clock muxes put the ``spi_sclk``, ``tdm_bclk`` and ``adc_clk`` registers on the
pad clock and the reset synchronizers are bypassed. Every falling-edge register
(the ``afe_if`` registers that face the converter, and the ``spi_miso`` and
``tdm_dout`` launch registers) stands at the head of a chain. The converter is
not scanned, and its clock pin is held low while ``test_mode`` is high.
Sign-off times func and shift. The capture mode, in which the clock domains
meet on the pad clock, is timed by the project's own script and repaired for
hold by the post-route ECO.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``wola_chip``
     -
     - pad ring, converter instance, core instance
   * - ``wola_core``
     -
     - everything inside the pad ring except the converter
   * - ``clk_rst``
     - clk
     - divider for ``adc_clk``, root clock gates, test clock muxes, reset synchronizers and local resets
   * - ``sequencer``
     - clk
     - macrocode fetch and decode, step loops, hop start, pending, marking and abandonment
   * - ``agu``
     - clk
     - bank-mapped addresses in natural and digit-reversed order; twiddle, window, history, gain and overlap-add addresses
   * - ``butterfly``
     - clk
     - radix-4 butterfly, ``NUM_CMUL`` complex twiddle multipliers, prescale and headroom detect
   * - ``mac``
     - clk
     - two 16 x 16 multipliers and two 40-bit accumulators for window, gain and overlap-add
   * - ``bank_port`` x 4
     - clk
     - address, read and write registers beside each working bank
   * - ``afe_if``
     - adc_clk, clk
     - converter capture and launch, history writer, output reader, ring clear, receiver mix, ``clk`` side of the TDM mailbox
   * - ``spi_slave``
     - spi_sclk
     - mode 0 shifter, command and address decode, held read and write words
   * - ``host_bridge``
     - clk
     - register file, host memory access, status, counters and interrupt
   * - ``tdm_port``
     - tdm_bclk
     - bit counter, slot shifters, received slot 0
   * - wrappers
     -
     - one module for each SRAM kind, the clock gate, the clock mux and the synchronizer

Floorplan
=========

.. list-table:: Area estimate
   :header-rows: 1

   * - item
     - area (um2)
   * - four RM_IHPSG13_2P_256x32 (702.83 x 136.97)
     - 385,066
   * - four RM_IHPSG13_1P_512x32 (416.64 x 191.34)
     - 318,880
   * - RM_IHPSG13_1P_256x32 (416.64 x 118.78)
     - 49,488
   * - RM_IHPSG13_1P_256x16 (236.80 x 118.78)
     - 28,127
   * - converter (600 x 450)
     - 270,000
   * - standard cells, about 31,000 with scan and the clock tree
     - about 600,000
   * - spare cells, 382 with 109 tie cells
     - 7,548
   * - total
     - about 1,659,100

Utilization is the area of standard cells and macros over the core area. At
53% the core is about 1,769 um square, taken as 1,770 um until the outline is
fixed from the measured cell area at RTL freeze. The pad ring adds 180 um pads,
70 um bond pads and a 70 um seal-ring offset on each side, so the die is about
2,500 um square. Each side holds 14 pads of 80 um, 1,120 um in all, which fits
the 2,140 um between the corner cells with I/O fillers between pads.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - content
   * - north cluster, x 184 to 1,750, y 1,146 to 1,760
     - banks 0 and 1 along the north edge, pins down (R0); banks 2 and 3 below them, pins up (MX), 160 um apart; butterfly, MAC, address generator and the four bank ports in the 340 um channel between the rows
   * - below the cluster, tops at y 1,066
     - twiddle SRAM under the east end of bank 2 and gain SRAM under the west end of bank 3, pins up (MX), with the gap's 160 um between them
   * - middle band, y 510 to 947
     - sequencer, root clock gates of the ungated branch, ``afe_if`` above the converter; ``host_bridge``, ``spi_slave`` and ``tdm_port`` towards the east end, ``tdm_dout``'s launch register with them
   * - south-east, x 740 to 1,654, y 10 to 472
     - history, window, overlap-add and macrocode SRAMs in two rows of two, pins facing the logic between and above them
   * - south-west corner
     - converter, 30 um in from both core edges, with a 30 um halo that holds no cell and no core strap
   * - east edge
     - the SPI port's pad registers (``spi_cs_n``'s first synchronizer stage, the ``spi_miso`` launch register) beside their pads

The upper banks stand 80 um apart and the lower ones 160 um, so the lower
row takes 2 x 702.83 + 160 = 1,566 um, which sets the cluster's width. SRAMs keep orientation R0 or MX, lie on the
manufacturing grid and keep 80 um between neighbours, because 40 um channels
between ten SRAMs do not route on this kit. Metal4 over the two-port banks is
taken by their obstructions and supply pins, so about 250 nets (twiddle, gain,
window, history and overlap-add data, their addresses and the sequencer's
control) reach the channel through its open west end and the gap between banks
2 and 3. The gap, and the channel of the same width between the twiddle and
gain SRAMs below it, hold a placement blockage each, so that both are kept
for wires. With the gap 80 um wide and open to cells, the placer filled it
with butterfly cells, and with the twiddle and gain SRAMs 80 um apart under
it, every net from the middle band passed between them; the clock and those
nets then ran round bank 2 (route-11: 52 mm of the 160 mm of clock wire
beyond the nets' pin boxes).

Complex multipliers
-------------------

Each complex multiplier takes about 83,000 um2 of cells, a seventh of the
logic, and its partial products are the channel's densest nets. Global
placement puts each unit in a region of its own at one end of the channel
(unit 0 at the east end, unit 1 at the west end), as tall as the channel and
as wide as the unit's cells need at 55% utilization, about 440 um. A unit is
its registers and the logic in their fan-in, without the operand registers'
inputs, which come from the butterfly in the middle of the channel. The
regions guide global placement only and are removed after it, because the
legalizer keeps every cell outside a region's group out of the region, and
repair and tree buffers join no group.

Placement repair
----------------

Global placement spreads cells by density alone, so it leaves some of them on
the SRAMs and in the kept channels (541 in route-16's base), and the
legalizer moves each to the nearest free row, often on the macro's far side.
Bank 3's bit-mask and BIST tie cells then stood below the bank while their
pins face the channel, and complex multiplier 0's operand buffers went below
it too, so those nets ran round the bank. After global placement, and again
after the placement-stage repair, every such cell is moved out through the
macro edge that faces its connections, and every buffer and inverter that
repair inserted is moved to the centre of its connections, in three passes
so that a chain follows its first buffer. The read and pad registers are
fixed before global placement and take no part in this, and a cell whose only
connection is a macro pin (the SRAMs' tie cells) leaves through that pin's
edge. The post-route ECO's input rules
then run at placement and again on the global routes, where a detour round a
bank row first shows: each macro input whose slew exceeds 0.36 ns gets a
``sg13g2_buf_4`` beside the pin, and each pad input with a slew over 0.9 ns
(``test_mode``, one net to loads across the die) gets a ``sg13g2_buf_16``
beside the pad and a ``sg13g2_buf_4`` for every eight loads. Clock pins are
left to the tree, and a converter input's driver, which would stand in the
converter's keep-out, is legalized at the keep-out's edge. The flow stops
before detailed routing unless func setup after the global-route repair is
within 0.3 ns of met and hold is met, so that the post-route ECO is one round
of last repairs.

Read paths
----------

Clock to DOUT at the slow corner is 5.4 ns for the banks and 6.7 ns for the
512x32 macros. With 0.26 ns of setup uncertainty, a 5% late derate and about
0.2 ns of flip-flop setup, 8.68 ns leaves about 2.4 ns and 1.3 ns for the wire
from DOUT to the read register, so every read register is placed within 60 um
of its macro's DOUT pins and takes no logic in front of it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - left for the chip
   * - SPI inputs
     - 22 ns against the 50 ns half cycle at 10 MHz
     - 28 ns from pad to the rising-edge capture flop
   * - SPI output
     - 20 ns against the half cycle
     - 30 ns from the falling edge through the 16 mA pad (4.55 ns into 10 pF at the slow corner)
   * - TDM inputs
     - 260 ns against the 325.5 ns half cycle
     - 65.5 ns
   * - TDM output
     - 300 ns against the half cycle
     - 25.5 ns
   * - converter outputs to ``afe_if``
     - valid 60 ns after its rising edge, captured on the falling edge 104 ns later
     - 44 ns
   * - ``afe_if`` to converter
     - launched on the falling edge, 40 ns setup and 5 ns hold at the next rising edge
     - 64 ns of setup margin, 99 ns of hold margin
   * - ``irq``, ``busy``
     - valid within one ``clk`` period of the clock edge at the ``clk`` pad, held 0 ns
     - 8.68 ns less the clock's latency to the pad registers and 4.55 ns in the 16 mA pad

Pad registers and clock tree
----------------------------

Every register that a signal pad drives directly, or that drives a signal pad
directly, stands in the row nearest to that pad: ``irq``, ``busy``, the first
stages of the ``prog_sel``, ``mute_n`` and ``spi_cs_n`` synchronizers, and the
``spi_miso`` launch register. The ``tdm_dout`` launch register is the
exception. It is placed with the rest of ``tdm_port`` in the middle band,
because the TDM output leaves 25.5 ns for the wire and the pad, while at its
pad in the north-east corner the register hung on a TDM leaf net that ran
1,340 um beyond its pin box and saw its clock 4.65 ns after the edge in shift
and capture. The pad clock drives one root
buffer in the channel, which feeds the four root gates and the ungated branch.
Each of these five branches is split at the lower bank row before the tree is
built. Its sinks below the row hang on a buffer of their own under the gap
between banks 2 and 3 and get a tree of their own, so that each branch crosses
the row once, through the gap, with one net. The tree builder clusters sinks
without regard to the SRAMs, and trees built across the row ran round it.
Each SRAM clock pin has a buffer of its own beside the pin, fed from the tree
net two levels above the nearest leaf buffer, so that the SRAM is clocked about
one buffer ahead of its registers and no register shares the SRAM's clock net.
The pad registers of the ungated branch (``irq``, ``busy`` and the first
stages of the three pad synchronizers) stand up to 1,600 um from that
branch's trunks. After the tree is built they get a branch of their own: a
buffer beside the root, fed where the ungated branch is, and a chain of
buffers at most 400 um apart to each of them, the last one beside the
register. Their clock then arrives about 2 ns after the pad edge, ahead of
the tree's leaves, which leaves the 16 mA output pads (4.55 ns into 10 pF at
the slow corner) room within the period, and each clock pin sees a sharp
edge. Every other register that hangs on a trunk net more than 150 um from
its driver gets a buffer of the trunk's type beside it, so that its clock pin
sees at most 150 ps at the typical corner and it has as many tree levels as
its neighbours.

The history and overlap-add SRAMs take no buffer of their own. Each clock pin
is on its ring gate's net together with its read register, so the SRAM and
the read register are clocked alike.

Spare cells
-----------

Spare gates and flops are placed with the design so that a fix after
tape-out can be made in metal alone. The 382 spares are 1.2% of the about
31,000 logic cells that synthesis and scan give before the clock tree and
repair buffers. The mix covers the changes that a block like this most often
needs: an inverted or qualified condition (inverters, NAND2, NOR2, AOI21 and
OAI21), a select (MUX2), a parity or compare bit (XOR2) and an added or
retimed state bit (the scan flop with reset that every register uses,
``sg13g2_sdfrbpq_1``). The clusters beside the datapath are the largest,
because most of the logic is there. The same counts stand in
flow/spare_cells.tsv, which the placement script and the floorplan check
both read.

.. table:: Spare cells by cluster (``sg13g2_`` cells)

   =========  =====  =======  ======  =======  =======  ======  ======  ====  =====
   cluster    inv_2  nand2_1  nor2_1  a21oi_1  o21ai_1  mux2_1  xor2_1  flop  cells
   =========  =====  =======  ======  =======  =======  ======  ======  ====  =====
   cmul0      10     10       8       6        6        6       8       10    64
   cmul1      10     10       8       6        6        6       8       10    64
   bfly       10     10       8       6        6        8       8       10    66
   seq        8      8        6       4        4        6       2       8     46
   host       8      8        6       4        4        6       2       8     46
   tdm        6      6        4       2        2        4       2       4     30
   afe        8      8        6       4        4        6       2       4     42
   pads       6      6        4       2        2        2       0       2     24
   total      66     66       50      34       34       44      32      56    382
   =========  =====  =======  ======  =======  =======  ======  ======  ====  =====

Each cluster stands beside the cells of its unit, found in the placed
database: the multiplier's registers and their fan-in as for its placement
region (``cmul0``, ``cmul1``), the registers of ``u_core.u_bfly`` outside
the multipliers and of ``u_core.u_mac`` (``bfly``), of ``u_core.u_seq`` and
``u_core.u_agu`` (``seq``), of ``u_core.u_host`` and ``u_core.u_spi``
(``host``), of ``u_core.u_tdm`` (``tdm``), of ``u_core.u_afe_if`` (``afe``),
and the SPI port's pad registers on the east edge, ``spi_miso``'s launch
register and ``spi_cs_n``'s first synchronizer stage (``pads``), since the
other pad registers stand in the 12 um strip above the bank rows, where no
cluster fits. The
target is the unit's cell nearest the centre of those cells, and the cluster
takes the nearest free square of 10 um bins, at least 20 um from every SRAM
and outside the converter's keep-out and every placement blockage. The
butterfly sits in the channel and the MAC's operand logic reaches down to
the middle band, so the centre of their cells falls on the twiddle and gain
SRAMs, and the cluster takes the nearest free square below them, beside the
MAC's cells there. The floorplan check requires each cluster's placed centre
within 100 um of a cell of its unit.

Every gate input is tied low through ``sg13g2_tielo``, at most 8 inputs to a
tie cell because the kit's Liberty limits fanout to 8, and outputs are left
open. Gates, tie cells and tie nets are dont_touch, so that repair neither
removes nor resizes them. Each flop has D tied low, ``RESET_B`` tied high
through ``sg13g2_tiehi`` (98 ``sg13g2_tielo`` and 11 ``sg13g2_tiehi`` in all),
``SCE`` on ``scan_en``, and it is stitched into the chains with every other
scan flop, so it is tested and holds 0. The reset is tied rather than joined
to a reset net, so that it adds no load or recovery check there, and an ECO
joins it to the reset of the logic that it serves. Flops are not dont_touch,
because the tree builder stops on a dont_touch sink.

Before the tree is built, each flop's clock pin joins the clock net of the
nearest register of its unit that a clock gate or a test clock mux feeds
directly, which is never a falling-edge register's inverted clock, so
the tree builder balances it with its neighbours and it draws clock power
only while that branch runs. On an ungated branch a flop would cost about
2.9 uW at 115.2 MHz (0.021 pJ a cycle and 2.9 fF of pin at the typical
corner), 0.2% of the idle standard-cell power each. The ``afe`` flops
therefore take the sample gate's branch, and the ``pads`` flops the nearest
gated branch of any unit. An ECO that needs an ungated clock moves the clock
pin in metal and is timed with that branch's latency. The spares take
6,757 um2, and their 109 tie cells 791 um2. Their leakage and power are
given with each run's power figures.

Analog routes
-------------

The eight analog terminals and the converter's two supplies reach their pads
on Metal3 in the band between the pad ring and the converter, under the core
ring: terminals 2 um wide, supplies 8 um on the south edge and 5 um on the
west edge. The four microphone inputs leave their pads from ``padres``,
behind each pad's series resistor and secondary diodes, on nets of their own
(``afe_mic0_p`` and the like). ``padres`` reaches the pad's edge as 0.5 um of
Metal3, so each of these routes leaves it at that width and widens to 2 um
6 um above the pad. The microphone ports stay on the pads' ``pad`` pins with
no wire, and their terminals sit on the pad pins' Metal3, as the digital
ports' do. The routes keep the pads' order, so none crosses another. On the
west edge the rows above the converter's halo end in via stacks under the core
ring, so ``avdd`` and ``avss`` pass those rows in the 13.9 um strip between the
pad ring and the core ring and cross the ring below them. Each supply route
carries at most half of the converter's current, which its views estimate at
1 mA, so 0.5 mA, and 5 um of Metal3 carries 10 mA at the technology LEF's
2 mA/um. ``avdd`` and ``avss`` are power pins of the converter and never join
the core grid. Once routing is done the terminal routes become ordinary
wires of the same shape under non-default rules of 2 um and, for the
``padres`` entries, 0.5 um, and a port's terminal sits on its wire 2 um
outside the pad.

Fill
----

Metal1 to Metal5 fill is the project's: 4 um squares 1 um apart in free areas
(64% of them) and 1 um squares in what they leave, 0.42 um from any metal of
the layer and 1 um from TRANS, inside the seal ring and over the converter's
outline too, except in a 6 um band inside the outline that holds the
converter's pins. TopMetal fill is the kit's, and Activ and GatPoly fill lies
outside every cell that has a layout. The converter's cell is empty in the
GDS, so every layer is filled over its outline.

A band outside the converter's outline holds no fill on any layer, so the
converter's own shapes may reach its outline. Each band is as wide as the
largest space that the kit's layout rules (*SG13G2 Layout Rules*, sections
5.6, 5.9, 5.18, 5.23 and 5.26) ask between that layer's fill and a drawn
shape:

.. list-table::
   :header-rows: 1

   * - fill layer
     - band (um)
     - rule
   * - Metal1 to Metal5
     - 1.0
     - MFil.d, to TRANS (MFil.c asks 0.42 um to the metal)
   * - TopMetal1, TopMetal2
     - 4.9
     - TM1Fil.d and TM2Fil.d, to TRANS (TM1Fil.c and TM2Fil.c ask 3.0 um to the metal)
   * - Activ
     - 1.5
     - AFil.i, to the edges of PWell:block
   * - GatPoly
     - 1.1
     - GFil.d, GFil.e and GFil.f

The project's Metal1 to Metal5 fill is placed clear of the band, and the
kit's TopMetal, Activ and GatPoly fill that reaches into it, or crosses the
outline, is deleted.

Fill lies in the top cell, except the fill within the converter's outline,
which is placed in cell ``afe_fill``. Its single instance ``u_afe_fill`` sits
at the converter's corner, and fill arrays that cross the outline or its band
are split into rows there. Integration deletes ``u_afe_fill`` when it merges
the converter's layout. The band's fill is deleted rather than moved into
``afe_fill`` because ``u_afe_fill`` goes at the merge and the converter's
layout stays within its outline, so fill moved there from the band would count
in the signed-off density but be missing from the merged chip.

Post-route ECO
--------------

After the flow's own routing, a scripted ECO stage repairs the finished
database in rounds. Each round reads its input with parasitics extracted in a
session of its own at each corner's RC (10% either side of nominal), since
extraction rewrites the wires that it reads. In func it repairs slew,
capacitance and fanout with a 10% margin, splits any clock net that drives
more than 8 loads, gives each register that hangs on a tree trunk over 150 um
from its driver a tree buffer of its own, sizes up the driver of each net
still over its slew or capacitance limit and buffers it halfway to loads over
100 um away (beside the driver where the driver has no larger size or the
halfway point lies on a macro), gives each macro input still over its slew
limit a driver beside the pin and each slow pad input a tree of its own, as
placement does, then repairs setup and hold with 0.1 ns; then it repairs hold with
0.1 ns in the shift and capture modes. Before each of those two modes, the
wires of the nets whose pins changed are removed and routed globally again,
and those nets take estimated parasitics while every other net keeps its
extracted ones. Checks that a generated clock launches or captures are
repaired first in sessions with one corner loaded, setup at the slow corner
and hold at the fast one, and are left out of the two-corner session, because
with both corners loaded the timer gives such a clock the slow corner's
latency up to its divider at the fast corner too. A round legalizes only the
new and resized cells, removes the wires of the nets that the repair touched,
routes every net globally again, and lets the detailed router start from the
wires that are kept. The result is extracted again in a session of its own
and timed in every mode, one corner a session, and the cells that the round
added, removed and resized are counted by master (eco_cells.txt). A second round runs on the first's result only where the first
leaves a setup or hold miss or a slew or capacitance violation, which a base
that met timing at global route should not need, and it is kept
only if it lowers the summed negative slack, or leaves it as it was and
lowers the slew and capacitance violations. The kept round's
database and GDS are what sign-off reads.
