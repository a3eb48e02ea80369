#!/usr/bin/env python3
"""Scan case generator"""

import argparse
import math
import os
import random
import sys

BEATS = 512
CHANNELS = 16
CASE_WORDS = 1 + 64 + BEATS
MAGIC = 0xA1BCA5E0
ATAN = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
        10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5]
RECIP = {1: 16777216, 2: 8388608, 3: 5592405, 4: 4194304}
TIE_BIT = 62

ORDER1_CHANNELS = (0, 4, 8, 12)

KIND_ORDINARY = 1
KIND_WRAP = 2
KIND_DEAD = 3
KIND_FULL_SCALE = 4
KIND_RESIDUAL = 5
KIND_SINGULAR = 6
KIND_HALF_FRINGE = 7
KIND_SATURATED = 8
KIND_WEAK_ORDER1 = 9
KIND_NO_ORDER1 = 10
KIND_ONE_COEF = 11

# Physics tolerance for ordinary cases, in periods and asymmetry units. The table
# index truncates theta, which biases every phase by about 1/2048 turn.
TOL_X = 1.0e-3
TOL_A = 1.0e-3


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


COS = [round_half_away(32767 * math.cos(2 * math.pi * k / 1024)) for k in range(1024)]
SIN = [round_half_away(32767 * math.sin(2 * math.pi * k / 1024)) for k in range(1024)]


# Reference arithmetic, step by step as the specification gives it

