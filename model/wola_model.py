"""Bit-exact model of the Cavaillon-WOLA hop program.

Hop outcomes, and the program and mute sampled at hop start, are inputs of
the model, not computed from cycles.
"""

import math

END, WINDOW, PASS, GAIN, OLA = 0, 1, 2, 3, 4

CODE_WORDS = 512
RING = 512
POINTS = 256
HOP = 32

COMPLETED = "completed"
ABANDONED_WINDOW = "window"
ABANDONED_OLA = "ola"
NEVER_STARTED = "never"
LOST = "lost"
OUTCOMES = (COMPLETED, ABANDONED_WINDOW, ABANDONED_OLA, NEVER_STARTED, LOST)


class ModelError(Exception):
    pass


# number formats

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x):
    return -32768 if x < -32768 else 32767 if x > 32767 else x


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def pack(low, high):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def unpack(word):
    return signed16(word), signed16(word >> 16)


def headroom(values):
    mask = 0
    for v in values:
        mask |= v if v >= 0 else ~v
    return mask & 0x7FFF


def shift_of(mask):
    if mask & 0x4000:
        return 2
    if mask & 0x2000:
        return 1
    return 0


# addressing

def rev4(k):
    return ((k & 3) << 6) | (((k >> 2) & 3) << 4) | (((k >> 4) & 3) << 2) | ((k >> 6) & 3)


def bank_of(i):
    return ((i >> 6) + ((i >> 4) & 3) + ((i >> 2) & 3) + (i & 3)) & 3


def bank_address(buffer, i):
    return 64 * buffer + (i >> 2)


