#!/usr/bin/env python3
"""Self-test of the reference model: python3 model/test_model.py"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wola_model as wm

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def random_points(rng, bits):
    top = 1 << (bits - 1)
    return [(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(wm.POINTS)]


def core_with(points, twiddles=None):
    core = wm.Wola(wm.default_code(), wm.default_windows(), twiddles or wm.twiddle_table(),
                   wm.default_gains())
    core.settle(core.buffers[0], list(points), 0)
    return core


def dft(points):
    values = [complex(*p) for p in points]
    n = len(values)
    return [sum(values[m] * cmath.exp(-2j * math.pi * k * m / n) for m in range(n))
            for k in range(n)]


# forward and inverse against a direct transform

def expected_error(shifts, rounds):
    """Expected error at the output of a cascade of passes, in output LSB.

    Returns the rms of the random part and the bias. Each prescale by 1 or 2
    bits adds an error of variance 1/12 LSB and, because rnd rounds ties
    upwards, a mean of 1/4 or 1/8 LSB that the remaining passes gather into a
    single output. Each twiddle rounding adds 1/12 on three outputs of four.
    Every pass multiplies the variance of an earlier error by 4.
    """
    total = sum(shifts)
    variance = bias = 0.0
    exponent = 0
    for p, (shift, rounded) in enumerate(zip(shifts, rounds)):
        exponent += shift
        scale = 2.0 ** (exponent - total)
        later = len(shifts) - p
        if shift:
            variance += 2 / 12 * 4 ** later * scale ** 2
            bias += (0.25 if shift == 1 else 0.125) * math.sqrt(2) * 4 ** later * scale
        if rounded:
            variance += 2 * 0.75 / 12 * 4 ** (later - 1) * scale ** 2
    return math.sqrt(variance), bias


TWIDDLED = [True, True, True, False]


def passes(core, index, inverse):
    shifts = []
    for p in range(4):
        shifts.append(core.buffers[index].pending)
        core.pass_step(index, p, inverse)
        check(all(abs(c) < 32767 for point in core.buffers[index].points for c in point),
              "test input saturates a pass")
    return shifts


def forward_error(points, twiddles=None, order=wm.rev4):
    """Largest and rms error of the four forward passes, in LSB of the result."""
    core = core_with(points, twiddles)
    shifts = passes(core, 0, 0)
    buffer = core.buffers[0]
    check(buffer.exponent == sum(shifts), "the exponent is not the sum of the applied shifts")
    scale = 2 ** buffer.exponent
    exact = dft(points)
    errors = [abs(complex(*buffer.points[order(k)]) * scale - exact[k]) / scale for k in range(256)]
    sigma, bias = expected_error(shifts, TWIDDLED)
    return max(errors), math.sqrt(sum(e * e for e in errors) / 256), sigma, bias


def within(worst, rms, sigma, bias, spread_bias=0.0):
    limit_max = bias + spread_bias + 6 * sigma
    limit_rms = 1.5 * math.sqrt(sigma ** 2 + spread_bias ** 2 + bias ** 2 / 256)
    return worst <= limit_max and rms <= limit_rms, f"{worst:.2f} max (limit {limit_max:.2f}), " \
        f"{rms:.2f} rms (limit {limit_rms:.2f}) LSB"


def test_inputs():
    rng = random.Random(5)
    inputs = [random_points(rng, bits) for bits in (14, 12, 9, 5)]
    inputs.append([(int(12000 * math.cos(2 * math.pi * 17.4 * n / 256)),
                    int(12000 * math.sin(2 * math.pi * 17.4 * n / 256))) for n in range(256)])
    return inputs


@test
def forward_transform_matches_dft():
    for points in test_inputs():
        worst, rms, sigma, bias = forward_error(points)
        good, text = within(worst, rms, sigma, bias)
        check(good, "forward error " + text)


@test
def bad_input_is_caught():
    # a table holding +sin (the conjugate of W^k), and binary bit reversal, must both fail
    points = test_inputs()[0]
    bad_table = []
    for word in wm.twiddle_table():
        re, im = wm.unpack(word)
        bad_table.append(wm.pack(re, min(32767, -im)))
    for name, arguments in (("conjugated twiddle table", {"twiddles": bad_table}),
                            ("binary bit reversal", {"order": lambda k: int(f"{k:08b}"[::-1], 2)})):
        try:
            worst, rms, sigma, bias = forward_error(points, **arguments)
        except AssertionError as error:
            print(f"  bad input caught: {name}: {error}")
            continue
        good, text = within(worst, rms, sigma, bias)
        check(not good, f"{name} passed: {text}")
        print(f"  bad input caught: {name}: {text}")


@test
def inverse_undoes_forward():
    for points in test_inputs():
        core = core_with(points)
        forward = passes(core, 0, 0)
        spectrum = core.buffers[0]
        natural = [spectrum.points[wm.rev4(k)] for k in range(256)]
        core.settle(core.buffers[1], natural, spectrum.exponent)
        inverse = passes(core, 1, 1)
        buffer = core.buffers[1]
        check(buffer.exponent == sum(forward) + sum(inverse), "exponent of the inverse")
        scale = 2 ** buffer.exponent
        errors = [abs(complex(*buffer.points[wm.rev4(n)]) * scale - 256 * complex(*points[n])) / scale
                  for n in range(256)]
        # the forward errors pass 4 more passes, and the forward bias in bin 0 spreads evenly
        sigma_f, bias_f = expected_error(forward, TWIDDLED)
        sigma_i, bias_i = expected_error(inverse, TWIDDLED)
        carry = 2.0 ** (-sum(inverse))
        sigma = math.sqrt((sigma_f * 16 * carry) ** 2 + sigma_i ** 2)
        good, text = within(max(errors), math.sqrt(sum(e * e for e in errors) / 256),
                            sigma, bias_i, bias_f * carry)
        check(good, "round trip error " + text)


# twiddles

@test
def twiddle_table_contents():
    table = [wm.unpack(w) for w in wm.twiddle_table()]
    check(table[0] == (32767, 0), "entry 0")
    check(table[64] == (0, -32768), "W^64 is not (0, -32768)")
    check(table[128] == (-32768, 0), "entry 128")
    check(table[192] == (0, 32767), "entry 192")
    for k, (re, im) in enumerate(table):
        angle = 2 * math.pi * k / 256
        check(abs(re - 32768 * math.cos(angle)) <= 1 and abs(im + 32768 * math.sin(angle)) <= 1,
              f"entry {k} is off")


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


@test
def pairing_identities():
    words = wm.twiddle_table()
    table = [wm.unpack(w) for w in words]
    derived = list(words)
    for j in range(1, 32):
        c1, s1 = table[j]
        c2, s2 = table[2 * j]
        c3, s3 = table[3 * j]
        # W^(64-j) = -i conj(W^j), W^(2(64-j)) = -conj(W^2j), W^(3(64-j)) = i conj(W^3j)
        pairs = {64 - j: (-s1, -c1), 128 - 2 * j: (-c2, s2), 192 - 3 * j: (s3, c3)}
        for k, value in pairs.items():
            check(table[k] == value, f"W^{k} differs from its pair identity for j = {j}")
            derived[k] = wm.pack(*value)
    rng = random.Random(8)
    points = random_points(rng, 15)
    for inverse in (0, 1):
        direct = core_with(points)
        paired = core_with(points, derived)
        direct.pass_step(0, 0, inverse)
        paired.pass_step(0, 0, inverse)
        check(direct.buffers[0].points == paired.buffers[0].points,
              "pass 0 with paired twiddles differs from direct twiddles")


@test
def multiples_of_w64_are_exact():
    core = core_with([(0, 0)] * 256)
    rng = random.Random(9)
    rotations = {0: (1, 0), 64: (0, -1), 128: (-1, 0), 192: (0, 1)}
    for _ in range(200):
        y = (rng.randrange(-131072, 131072), rng.randrange(-131072, 131072))
        for k, unit in rotations.items():
            for inverse in (0, 1):
                w = (unit[0], -unit[1]) if inverse else unit
                exact = multiply(y, w)
                check(core.rotate(y, k, inverse) == (wm.sat(exact[0]), wm.sat(exact[1])),
                      f"W^{k} inverse {inverse} is not applied exactly")
    # through a multiplier, entry 0 (32767) would lose an LSB on most values
    y = (100001, -70001)
    wr, wi = wm.unpack(wm.twiddle_table()[0])
    through = (wm.rnd(y[0] * wr - y[1] * wi, 15), wm.rnd(y[0] * wi + y[1] * wr, 15))
    check(through != y and core.rotate(y, 0, 0) == (32767, -32768), "W^0 is not applied by a plain copy")


# memories and ordering

@test
def bank_map_four_banks_per_butterfly():
    for p in range(4):
        addresses = set()
        count = 0
        for m, positions in wm.butterflies(p):
            banks = {wm.bank_of(i) for i in positions}
            check(len(banks) == 4, f"pass {p}, points {positions} share a bank")
            for i in positions:
                addresses.add((wm.bank_of(i), wm.bank_address(0, i)))
            count += 1
        check(count == 64, f"pass {p} has {count} butterflies")
        check(len(addresses) == 256, f"pass {p} does not touch every point once")
    for buffer in range(4):
        seen = {(wm.bank_of(i), wm.bank_address(buffer, i)) for i in range(256)}
        check(len(seen) == 256 and all(64 * buffer <= a < 64 * buffer + 64 for _, a in seen),
              f"buffer {buffer} does not fill its 64 words in each bank")


@test
def rev4_is_an_involution():
    check(all(wm.rev4(wm.rev4(k)) == k for k in range(256)), "rev4 twice is not identity")
    check(wm.rev4(1) == 64 and wm.rev4(4) == 16 and wm.rev4(0x1B) == 0xE4, "rev4 digits")


@test
def band_rule():
    check(wm.band(0) == 0 and wm.band(128) == 127 and wm.band(129) == 127, "band edges")
    for k in range(1, 256):
        check(wm.band(k) == wm.band(256 - k), f"bins {k} and {256 - k} differ in band")
    members = {}
    for k in range(256):
        members.setdefault(wm.band(k), []).append(k)
    check(sorted(members) == list(range(128)), "bands are not 0 to 127")
    check(members[0] == [0] and members[127] == [127, 128, 129], "bands 0 and 127")
    check(all(members[b] == [b, 256 - b] for b in range(1, 127)), "bands 1 to 126")


@test
def band_rule_keeps_channels_apart():
    rng = random.Random(10)
    count = 32 * 16
    mic = [(int(8000 * math.cos(2 * math.pi * 0.0371 * n)) + rng.randrange(-300, 300), 0)
           for n in range(count)]
    gains = [rng.randrange(0, 0x2000) for _ in range(256)]
    out, _ = wm.run(mic, [wm.Hop()] * (count // 32), gains=gains)
    leak = max(abs(pair[1]) for pair in out)
    level = max(abs(pair[0]) for pair in out)
    check(level > 2000 and leak * 500 <= level, f"channel 1 leaks {leak} with channel 0 at {level}")
    # the same gains indexed by bin instead of band must leak
    core = wm.Wola(wm.default_code(), wm.default_windows(), wm.twiddle_table(), gains)
    original = wm.band
    try:
        wm.band = lambda k: k & 127
        leaks = 0
        for pair in mic:
            leaks = max(leaks, abs(core.strobe(pair)[1]))
            if core.due_hop():
                core.hop(core.due_hop())
    finally:
        wm.band = original
    check(leaks * 10 > level, f"a bin-indexed gain leaks only {leaks}")


@test
def operators():
    check(wm.rnd(5, 1) == 3 and wm.rnd(-5, 1) == -2 and wm.rnd(-6, 2) == -1, "rnd ties upwards")
    check(wm.rnd(-7, 0) == -7 and wm.rnd(32767, 2) == 8192, "rnd")
    check(wm.sat(40000) == 32767 and wm.sat(-40000) == -32768 and wm.sat(5) == 5, "sat")
    check(wm.headroom([0, -1]) == 0 and wm.headroom([-32768]) == 0x7FFF, "headroom")
    check(wm.headroom([8192, -8193]) == 0x2000, "headroom mask")
    check([wm.shift_of(m) for m in (0x7FFF, 0x4000, 0x3FFF, 0x2000, 0x1FFF, 0)] == [2, 2, 1, 1, 0, 0],
          "shift_of")


# hop program and rings

@test
def macrocode_decode_and_wrap():
    program = wm.default_program()
    check(len(program) == 12, "the hop program is not 12 words")
    functions = [wm.decode(w)["function"] for w in program]
    check(functions == [1, 2, 2, 2, 2, 3, 2, 2, 2, 2, 4, 0], f"functions {functions}")
    check([wm.decode(w)["inverse"] for w in program[6:10]] == [1] * 4, "inverse passes")
    check(program[5] == 0x30010000 and program[10] == 0x40040000, "GAIN or OLA word")

    rng = random.Random(11)
    mic = [(rng.randrange(-5000, 5000), rng.randrange(-5000, 5000)) for _ in range(32 * 10)]
    hops = [wm.Hop()] * 10
    reference, _ = wm.run(mic, hops)
    start = 509
    code = [0] * 512
    junk = (0x1F << 21) | 0xFFFF
    for offset, word in enumerate([wm.encode(9)] + [w | junk for w in program]):
        code[(start + offset) % 512] = word
    wrapped, _ = wm.run(mic, hops, code=code, hop_entry=start)
    check(wrapped == reference, "a wrapped program with no-ops and reserved bits differs")

    for bad_code, why in (([wm.encode(7)] * 512, "no END"),
                          ([wm.encode(wm.OLA, src=2)] + [0] * 511, "unwritten buffer")):
        try:
            wm.run(mic, hops, code=bad_code)
        except wm.ModelError:
            continue
        raise AssertionError(f"a program with {why} was accepted")


def stream(count, seed):
    rng = random.Random(seed)
    return [(rng.randrange(-8000, 8000), rng.randrange(-8000, 8000)) for _ in range(count)]


@test
def release_rule():
    count = 32 * 20
    mic = stream(count, 12)
    full, core = wm.run(mic, [wm.Hop()] * 20)
    check(all(pair == (0, 0) for pair in full[:64]), "the first 64 pairs are not zero")
    check(any(pair != (0, 0) for pair in full[64:320]), "hop 1 adds nothing")
    for dropped in (3, 8):
        for outcome in (wm.ABANDONED_WINDOW, wm.ABANDONED_OLA, wm.NEVER_STARTED):
            hops = [wm.Hop()] * 20
            hops[dropped - 1] = wm.Hop(outcome)
            out, core = wm.run(mic, hops)
            span = range(32 * dropped + 32, 32 * dropped + 288)
            changed = [s for s in range(count) if out[s] != full[s]]
            check(changed and all(s in span for s in changed),
                  f"dropping hop {dropped} ({outcome}) changes strobes outside {span}")
            check(core.hop_count == 19 and core.drop_count == 1, "counters")
    # every read writes zero, so no entry survives 512 strobes without hops
    core = wm.Wola(wm.default_code(), wm.default_windows(), wm.twiddle_table(), wm.default_gains())
    for pair in mic[:count]:
        core.strobe(pair)
        if core.due_hop():
            core.hop(core.due_hop())
    for _ in range(512):
        core.strobe((0, 0))
        if core.due_hop():
            core.hop(core.due_hop(), wm.NEVER_STARTED)
    check(all(entry == (0, 0) for entry in core.ring), "a ring entry survives its release")


@test
def mute_and_program_sampled_per_hop():
    count = 32 * 12
    mic = stream(count, 13)
    base, _ = wm.run(mic, [wm.Hop()] * 12)
    muted, _ = wm.run(mic, [wm.Hop(mute=h == 5) for h in range(12)])
    other, _ = wm.run(mic, [wm.Hop(prog=1 if h == 5 else 0) for h in range(12)])
    span = range(32 * 6 + 32, 32 * 6 + 288)
    for out in (muted, other):
        changed = [s for s in range(count) if out[s] != base[s]]
        check(changed and all(s in span for s in changed), "a per-hop setting leaks to other hops")


# windows and the whole chain

@test
def windows_reconstruct():
    words = wm.default_windows()
    older = [wm.unpack(w)[0] for w in words[:256]]
    newer = [wm.unpack(w)[1] for w in words[:256]]
    synthesis = [wm.signed16(w) for w in words[256:]]
    check(all(w >> 16 == 0 for w in words[256:]), "synthesis words use bits 31:16")
    for phase in range(32):
        taps = range(phase, 256, 32)
        echo = sum(synthesis[n] * older[n] for n in taps) / 2 ** 30
        gain = sum(synthesis[n] * newer[n] for n in taps) / 2 ** 30
        check(abs(echo) < 1e-4 and abs(gain - 1) < 1e-4, f"phase {phase}: {echo}, {gain}")
    check(max(abs(a) + abs(b) for a, b in zip(older, newer)) <= 32768, "the fold can overflow")


def chain(gains, seed, count=32 * 40):
    rng = random.Random(seed)
    mic = []
    for n in range(count):
        a = 6000 * math.cos(2 * math.pi * 440 * n / 24000) + 3000 * math.cos(2 * math.pi * 2130 * n / 24000 + 1)
        b = 5000 * math.cos(2 * math.pi * 1000 * n / 24000 + 2) + 2500 * math.cos(2 * math.pi * 5230 * n / 24000)
        mic.append((wm.sat(round(a + rng.gauss(0, 800))), wm.sat(round(b + rng.gauss(0, 800)))))
    out, core = wm.run(mic, [wm.Hop()] * (count // 32), gains=gains)
    figures = []
    for c in (0, 1):
        pairs = [(mic[s - 288][c], out[s][c]) for s in range(600, count)]
        gain = sum(x * y for x, y in pairs) / sum(x * x for x, _ in pairs)
        noise = sum((y - gain * x) ** 2 for x, y in pairs)
        signal = sum((gain * x) ** 2 for x, _ in pairs)
        figures.append((gain, 10 * math.log10(signal / noise)))
    return figures


@test
def chain_with_unity_gains():
    figures = chain([0x1000] * 256, 14)
    for c, (gain, snr) in enumerate(figures):
        print(f"  channel {c}: overall gain {gain:.5f}, SNR {snr:.1f} dB against the input 288 samples earlier")
        check(abs(gain - 1) < 0.001 and snr > 55, f"channel {c}: gain {gain}, SNR {snr}")


# outcomes

def schedule(times, length, first_read, window_end, ola_tail):
    """Coarse cycle sketch of hop start, pending, marking and abandonment."""
    hops = len(times) // 32
    due = [times[32 * h + 31] for h in range(hops)]
    ola_start = length - ola_tail
    outcome = [None] * hops
    free = -1
    pending = None
    following = 0
    while True:
        while following < hops and due[following] < free:
            if pending is not None:
                outcome[pending] = "N"
            pending = following
            following += 1
        if pending is not None:
            h, pending = pending, None
            start = max(free, due[h])
        elif following < hops:
            h = following
            following += 1
            start = due[h]
        else:
            break
        first = 32 * h + 32
        marked = any(first + k < len(times) and times[first + k] <= start + first_read + 2 * k
                     for k in range(256))
        if marked:
            outcome[h] = "W"
            free = start + window_end
        elif h + 1 < hops and due[h + 1] < start + ola_start:
            outcome[h] = "O"
            free = start + ola_start + 2
        else:
            outcome[h] = "C"
            free = start + length
    return "".join(outcome)


def letters(hops):
    return "".join({wm.COMPLETED: "C", wm.ABANDONED_WINDOW: "W", wm.LOST: "L"}[h.outcome] for h in hops)


@test
def bench_outcomes_are_robust():
    timings = [(first_read, window_end, ola_tail)
               for first_read in (4, 12, 20) for window_end in (530, 600) for ola_tail in (520, 560)]
    slow = [144 * s for s in range(32 * 12 + 8)]
    for length in range(2000, 4001, 50):
        for timing in timings:
            check(schedule(slow, length, *timing) == "C" * 12, f"144 clk, hop {length}")

    alternate = [72 * s for s in range(32 * 24 + 16)]
    expected = letters(wm.bench_outcomes(72, 24))
    for length in range(2380, 2821, 4):
        for timing in timings:
            check(schedule(alternate, length, *timing) == expected, f"72 clk, hop {length}, {timing}")
    check(schedule(alternate, 2100, 8, 540, 525) == "C" * 24, "72 clk, 2,100-cycle hop")
    check("C" not in schedule(alternate, 3100, 8, 540, 525), "72 clk, 3,100-cycle hop")

    bursts = []
    time = 0
    for s in range(80 + 64 * 11):
        if s >= 80 and (s - 80) % 64 == 0:
            time += 5760 - 24
        bursts.append(time)
        time += 24
    for length in range(1500, 5001, 7):
        for first_read in (4, 12, 20, 30):
            for window_end in (530, 600):
                for ola_tail in (520, 560):
                    got = schedule(bursts, length, first_read, window_end, ola_tail)
                    check("C" not in got, f"24 clk bursts, hop {length}: {got}")
    check(all(h.outcome == wm.LOST for h in wm.bench_outcomes(24, 24)), "24 clk outcomes")
    # a plain 24 clk stream of 24 hops lets its last hop complete for some lengths
    plain = [24 * s for s in range(32 * 24 + 16)]
    check(any("C" in schedule(plain, length, 3, 540, 525) for length in range(2050, 2110)),
          "the plain 24 clk stream was expected to fail somewhere")


# a reset in a hop

def cut_core(seed):
    code = wm.default_code()
    core = wm.Wola(code, wm.default_windows(), wm.twiddle_table(), wm.default_gains())
    for pair in stream(96, seed):
        core.strobe(pair)
        h = core.due_hop()
        if h and h < 3:
            core.hop(h)
    return core


@test
def reset_keeps_unwritten_buffers():
    rng = random.Random(91)
    reference = cut_core(17)
    reference.hop(3)
    for ended in range(6, 10):
        core = cut_core(17)
        core.buffers[2].points = random_points(rng, 14)
        core.buffers[2].exponent = 3
        core.buffers[2].pending = 1
        kept = list(core.buffers[2].points)
        core.cut(3, ended, wm.PASS)
        check(core.buffers[1].points is None, f"cut after {ended} steps: buffer 1 is still known")
        check(core.buffers[0].points == reference.buffers[0].points,
              f"cut after {ended} steps: buffer 0 is not the forward transform")
        check(core.buffers[2].points == kept, f"cut after {ended} steps: buffer 2 changed")
        check(all(b.exponent == 0 and b.pending == 0 for b in core.buffers),
              f"cut after {ended} steps: an exponent or pending shift is not 0")


@test
def reset_forgets_the_running_steps_buffer():
    for ended, running, lost in ((0, wm.WINDOW, 0), (2, wm.PASS, 0), (5, wm.GAIN, 1), (9, wm.PASS, 1)):
        core = cut_core(23)
        core.cut(3, ended, running)
        check(core.buffers[lost].points is None, f"cut after {ended} steps: buffer {lost} is still known")
    core = cut_core(23)
    core.cut(3, 10, wm.OLA)
    check(core.buffers[0].points is not None and core.buffers[1].points is not None,
          "a cut overlap-add step forgets a buffer")
    for ended, running in ((6, wm.GAIN), (10, wm.PASS), (11, wm.OLA)):
        try:
            cut_core(23).cut(3, ended, running)
        except wm.ModelError:
            continue
        raise AssertionError(f"a cut after {ended} steps naming function {running} was accepted")


@test
def clear_after_reset():
    core = cut_core(29)
    core.cut(3, 7, wm.PASS)
    core.clear()
    check(core.samples == 0 and core.hop_count == 0 and core.drop_count == 0 and core.exponent == 0,
          "counters after the clear")
    check(all(e == (0, 0) for e in core.history) and all(e == (0, 0) for e in core.ring), "rings after the clear")
    points = core.buffers[0].points
    core.hop_entry = 16
    core.code[16:19] = [wm.encode(wm.GAIN, src=0, dst=1), wm.encode(wm.OLA, src=1), wm.encode(wm.END)]
    out, core = wm.stream(core, stream(64, 31), [wm.Hop(), wm.Hop()])
    check(core.buffers[0].points == points and core.buffers[1].exponent == 2,
          "a program that reads buffer 0 first does not take it at exponent 0")
    check(any(pair != (0, 0) for pair in core.ring), "nothing reached the overlap-add ring")
    try:
        core.buffers[3].forget()
        core.code[16] = wm.encode(wm.GAIN, src=3, dst=1)
        wm.stream(core, stream(32, 37), [wm.Hop()])
    except wm.ModelError:
        return
    raise AssertionError("a forgotten buffer was read")


# vectors

@test
def committed_vectors_match_the_model():
    import make_cases
    for make in make_cases.CASE_LIST:
        case = make().run()
        for name, text in make_cases.case_files(case).items():
            path = os.path.join(make_cases.CASES, case.name, name)
            with open(path) as handle:
                check(handle.read() == text, f"{os.path.relpath(path, make_cases.ROOT)} differs")


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