def demodulate(samples, positions, recipe, channel):
    freq = recipe[channel] & 0xFFFFFFFF
    acc_i = 0
    acc_q = 0
    for beat in range(BEATS):
        word = recipe[32 + beat // 16]
        win = (word >> (16 * ((beat // 4) % 4))) & 0xFFFF
        ws = (samples[beat] * win) >> 16
        theta = (freq * positions[beat]) & 0xFFFFFFFF
        k = theta >> 22
        acc_i = wrap(acc_i + ws * COS[k], 40)
        acc_q = wrap(acc_q - ws * SIN[k], 40)
    return acc_i, acc_q


def cordic(acc_i, acc_q):
    x = acc_i >> 16
    y = acc_q >> 16
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 23
    for i in range(20):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = wrap(x, 27)
        y = wrap(y, 27)
    phase = z & 0xFFFFFF
    amp = ((x * 39797) >> 16) & 0xFFFFFF
    return phase, amp


def channel_weight(amp, word):
    weight = (word >> 32) & 0xFFFF
    floor = (word >> 48) & 0xFFFF
    we = ((amp * weight) >> 24) & 0xFFFF
    return we if we >= floor else 0


def unwrap_step(phi, m, estimate, tol, half_even, first, flags, trace):
    t = (m * estimate - phi) & 0xFFFFFFFF
    whole = wrap(t, 32) >> 24
    tie = (t >> 23) & 1 == 1 and t & 0x7FFFFF == 0 and whole & 1 == 0
    up = (t >> 23) & 1
    if half_even and tie:
        up = 0
    n = whole + up
    big_phi = wrap(phi + n * (1 << 24), 32)
    r = wrap(big_phi - m * estimate, 32)
    if not first and abs(r) > tol:
        flags["residual"] = True
    if tie:
        flags["tie"] = True
    if trace is not None:
        trace.append((m, t, whole, up))
    return wrap((big_phi * RECIP[m]) >> 24, 32)


def unwrap(phases, weights, tol, half_even=False, trace=None):
    """Order 1 of every wavelength with one running estimate, then orders 2 to 4 of each
    wavelength from its own order-1 position, or from the end of the order-1 pass."""
    flags = {"residual": False, "tie": False}
    positions = [0] * CHANNELS
    estimate = 0
    first = True
    for c in ORDER1_CHANNELS:
        if weights[c]:
            estimate = unwrap_step(phases[c], 1, estimate, tol, half_even, first, flags, trace)
            positions[c] = estimate
            first = False
    pass_estimate = estimate
    for wl in range(4):
        estimate = positions[4 * wl] if weights[4 * wl] else pass_estimate
        for c in range(4 * wl + 1, 4 * wl + 4):
            if weights[c]:
                estimate = unwrap_step(phases[c], c % 4 + 1, estimate, tol, half_even, first, flags,
                                       trace)
                positions[c] = estimate
                first = False
    return positions, flags["residual"], flags["tie"]


def solve(weights, coefs, positions, details=None):
    s0 = s1 = s2 = t0 = t1 = 0
    for c in range(CHANNELS):
        w = weights[c]
        if w == 0:
            continue
        a = coefs[c // 4]
        x = positions[c]
        wa = w * a
        s0 += w
        s1 += wa
        s2 += wa * a
        t0 += w * x
        t1 += (wa * x) >> 14
    det = (s0 * s2 - s1 * s1) >> 14
    nx = (s2 * t0 - ((s1 * t1) << 14)) >> 28
    na = s0 * t1 - ((s1 * t0) >> 14)
    if details is not None:
        details["det"] = det
    order1_live = any(weights[c] != 0 for c in ORDER1_CHANNELS)
    if s0 == 0 or det <= 0 or not order1_live:
        return 0, 0, False, False
    p = det.bit_length() - 1
    d32 = ((det << (63 - p)) >> 32) & 0xFFFFFFFF
    recip = (1 << 63) // d32
    pos = (nx * recip) >> (p + 18)
    asym = (na * recip) >> (p + 26)
    saturated = False
    if not -(1 << 31) <= pos < (1 << 31):
        pos = (1 << 31) - 1 if pos > 0 else -(1 << 31)
        saturated = True
    if not -(1 << 19) <= asym < (1 << 19):
        asym = (1 << 19) - 1 if asym > 0 else -(1 << 19)
        saturated = True
    return pos, asym, True, saturated


def scan_result(beats, positions, recipe, mark, half_even=False, trace=None, details=None):
    phases = []
    weights = []
    amps = []
    for c in range(CHANNELS):
        samples = [wrap(beat >> (16 * c), 16) for beat in beats]
        acc_i, acc_q = demodulate(samples, positions, recipe, c)
        phase, amp = cordic(acc_i, acc_q)
        phases.append(phase)
        amps.append(amp)
        weights.append(channel_weight(amp, recipe[c]))
    coefs = [wrap(recipe[16 + wl], 16) for wl in range(4)]
    tol = recipe[20] & 0xFFFFFF
    xs, residual, tie = unwrap(phases, weights, tol, half_even, trace)
    pos, asym, valid, saturated = solve(weights, coefs, xs, details)
    if details is not None:
        details["weights"] = weights
        details["phases"] = phases
        details["amps"] = amps
        details["positions"] = xs
    live = sum(1 for w in weights if w != 0)
    word = pos & 0xFFFFFFFF
    word |= (asym & 0xFFFFF) << 32
    word |= mark << 52
    word |= int(valid) << 54
    word |= int(residual) << 55
    word |= live << 56
    word |= int(saturated) << 61
    word |= int(tie) << TIE_BIT
    return word


# Recipes

def window_words(shape):
    points = []
    for j in range(128):
        u = (j + 0.5) / 128
        if shape == "hann":
            v = 0.5 - 0.5 * math.cos(2 * math.pi * u)
        elif shape == "hamming":
            v = 0.54 - 0.46 * math.cos(2 * math.pi * u)
        elif shape == "blackman":
            v = 0.42 - 0.5 * math.cos(2 * math.pi * u) + 0.08 * math.cos(4 * math.pi * u)
        else:
            v = 1.0
        points.append(min(0xFFFF, max(0, round_half_away(65535 * v))))
    words = []
    for i in range(32):
        word = 0
        for p in range(4):
            word |= points[4 * i + p] << (16 * p)
        words.append(word)
    return words


def q14(value):
    return round_half_away(value * 16384) & 0xFFFF


def make_recipe(step, cycles, weights, floors, coefs, tol, window):
    recipe = [0] * 64
    for c in range(CHANNELS):
        freq = round_half_away(cycles[c] * (1 << 32) / (BEATS * step)) & 0xFFFFFFFF
        recipe[c] = freq | (weights[c] << 32) | (floors[c] << 48)
    for wl in range(4):
        recipe[16 + wl] = q14(coefs[wl])
    recipe[20] = tol & 0xFFFFFF
    recipe[32:64] = window_words(window)
    return recipe


def standard_recipes(rng):
    recipes = {}
    shapes = ["hann", "hamming", "blackman", "hann"]
    coef_sets = [[-0.75, -0.25, 0.5, 1.25], [1.0, -1.0, 0.5, -0.5],
                 [0.0, 0.375, 0.75, 1.125], [-1.5, 1.5, -0.5, 0.25]]
    for mark in range(4):
        cycles = [(c % 4 + 1) * (5 + 2 * (c // 4)) + mark for c in range(CHANNELS)]
        weights = [rng.randrange(0x6000, 0xA000) for _ in range(CHANNELS)]
        floors = [rng.randrange(60, 200) for _ in range(CHANNELS)]
        recipes[mark] = dict(step=997 + 64 * mark, cycles=cycles,
                             recipe=make_recipe(997 + 64 * mark, cycles, weights, floors,
                                                coef_sets[mark], 1677722 + 400000 * mark,
                                                shapes[mark]),
                             coefs=coef_sets[mark])
    return recipes


# Physical scans

def scan_positions(start, step):
    return [(start + b * step) & 0xFFFFFFFF for b in range(BEATS)]


def synthesize(rng, recipe, positions, amps, phases, noise, extra_phase=None):
    freqs = [recipe[c] & 0xFFFFFFFF for c in range(CHANNELS)]
    beats = [0] * BEATS
    for b in range(BEATS):
        word = 0
        for c in range(CHANNELS):
            turns = (freqs[c] * positions[b] % (1 << 32)) / (1 << 32)
            angle = 2 * math.pi * (turns + phases[c])
            value = amps[c] * math.cos(angle)
            if noise:
                value += rng.gauss(0.0, noise)
            sample = max(-32768, min(32767, round_half_away(value)))
            word |= (sample & 0xFFFF) << (16 * c)
        beats[b] = word
    return beats


def physical_phases(x, asym, coefs):
    return [(c % 4 + 1) * (x + coefs[c // 4] * asym) for c in range(CHANNELS)]


def ordinary_amps(rng, low=4000, high=12000):
    return [rng.uniform(low, high) for _ in range(CHANNELS)]


def write_case(path, name, seed, header, recipe, beats, positions):
    lines = ["// generated by scripts/gen_cases.py --seed %d (case %s), do not edit" % (seed, name)]
    lines.append("%072x" % header)
    for word in recipe:
        lines.append("%016x" % word)
    for b in range(BEATS):
        lines.append("%08x%064x" % (positions[b], beats[b]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def make_header(index, kind, recipe_set, mark, result, x_true, a_true):
    header = result
    header |= (round_half_away(x_true * (1 << 24)) & 0xFFFFFFFF) << 64
    header |= (round_half_away(a_true * (1 << 16)) & 0xFFFFFFFF) << 96
    header |= mark << 128
    header |= recipe_set << 132
    header |= kind << 136
    header |= index << 144
    header |= MAGIC << 256
    return header


# Saturating recipe, set 2. Wavelengths 1 and 3 differ from 0 and 2 by 1/256 in their
# coefficient, so a small phase offset between the pairs gives an asymmetry far out of its
# field, and the position that goes with it leaves its field too.
SATURATING_COEFS = [1.75, 1.75 + 1 / 256, 1.75, 1.75 + 1 / 256]


def saturating_recipe():
    step = 1021
    cycles = [(c % 4 + 1) * (6 + c // 4) for c in range(CHANNELS)]
    return dict(step=step, cycles=cycles, coefs=SATURATING_COEFS,
                recipe=make_recipe(step, cycles, [0x8000] * CHANNELS, [100] * CHANNELS,
                                   SATURATING_COEFS, 1677722, "hann"))


# Shared-coefficient recipe, set 2. Wavelengths 0 and 2 both take 5461 / 2^14, about 1/3,
# whose square truncates in every waa term.
SHARED_COEFS = [5461 / 16384, -0.5, 5461 / 16384, 0.75]


def shared_recipe():
    step = 1021
    cycles = [(c % 4 + 1) * (6 + c // 4) for c in range(CHANNELS)]
    return dict(step=step, cycles=cycles, coefs=SHARED_COEFS,
                recipe=make_recipe(step, cycles, [0x8000] * CHANNELS, [100] * CHANNELS,
                                   SHARED_COEFS, 1677722, "hann"))


# Near-singular recipe, set 2. Wavelengths 0 and 1 differ by 32 LSB in their coefficient,
# and the weight of each live channel is set from its amplitude.
NEAR_COEFS = [-13187 / 16384, -13155 / 16384, 0.5, -0.5]


def near_recipe(weights):
    step = 1021
    cycles = [(c % 4 + 1) * (6 + c // 4) for c in range(CHANNELS)]
    return dict(step=step, cycles=cycles, coefs=NEAR_COEFS,
                recipe=make_recipe(step, cycles, weights, [100] * CHANNELS, NEAR_COEFS, 1677722, "hann"))


# Special recipes, set 1

def special_recipe(mark):
    step = 1021
    cycles = [(c % 4 + 1) * (6 + c // 4) for c in range(CHANNELS)]
    weights = [0x8000] * CHANNELS
    floors = [100] * CHANNELS
    if mark == 0:
        coefs = [0.25, 0.25, 0.25, 0.25]
        window = "hann"
    elif mark == 1:
        coefs = [0.25, 0.25 + 128 / 16384, 0.25, 0.25 + 128 / 16384]
        window = "rect"
    elif mark == 2:
        coefs = [0.0, 1.0, -1.0, 0.5]
        window = "rect"
    else:
        coefs = [0.5, -0.5, 1.0, -1.0]
        weights = [0xFFFF] * CHANNELS
        floors = [0] * CHANNELS
        window = "rect"
    return dict(step=step, cycles=cycles, coefs=coefs,
                recipe=make_recipe(step, cycles, weights, floors, coefs, 1677722, window))


def find_half_fringe(entry, positions, phases):
    """Pick phases of channels 0 and 2 so that channel 2's t has a fraction of exactly one half.

    Channel 1 is dead, so channel 2 is unwrapped against the position of channel 0.
    """
    recipe = entry["recipe"]

    def channel_phase(channel, turns):
        freq = recipe[channel] & 0xFFFFFFFF
        samples = []
        for pos in positions:
            angle = 2 * math.pi * ((freq * pos % (1 << 32)) / (1 << 32) + turns)
            samples.append(round_half_away(9000 * math.cos(angle)))
        acc_i, acc_q = demodulate(samples, positions, recipe, channel)
        return cordic(acc_i, acc_q)[0]

    def offset(value, target):
        return wrap(value - target, 24)

    # Bisect on channel 2's phase, which rises with the output in steps of a few units
    for attempt in range(60):
        first = phases[0] + attempt * 1.7e-6
        chain = [0] * CHANNELS
        live = [0] * CHANNELS
        for channel, turns in ((0, first), (4, phases[4]), (8, phases[8])):
            chain[channel] = channel_phase(channel, turns)
            live[channel] = 1
        estimate = unwrap(chain, live, 0xFFFFFF)[0][0]
        target = (3 * estimate - (1 << 23)) & 0xFFFFFF
        centre = target / (1 << 24)
        centre -= offset(channel_phase(2, centre), target) / (1 << 24)
        low = centre - 2.0e-5
        high = centre + 2.0e-5
        if offset(channel_phase(2, low), target) >= 0 or offset(channel_phase(2, high), target) <= 0:
            continue
        for _ in range(48):
            middle = 0.5 * (low + high)
            diff = offset(channel_phase(2, middle), target)
            if diff == 0:
                return first, middle
            if diff < 0:
                low = middle
            else:
                high = middle
    raise RuntimeError("no exact half-fringe phase pair found")


def build(out_dir, seed):
    rng = random.Random(seed)
    standard = standard_recipes(rng)
    cases = []

    def add(name, kind, recipe_set, mark, entry, amps, phases, noise, x_true, a_true,
            start=None, expect=None):
        if start is None:
            start = rng.randrange(0, 1 << 32)
        positions = scan_positions(start, entry["step"])
        beats = synthesize(rng, entry["recipe"], positions, amps, phases, noise)
        result = scan_result(beats, positions, entry["recipe"], mark)
        index = len(cases)
        header = make_header(index, kind, recipe_set, mark, result, x_true, a_true)
        path = os.path.join(out_dir, "case_%02d.hex" % index)
        write_case(path, name, seed, header, entry["recipe"], beats, positions)
        cases.append((index, name, kind, recipe_set, mark, result, x_true, a_true, beats, positions,
                      entry))
        if expect is not None:
            expect(result)
        print("case %02d %-22s set %d mark %d result %016x" % (index, name, recipe_set, mark, result),
              flush=True)

    # Ordinary scans, two per mark type
    for n in range(8):
        mark = n % 4
        entry = standard[mark]
        x_true = rng.uniform(-0.35, 0.35)
        a_true = rng.uniform(-0.08, 0.08)
        add("ordinary_%d" % n, KIND_ORDINARY, 0, mark, entry, ordinary_amps(rng),
            physical_phases(x_true, a_true, entry["coefs"]), rng.uniform(10, 150), x_true, a_true)

    # Phases near the half-turn wrap, offset by asymmetry
    entry = standard[0]
    for name, x_true, a_true in (("wrap_high", 0.47, 0.05), ("wrap_low", -0.48, -0.05),
                                 ("wrap_first_over", 0.52, 0.02), ("wrap_split", 0.5, 0.004)):
        add(name, KIND_WRAP, 0, 0, entry, ordinary_amps(rng),
            physical_phases(x_true, a_true, entry["coefs"]), 40, x_true, a_true)

    # Dead channels
    entry = standard[1]
    x_true, a_true = 0.12, -0.03
    amps = ordinary_amps(rng)
    for c in rng.sample(range(1, CHANNELS), 6):
        amps[c] = 0.0
    add("dead_some", KIND_DEAD, 0, 1, entry, amps,
        physical_phases(x_true, a_true, entry["coefs"]), 30, x_true, a_true)

    amps = ordinary_amps(rng)
    amps[0] = 0.0
    x_true, a_true = 0.08, 0.02
    add("dead_first", KIND_DEAD, 0, 1, entry, amps,
        physical_phases(x_true, a_true, entry["coefs"]), 30, x_true, a_true)

    add("dead_all", KIND_DEAD, 0, 2, standard[2], [0.0] * CHANNELS, [0.0] * CHANNELS, 20, 0.0, 0.0,
        expect=lambda r: (r >> 54) & 1 == 0 and (r >> 56) & 31 == 0 or fail("dead_all"))

    amps = [0.0] * CHANNELS
    for c in range(8, 12):
        amps[c] = 9000.0
    add("one_wavelength", KIND_DEAD, 0, 3, standard[3], amps,
        physical_phases(0.1, 0.0, standard[3]["coefs"]), 30, 0.1, 0.0,
        expect=lambda r: (r >> 54) & 1 == 0 or fail("one_wavelength"))

    # Full-scale samples, clipped, with the encoder wrapping through zero
    entry = standard[3]
    x_true, a_true = -0.21, 0.04
    add("full_scale", KIND_FULL_SCALE, 0, 3, entry, [40000.0] * CHANNELS,
        physical_phases(x_true, a_true, entry["coefs"]), 300, x_true, a_true,
        start=(1 << 32) - 250 * entry["step"])

    # One channel off its fringe, for the residual flag
    entry = standard[2]
    x_true, a_true = 0.3, -0.06
    phases = physical_phases(x_true, a_true, entry["coefs"])
    phases[9] += 0.3
    add("residual", KIND_RESIDUAL, 0, 2, entry, ordinary_amps(rng), phases, 50, x_true, a_true,
        expect=lambda r: (r >> 55) & 1 == 1 or fail("residual"))

    # Special recipes: equal coefficients, near-singular, half fringe, full weights
    specials = {mark: special_recipe(mark) for mark in range(4)}
    entry = specials[0]
    add("zero_det", KIND_SINGULAR, 1, 0, entry, ordinary_amps(rng),
        physical_phases(0.15, 0.0, entry["coefs"]), 40, 0.15, 0.0,
        expect=lambda r: (r >> 54) & 1 == 0 or fail("zero_det"))

    # Offset wavelengths 1 and 3 so that the fitted asymmetry overflows its field
    entry = specials[1]
    phases = physical_phases(-0.1, 0.0, entry["coefs"])
    for c in range(CHANNELS):
        if (c // 4) % 2:
            phases[c] += (c % 4 + 1) * 0.08
    add("near_singular", KIND_SINGULAR, 1, 1, entry, ordinary_amps(rng), phases, 50, -0.1, 0.0,
        expect=lambda r: (r >> 61) & 1 == 1 or fail("near_singular"))

    entry = specials[2]
    start = rng.randrange(0, 1 << 32)
    positions = scan_positions(start, entry["step"])
    amps = [0.0] * CHANNELS
    amps[0] = amps[2] = amps[4] = amps[8] = 9000.0
    phases = [0.0] * CHANNELS
    phases[0] = 0.2
    phases[4] = 0.3
    phases[8] = 0.35
    phases[0], phases[2] = find_half_fringe(entry, positions, phases)
    trace = []
    beats = synthesize(rng, entry["recipe"], positions, amps, phases, 0)
    scan_result(beats, positions, entry["recipe"], 2, trace=trace)
    m, t, whole, up = trace[3]
    if m != 3 or t & 0xFFFFFF != 0x800000 or whole & 1:
        fail("half_fringe construction")
    add("half_fringe", KIND_HALF_FRINGE, 1, 2, entry, amps, phases, 0, 0.0, 0.0, start=start,
        expect=lambda r: (r >> TIE_BIT) & 1 == 1 or fail("half_fringe tie"))
    half_even = scan_result(beats, positions, entry["recipe"], 2, half_even=True)
    if half_even == cases[-1][5]:
        fail("half_fringe rounds alike in A0 and B1")
    print("half_fringe: channel 2 t = %08x, half up %016x, half even %016x"
          % (t, cases[-1][5], half_even), flush=True)

    entry = specials[3]
    x_true, a_true = 0.05, 0.07
    add("full_weight", KIND_FULL_SCALE, 1, 3, entry, [32767.0] * CHANNELS,
        physical_phases(x_true, a_true, entry["coefs"]), 0, x_true, a_true)

    # Position and asymmetry clipped at both ends of their fields
    entry = saturating_recipe()
    for name, offset, sign in (("saturate_low", 0.3125, 1), ("saturate_high", -0.3125, 0)):
        phases = [(c % 4 + 1) * (offset if (c // 4) % 2 else 0.0) for c in range(CHANNELS)]
        clipped = (0x80000000 if sign else 0x7FFFFFFF) | ((0x7FFFF if sign else 0x80000) << 32)
        add(name, KIND_SATURATED, 2, 0, entry, ordinary_amps(rng), phases, 40, 0.0, 0.0,
            expect=lambda r, clipped=clipped: ((r >> 61) & 1 == 1 and r & 0xFFFFFFFFFFFFF == clipped)
            or fail("saturated"))

    # A dead order-1 channel of wavelength 0 at 0.6 of a period. Unwrapped from an order-2
    # channel the position would land half a period off.
    entry = standard[0]
    x_true, a_true = 0.6, 0.03
    amps = ordinary_amps(rng)
    amps[0] = 40.0
    add("weak_order1", KIND_WEAK_ORDER1, 0, 0, entry, amps,
        physical_phases(x_true, a_true, entry["coefs"]), 20, x_true, a_true,
        expect=lambda r: (r >> 54) & 1 == 1 and (r >> 56) & 31 == 15 or fail("weak_order1"))
    details = {}
    scan_result(*cases[-1][8:10], entry["recipe"], 0, details=details)
    if details["weights"][0] != 0:
        fail("weak_order1 keeps channel 0 live")
    start = order2_start(details["phases"][1])
    print("weak_order1: order 2 of wavelength 0 alone gives X %+.6f" % (start / (1 << 24)), flush=True)
    if period_error(start, x_true) < 0.4:
        fail("weak_order1 is captured from order 2 too")

    # No live order-1 channel
    entry = standard[1]
    amps = ordinary_amps(rng)
    for c in ORDER1_CHANNELS:
        amps[c] = 0.0
    add("no_order1", KIND_NO_ORDER1, 0, 1, entry, amps,
        physical_phases(0.1, 0.02, entry["coefs"]), 30, 0.1, 0.02,
        expect=lambda r: (r >> 54) & 1 == 0 and (r >> 56) & 31 == 12 or fail("no_order1"))
    details = {}
    scan_result(*cases[-1][8:10], entry["recipe"], 1, details=details)
    if details["det"] <= 0:
        fail("no_order1 is invalid by its determinant alone")

    # One shared coefficient: one live wavelength, then two
    entry = shared_recipe()
    for name, wavelengths in (("shared_one", (0,)), ("shared_two", (0, 2))):
        amps = [0.0] * CHANNELS
        for wl in wavelengths:
            for c in range(4 * wl, 4 * wl + 4):
                amps[c] = 9000.0
        add(name, KIND_ONE_COEF, 2, 1, entry, amps, physical_phases(0.25, 0.0, entry["coefs"]), 20,
            0.25, 0.0, expect=lambda r, count=4 * len(wavelengths): (
                (r >> 54) & 1 == 0 and (r >> 56) & 31 == count) or fail("shared coefficient"))
        details = {}
        scan_result(*cases[-1][8:10], entry["recipe"], 1, details=details)
        if details["det"] != 0 or details["weights"][0] == 0:
            fail("%s: det %d with channel 0 weight %d" % (name, details["det"], details["weights"][0]))
        print("%s: det %d" % (name, details["det"]), flush=True)

    # Near-singular fit from orders 1 and 2 of two wavelengths, each weighted about 1414
    x_true, a_true = -0.111, -0.668
    live = (0, 1, 4, 5)
    entry = near_recipe([0x8000] * CHANNELS)
    start = rng.randrange(0, 1 << 32)
    positions = scan_positions(start, entry["step"])
    amps = [9000.0 if c in live else 0.0 for c in range(CHANNELS)]
    phases = physical_phases(x_true, a_true, NEAR_COEFS)
    details = {}
    beats = synthesize(rng, entry["recipe"], positions, amps, phases, 0)
    scan_result(beats, positions, entry["recipe"], 2, details=details)
    weights = [min(0xFFFF, round_half_away(1414 * (1 << 24) / details["amps"][c])) if c in live else 0x8000
               for c in range(CHANNELS)]
    entry = near_recipe(weights)
    add("near_singular_exact", KIND_SINGULAR, 2, 2, entry, amps, phases, 0, x_true, a_true, start=start,
        expect=lambda r: (r >> 54) & 1 == 1 and (r >> 56) & 31 == 4 or fail("near_singular_exact"))
    details = {}
    result = scan_result(beats, positions, entry["recipe"], 2, details=details)
    fit_x, fit_a = least_squares(details, [wrap(entry["recipe"][16 + wl], 16) / 16384 for wl in range(4)])
    err_x = abs(wrap(result, 32) / (1 << 24) - fit_x)
    err_a = abs(wrap(result >> 32, 20) / (1 << 16) - fit_a)
    print("near_singular_exact: det %d, X %+.6f, A %+.6f, least squares of its positions X %+.6f, A %+.6f"
          % (details["det"], wrap(result, 32) / (1 << 24), wrap(result >> 32, 20) / (1 << 16), fit_x, fit_a),
          flush=True)
    if err_x > 1e-4 or err_a > 1e-4:
        fail("near_singular_exact is %.1e, %.1e from the least-squares fit" % (err_x, err_a))

    return cases


def least_squares(details, coefs):
    """Weighted least-squares fit of the unwrapped positions, in floating point."""
    s0 = s1 = s2 = t0 = t1 = 0.0
    for c in range(CHANNELS):
        w = details["weights"][c]
        if w:
            a = coefs[c // 4]
            x = wrap(details["positions"][c], 32) / (1 << 24)
            s0, s1, s2, t0, t1 = s0 + w, s1 + w * a, s2 + w * a * a, t0 + w * x, t1 + w * a * x
    det = s0 * s2 - s1 * s1
    return (s2 * t0 - s1 * t1) / det, (s0 * t1 - s1 * t0) / det


def order2_start(phi):
    """Position from an order-2 channel unwrapped first, from an estimate of 0."""
    return unwrap_step(phi, 2, 0, 0, False, True, {}, None)


def fail(what):
    raise SystemExit("gen_cases: check failed: " + what)


def period_error(result, x_true):
    """Distance from the true position modulo one period, the capture range of a scan."""
    return abs((wrap(result, 32) / (1 << 24) - x_true + 0.5) % 1.0 - 0.5)


def check_physics(cases):
    worst_x = worst_a = 0.0
    for index, name, kind, recipe_set, mark, result, x_true, a_true, *_ in cases:
        if kind not in (KIND_ORDINARY, KIND_DEAD, KIND_FULL_SCALE, KIND_WRAP, KIND_WEAK_ORDER1):
            continue
        if not (result >> 54) & 1:
            continue
        x = wrap(result, 32) / (1 << 24)
        a = wrap(result >> 32, 20) / (1 << 16)
        err_x = period_error(result, x_true)
        err_a = abs(a - a_true)
        print("physics %02d %-18s X %+.6f (true %+.6f) A %+.6f (true %+.6f)"
              % (index, name, x, x_true, a, a_true), flush=True)
        worst_x = max(worst_x, err_x)
        worst_a = max(worst_a, err_a)
        if err_x > TOL_X or err_a > TOL_A:
            fail("case %d misses its true position" % index)
    print("physics: worst |dX| %.2e periods (limit %.0e), worst |dA| %.2e (limit %.0e)"
          % (worst_x, TOL_X, worst_a, TOL_A), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Generate alp scan cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.startswith("case_") and name.endswith(".hex"):
            os.remove(os.path.join(args.out, name))
    cases = build(args.out, args.seed)
    check_physics(cases)
    print("gen_cases: %d cases written to %s" % (len(cases), args.out), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