def butterflies(p):
    """Yield (m, [i0, i1, i2, i3]) for every butterfly of pass p."""
    stride = 4 ** (3 - p)
    for g in range(64 // stride):
        for j in range(stride):
            base = g * 4 * stride + j
            yield j * 4 ** p, [base + k * stride for k in range(4)]


def band(k):
    if k <= 127:
        return k
    if k == 128:
        return 127
    return 256 - k


# macrocode

def encode(function, pass_index=0, inverse=0, src=0, dst=0):
    return ((function & 15) << 28) | ((pass_index & 3) << 26) | ((inverse & 1) << 20) \
        | ((src & 3) << 18) | ((dst & 3) << 16)


def decode(word):
    return {
        "function": (word >> 28) & 15,
        "pass": (word >> 26) & 3,
        "inverse": (word >> 20) & 1,
        "src": (word >> 18) & 3,
        "dst": (word >> 16) & 3,
    }


def default_program():
    words = [encode(WINDOW, dst=0)]
    words += [encode(PASS, pass_index=p, dst=0) for p in range(4)]
    words += [encode(GAIN, src=0, dst=1)]
    words += [encode(PASS, pass_index=p, inverse=1, dst=1) for p in range(4)]
    words += [encode(OLA, src=1), encode(END)]
    return words


def default_code():
    program = default_program()
    return program + [0] * (CODE_WORDS - len(program))


# default memory contents

def twiddle_table():
    words = []
    for k in range(256):
        angle = 2 * math.pi * k / 256
        re = min(32767, int(round(32768 * math.cos(angle))))
        im = min(32767, int(round(-32768 * math.sin(angle))))
        words.append(pack(re, im))
    return words


def window_design():
    """Return the analysis (512) and synthesis (256) windows as fractions.

    The synthesis window is the periodic 256-tap Hann window. The analysis
    window starts from the periodic 512-tap Hann window and is corrected, for
    each of the 32 output phases, along the synthesis taps of that phase, so
    that the chain with unity gains is a pure delay of 288 samples: the
    older half of the frame then cancels at the output and the newer half
    adds to exactly one.
    """
    synthesis = [math.sin(math.pi * n / POINTS) ** 2 for n in range(POINTS)]
    analysis = [math.sin(math.pi * m / (2 * POINTS)) ** 2 for m in range(2 * POINTS)]
    for phase in range(HOP):
        taps = range(phase, POINTS, HOP)
        energy = sum(synthesis[n] ** 2 for n in taps)
        older = sum(synthesis[n] * analysis[n] for n in taps) / energy
        newer = (1.0 - sum(synthesis[n] * analysis[n + POINTS] for n in taps)) / energy
        for n in taps:
            analysis[n] -= older * synthesis[n]
            analysis[n + POINTS] += newer * synthesis[n]
    return analysis, synthesis


def q15(x):
    return max(-32768, min(32767, int(round(32768 * x))))


def default_windows():
    analysis, synthesis = window_design()
    words = [pack(q15(analysis[n]), q15(analysis[n + POINTS])) for n in range(POINTS)]
    words += [pack(q15(v), 0) for v in synthesis]
    return words


def smoothstep(x):
    x = min(1.0, max(0.0, x))
    return x * x * (3 - 2 * x)


def program_gains(prog):
    """Gain of each band as a fraction, 93.75 Hz a band at 24 kHz."""
    gains = []
    for b in range(128):
        if prog == 0:
            # flat to 1 kHz, then up to +3.5 dB at 3.75 kHz
            g = 1.0 + 0.5 * smoothstep((b - 10) / 30)
        else:
            # low cut below 375 Hz, +8 dB from 4.5 kHz to 9 kHz
            g = 0.25 + 0.75 * smoothstep((b - 4) / 12)
            g += 1.5 * smoothstep((b - 16) / 32)
            g -= 1.5 * smoothstep((b - 96) / 31)
        gains.append(g)
    return gains


def q12(x):
    return max(-32768, min(32767, int(round(4096 * x))))


def default_gains():
    return [q12(g) & 0xFFFF for prog in (0, 1) for g in program_gains(prog)]


# core

class Buffer:
    def __init__(self):
        self.points = None
        self.exponent = 0
        self.pending = 0

    def forget(self):
        self.points = None


class Wola:
    """State of the core after a clear: rings zero, counters zero, banks unknown."""

    def __init__(self, code, windows, twiddles, gains, hop_entry=0):
        self.code = list(code)
        self.windows = list(windows)
        self.twiddles = list(twiddles)
        self.gains = list(gains)
        for name, memory, size in (("code", self.code, 512), ("windows", self.windows, 512),
                                   ("twiddles", self.twiddles, 256), ("gains", self.gains, 256)):
            if len(memory) != size:
                raise ModelError(f"{name} memory has {len(memory)} words, not {size}")
        self.hop_entry = hop_entry & 0x1FF
        self.history = [(0, 0)] * RING
        self.ring = [(0, 0)] * RING
        self.buffers = [Buffer() for _ in range(4)]
        self.samples = 0
        self.hop_count = 0
        self.drop_count = 0
        self.exponent = 0

    # strobe: history write, then release of (s - 64) mod 512

    def strobe(self, pair):
        s = self.samples
        self.history[s % RING] = pair
        entry = (s - 64) % RING
        released = self.ring[entry]
        self.ring[entry] = (0, 0)
        self.samples += 1
        return released

    def due_hop(self):
        """Number of the hop that the last strobe made due, else 0."""
        return self.samples // HOP if self.samples % HOP == 0 else 0

    # hop

    def hop(self, h, outcome=COMPLETED, prog=0, mute=False):
        if outcome not in OUTCOMES:
            raise ModelError(f"unknown outcome {outcome!r}")
        if h < 1 or h * HOP > self.samples:
            raise ModelError(f"hop {h} is not due after {self.samples} samples")
        if outcome == NEVER_STARTED:
            self.drop_count += 1
            return
        if outcome == LOST:
            for buffer in self.buffers:
                buffer.forget()
            self.drop_count += 1
            return

        pc = self.hop_entry
        for _ in range(CODE_WORDS):
            word = self.code[pc]
            pc = (pc + 1) % CODE_WORDS
            field = decode(word)
            function = field["function"]
            if function == END:
                break
            if function == WINDOW:
                if outcome == ABANDONED_WINDOW:
                    # the frame was overwritten under the step, so its result is unknown
                    self.buffers[field["dst"]].forget()
                    self.drop_count += 1
                    return
                self.window_step(h, field["dst"])
            elif function == PASS:
                self.pass_step(field["dst"], field["pass"], field["inverse"])
            elif function == GAIN:
                self.gain_step(field["src"], field["dst"], prog, mute)
            elif function == OLA:
                if outcome == ABANDONED_OLA:
                    self.drop_count += 1
                    return
                self.ola_step(h, field["src"])
        else:
            raise ModelError(f"no END within {CODE_WORDS} words from {self.hop_entry}")

        if outcome != COMPLETED:
            raise ModelError(f"hop {h} reached END without the step that its outcome names")
        self.hop_count += 1

    # reset in a hop, then the clear

    def cut(self, h, ended, running, prog=0, mute=False):
        """Stop hop h by a chip or core reset after `ended` steps, while the next step runs.

        `running` is the function of that step and must match the program. Results in
        flight are discarded, so a buffer that the running step writes is unknown, and
        every other buffer keeps its points. Every exponent and pending shift returns
        to 0. The clear that follows the reset is clear().
        """
        if h < 1 or h * HOP > self.samples:
            raise ModelError(f"hop {h} is not due after {self.samples} samples")
        pc = self.hop_entry
        steps = 0
        for _ in range(CODE_WORDS):
            field = decode(self.code[pc])
            pc = (pc + 1) % CODE_WORDS
            function = field["function"]
            if function == END:
                raise ModelError(f"hop {h} ends after {steps} steps, none runs after {ended}")
            if function not in (WINDOW, PASS, GAIN, OLA):
                continue
            if steps == ended:
                if function != running:
                    raise ModelError(f"step {ended} of hop {h} has function {function}, not {running}")
                if function != OLA:
                    self.buffers[field["dst"]].forget()
                break
            if function == WINDOW:
                self.window_step(h, field["dst"])
            elif function == PASS:
                self.pass_step(field["dst"], field["pass"], field["inverse"])
            elif function == GAIN:
                self.gain_step(field["src"], field["dst"], prog, mute)
            else:
                self.ola_step(h, field["src"])
            steps += 1
        else:
            raise ModelError(f"no END within {CODE_WORDS} words from {self.hop_entry}")
        for buffer in self.buffers:
            buffer.exponent = 0
            buffer.pending = 0

    def clear(self):
        self.history = [(0, 0)] * RING
        self.ring = [(0, 0)] * RING
        self.samples = 0
        self.hop_count = 0
        self.drop_count = 0
        self.exponent = 0

    def known(self, index):
        buffer = self.buffers[index]
        if buffer.points is None:
            raise ModelError(f"buffer {index} is read before a step has written it")
        return buffer

    def settle(self, buffer, points, exponent):
        buffer.points = points
        buffer.exponent = exponent
        buffer.pending = shift_of(headroom([c for point in points for c in point]))

    # steps

    def window_step(self, h, dst):
        first = HOP * h
        points = []
        for n in range(POINTS):
            older, newer = unpack(self.windows[n])
            x0 = self.history[(first + n) % RING]
            x1 = self.history[(first + n + POINTS) % RING]
            points.append(tuple(sat(rnd(older * x0[c] + newer * x1[c], 15)) for c in (0, 1)))
        self.settle(self.buffers[dst], points, 0)

    def rotate(self, y, k, inverse):
        yr, yi = y
        k %= 256
        if k % 64 == 0:
            quarter = k // 64
            if inverse:
                quarter = (4 - quarter) % 4
            if quarter == 0:
                return sat(yr), sat(yi)
            if quarter == 1:
                return sat(yi), sat(-yr)
            if quarter == 2:
                return sat(-yr), sat(-yi)
            return sat(-yi), sat(yr)
        wr, wi = unpack(self.twiddles[k])
        if inverse:
            if wi == -32768:
                raise ModelError(f"twiddle {k} holds -32768 in its imaginary part")
            wi = -wi
        re = yr * wr - yi * wi
        im = yr * wi + yi * wr
        return sat(rnd(re, 15)), sat(rnd(im, 15))

    def butterfly(self, a, m, inverse):
        (a0r, a0i), (a1r, a1i), (a2r, a2i), (a3r, a3i) = a
        b0r, b0i = a0r + a2r, a0i + a2i
        b1r, b1i = a0r - a2r, a0i - a2i
        b2r, b2i = a1r + a3r, a1i + a3i
        b3r, b3i = a1r - a3r, a1i - a3i
        y0 = (sat(b0r + b2r), sat(b0i + b2i))
        y2 = self.rotate((b0r - b2r, b0i - b2i), 2 * m, inverse)
        minus = (b1r + b3i, b1i - b3r)
        plus = (b1r - b3i, b1i + b3r)
        if inverse:
            minus, plus = plus, minus
        y1 = self.rotate(minus, m, inverse)
        y3 = self.rotate(plus, 3 * m, inverse)
        return [y0, y1, y2, y3]

    def pass_step(self, index, p, inverse):
        buffer = self.known(index)
        shift = buffer.pending
        points = [(rnd(re, shift), rnd(im, shift)) for re, im in buffer.points]
        for m, positions in butterflies(p):
            outputs = self.butterfly([points[i] for i in positions], m, inverse)
            for i, y in zip(positions, outputs):
                points[i] = y
        self.settle(buffer, points, buffer.exponent + shift)

    def gain_step(self, src, dst, prog, mute):
        if src == dst:
            raise ModelError("a gain step with src equal to dst reads positions that it has written")
        source = self.known(src)
        points = []
        for k in range(POINTS):
            gain = 0 if mute else signed16(self.gains[128 * (prog & 1) + band(k)])
            x = source.points[rev4(k)]
            points.append((sat(rnd(x[0] * gain, 14)), sat(rnd(x[1] * gain, 14))))
        self.settle(self.buffers[dst], points, source.exponent + 2)

    def ola_step(self, h, src):
        source = self.known(src)
        exponent = source.exponent
        if not 0 <= exponent <= 23:
            raise ModelError(f"overlap-add with exponent {exponent}")
        shift = 23 - exponent
        base = HOP * (h - 1)
        for n in range(POINTS):
            tap = signed16(self.windows[POINTS + n])
            y = source.points[rev4(n)]
            entry = (base + n) % RING
            old = self.ring[entry]
            self.ring[entry] = tuple(sat(old[c] + sat(rnd(y[c] * tap, shift))) for c in (0, 1))
        self.exponent = exponent & 0x1F


# whole runs

class Hop:
    def __init__(self, outcome=COMPLETED, prog=0, mute=False):
        self.outcome = outcome
        self.prog = prog
        self.mute = mute


def run(mic, hops, code=None, windows=None, twiddles=None, gains=None, hop_entry=0):
    """Run one stream of sample pairs (mic0, mic1) from a clear.

    hops gives a Hop for every hop that becomes due, in order. Returns the
    released output pairs (ch0, ch1), one per strobe, and the final core.
    """
    core = Wola(code if code is not None else default_code(),
                windows if windows is not None else default_windows(),
                twiddles if twiddles is not None else twiddle_table(),
                gains if gains is not None else default_gains(),
                hop_entry)
    return stream(core, mic, hops)


def stream(core, mic, hops):
    """Run sample pairs through a core, from its present state, as run does."""
    due = (core.samples + len(mic)) // HOP - core.samples // HOP
    if len(hops) != due:
        raise ModelError(f"{len(hops)} hop entries for {due} due hops")
    first = core.samples // HOP
    out = []
    for pair in mic:
        out.append(core.strobe(pair))
        h = core.due_hop()
        if h:
            entry = hops[h - 1 - first]
            core.hop(h, entry.outcome, entry.prog, entry.mute)
    return out, core


def bench_outcomes(period_clk, hops, later_clk=0, change=0, late_window=False):
    """Outcomes of the hops for the strobe schedules that the testbench uses.

    The sequencer starts a hop at once when it is waiting, and a hop reads
    the history 2 cycles a point, far faster than strobes arrive, so a hop
    that starts at its due time is never marked. L is the hop length, and the
    overlap-add step is its last 520 cycles or so.

    Strobes every 144 clk (6 adc_clk cycles) or slower give 4,608 cycles a
    hop. Every hop shorter than that ends before the next is due, so every
    hop starts at its due time and completes.

    Strobes every 72 clk give 2,304 cycles a hop. A hop that starts at its due
    time completes when its overlap-add step starts within 2,304 cycles. The
    next hop is then pending, and the strobe 72 cycles after its due time marks
    it when the running hop is longer than 2,376 cycles less the few cycles to
    its first history read. The marked hop runs only its window step and ends
    long before the hop after it is due, which therefore starts at its due
    time again. Hops alternate completed and marked from the first, which
    starts on a waiting sequencer after the clear. This holds for hop lengths
    from about 2,370 to 2,820 cycles, which covers NUM_CMUL = 2 (2,600
    budgeted). A 2,100-cycle hop (NUM_CMUL = 3) completes every time, and a
    3,100-cycle hop (NUM_CMUL = 1) is abandoned at its overlap-add step every
    time, with a marked hop after each. The last due hop needs a strobe after
    its due time so that it is marked when it is one of the marked hops.

    Strobes every 24 clk give 768 cycles a hop, so no hop can complete while
    the next becomes due: an unmarked hop reaches its overlap-add step after
    more than 768 cycles and is abandoned there. Only the last due hop of a
    stream can complete, and it does when it starts within 24 cycles of its
    due time, which depends on the hop length. The stream is therefore cut
    into bursts that each make exactly two hops due, with the sequencer
    waiting at the start of each burst: the first hop starts at its due time
    and runs, or is marked when its first history read comes after the next
    strobe, the second is still pending at the strobe after its due time and
    is marked. Neither completes for any hop length whose overlap-add step
    starts more than 792 cycles after the hop starts, so every output is zero
    and every due hop counts in DROP_COUNT. Whether the first hop of a burst
    is abandoned at its overlap-add step or marked depends on timing, so both
    are given as LOST.

    Strobes every 72 clk up to sample 63 and every 96 clk from sample 64 on
    (later_clk 96, change 64) show the mark of a pending hop with a wide
    margin, where in the 72 clk stream an unmarked hop would reach its
    overlap-add step only a few dozen cycles before the next hop is due.
    Hop 1 starts at its due time and completes when its overlap-add step
    starts within 2,304 cycles. Hop 2 is then pending, and sample 64, 96
    cycles after its due time, marks it when hop 1 is longer than 2,400
    cycles. Hop 2 runs only its window step. Had it not been marked, it
    would complete, since its overlap-add step would start some 800 cycles
    before hop 3 is due, 3,072 cycles after hop 2. Hops 3 and later each
    have 3,072 cycles, so each starts at its due time and completes. This
    holds for hop lengths from about 2,400 to 2,820 cycles.

    The mark of a running hop needs a hop whose window step has not read x[0]
    when sample 32h arrives, which a hop that starts at once never shows,
    since its first history read comes a few cycles after its start. With
    late_window the hop program runs no-operation words first, so that the
    window step reads x[0] between 72 and 144 cycles after the hop starts.
    Strobes every 144 clk up to sample change - 1 then come after that read
    and every hop completes, and strobes every 72 clk from sample change on
    (a multiple of 32) come before it, so hop change / 32 and every later hop
    is marked. A marked hop ends some 700 cycles after its start, long before
    the next is due, so each later hop starts at its due time as well. This
    holds for every hop length below about 4,600 cycles. The last due hop
    needs a strobe after its due time so that it is marked.
    """
    if late_window:
        if (period_clk, later_clk) == (144, 72) and change % 32 == 0 and 64 <= change <= 32 * hops:
            first = change // 32
            return [Hop(COMPLETED) for _ in range(first - 1)] \
                + [Hop(ABANDONED_WINDOW) for _ in range(hops - first + 1)]
        raise ModelError(f"no robust outcome list for a late window step with strobes every {period_clk} clk, "
                         f"then every {later_clk} clk from sample {change}")
    if later_clk:
        if (period_clk, later_clk, change) == (72, 96, 64) and hops >= 3:
            return [Hop(COMPLETED), Hop(ABANDONED_WINDOW)] + [Hop(COMPLETED) for _ in range(hops - 2)]
        raise ModelError(f"no robust outcome list for strobes every {period_clk} clk, "
                         f"then every {later_clk} clk from sample {change}")
    if period_clk >= 144:
        return [Hop(COMPLETED) for _ in range(hops)]
    if period_clk == 72:
        return [Hop(COMPLETED if h % 2 == 0 else ABANDONED_WINDOW) for h in range(hops)]
    if period_clk == 24:
        return [Hop(LOST) for _ in range(hops)]
    raise ModelError(f"no robust outcome list for a strobe every {period_clk} clk")
