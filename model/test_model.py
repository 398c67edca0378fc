"""Tests of the arithmetic model: arc steps, add and multiply, reciprocal and square root."""

import math
import pathlib
import random
import re
import struct
from fractions import Fraction

import numpy as np
import pytest

import homer_ame_model as model

QNAN = model.QNAN
RTL = pathlib.Path(__file__).resolve().parent.parent / "rtl"


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(word):
    """Value of a binary32 word as a double, subnormals read as zero."""
    if model.is_zero(word):
        return -0.0 if model.sign_of(word) else 0.0
    return struct.unpack("<f", struct.pack("<I", word))[0]


# Arc steps against the closed-form solution

# Largest relative distance from the closed form that the binary32 steps may
# reach. Each step rounds a few times at 2^-24 and its error decays with a or
# a*a. The largest part comes from the rounded a*a, whose error grows with the
# step count n as n a^2n, which peaks near n = 1 / (2 (1 - a)). At a = 0.999
# that peak is about 1e-5 in g, and we see 7e-6.
STEP_TOLERANCE = 2e-5
STEPS = 400

MAYR_CASES = [
    # a, g0 (S), i (A), P0 (W)
    (0.368, 1.0, 10.0, 1.0e4),
    (0.9, 1.0e-4, 30.0, 5.0e3),
    (0.995, 0.5, 50.0, 2.0e4),
    (0.999, 2.0e-3, 5.0, 1.0e3),
]

CASSIE_CASES = [
    # a, g0 (S), i (A), U0 (V)
    (0.368, 20.0, 1000.0, 100.0),
    (0.9, 1.0, 2500.0, 120.0),
    (0.95, 100.0, 800.0, 80.0),
    (0.999, 0.05, 1500.0, 150.0),
]


def run_steps(step, a, g0, current, parameter):
    a_word = bits(a)
    g = bits(g0)
    i_word = bits(current)
    p_word = bits(1.0 / parameter)
    trajectory = []
    for _ in range(STEPS):
        g = step(g, i_word, a_word, p_word)
        trajectory.append(value_of(g))
    return trajectory


def worst_relative(trajectory, exact):
    return max(abs(model_value - exact_value) / exact_value for model_value, exact_value in zip(trajectory, exact))


def mayr_exact(a, g0, current, parameter):
    """g_n = G + a^n (g0 - G), G = i*i/P0, in double from the binary32 inputs."""
    a = value_of(bits(a))
    g0 = value_of(bits(g0))
    current = value_of(bits(current))
    target = current * current * value_of(bits(1.0 / parameter))
    return [target + a ** n * (g0 - target) for n in range(1, STEPS + 1)]


def cassie_exact(a, g0, current, parameter):
    """g_n^2 = G^2 + a^2n (g0^2 - G^2), G = |i|/U0, in double from the binary32 inputs."""
    a = value_of(bits(a))
    g0 = value_of(bits(g0))
    current = value_of(bits(current))
    target = abs(current) * value_of(bits(1.0 / parameter))
    return [math.sqrt(target * target + a ** (2 * n) * (g0 * g0 - target * target)) for n in range(1, STEPS + 1)]


def linear_cassie_step(g, i, a, u_inv):
    """The form that R3 rejected, g' = G + a (g - G), in the model's arithmetic."""
    conductance = model.fp_mul(i & 0x7FFFFFFF, u_inv)
    return model.fp_add(conductance, model.fp_mul(a, model.fp_sub(g, conductance)))


@pytest.mark.parametrize("a, g0, current, parameter", MAYR_CASES)
def test_mayr_tracks_closed_form(a, g0, current, parameter):
    trajectory = run_steps(model.mayr_step, a, g0, current, parameter)
    exact = mayr_exact(a, g0, current, parameter)
    worst = worst_relative(trajectory, exact)
    print(f"Mayr a={a} g0={g0}: worst relative error {worst:.3g} over {STEPS} steps")
    assert worst < STEP_TOLERANCE


@pytest.mark.parametrize("a, g0, current, parameter", CASSIE_CASES)
def test_cassie_tracks_closed_form(a, g0, current, parameter):
    trajectory = run_steps(model.cassie_step, a, g0, current, parameter)
    exact = cassie_exact(a, g0, current, parameter)
    worst = worst_relative(trajectory, exact)
    print(f"Cassie a={a} g0={g0}: worst relative error {worst:.3g} over {STEPS} steps")
    assert worst < STEP_TOLERANCE


@pytest.mark.parametrize("a, g0, current, parameter", CASSIE_CASES)
def test_linear_cassie_form_fails(a, g0, current, parameter):
    trajectory = run_steps(linear_cassie_step, a, g0, current, parameter)
    exact = cassie_exact(a, g0, current, parameter)
    worst = worst_relative(trajectory, exact)
    print(f"linear Cassie a={a} g0={g0}: worst relative error {worst:.3g}")
    assert worst > 100 * STEP_TOLERANCE


def test_first_cassie_step_of_review_case():
    """g = 2G at a = 0.368 gives 1.186 G, not 1.368 G."""
    a = bits(0.368)
    u_inv = bits(0.01)
    current = bits(1000.0)
    target = value_of(model.fp_mul(current, u_inv))
    g = model.cassie_step(bits(2 * target), current, a, u_inv)
    assert value_of(g) / target == pytest.approx(1.186, abs=1e-3)


# Add and multiply against exact rationals

def exact_of(word):
    if model.is_zero(word):
        return Fraction(0)
    magnitude = Fraction((1 << 23) | model.fraction_of(word)) * Fraction(2) ** (model.exponent_of(word) - 150)
    return -magnitude if model.sign_of(word) else magnitude


def round_fraction(value, zero_sign):
    """Binary32 word of a rational: RNE at 24 bits, unbounded exponent, then flush or overflow."""
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    integer = round(magnitude / Fraction(2) ** (exponent - 23))
    if integer == 1 << 24:
        integer = 1 << 23
        exponent += 1
    biased = exponent + 127
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (integer & 0x7FFFFF)


def reference_add(a, b):
    if model.is_nan(a) or model.is_nan(b):
        return QNAN
    if model.is_inf(a) and model.is_inf(b):
        return a if a == b else QNAN
    if model.is_inf(a):
        return a
    if model.is_inf(b):
        return b
    return round_fraction(exact_of(a) + exact_of(b), model.sign_of(a) & model.sign_of(b))


def reference_mul(a, b):
    if model.is_nan(a) or model.is_nan(b):
        return QNAN
    sign = model.sign_of(a) ^ model.sign_of(b)
    if model.is_inf(a) or model.is_inf(b):
        if model.is_zero(a) or model.is_zero(b):
            return QNAN
        return (sign << 31) | 0x7F800000
    product = exact_of(a) * exact_of(b)
    if product == 0:
        return sign << 31
    return round_fraction(product, sign)


SPECIAL = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000,
    0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x3F800000, 0xBF800000,
    0x3F800001, 0x3F7FFFFF, 0x40000000, 0x33800000, 0x4B800000,
]


def random_word(generator):
    kind = generator.randrange(4)
    if kind == 0:
        return generator.getrandbits(32)
    if kind == 1:
        return (generator.getrandbits(1) << 31) | (generator.randint(1, 8) << 23) | generator.getrandbits(23)
    if kind == 2:
        return (generator.getrandbits(1) << 31) | (generator.randint(246, 254) << 23) | generator.getrandbits(23)
    return (generator.getrandbits(1) << 31) | (generator.randint(100, 154) << 23) | generator.getrandbits(23)


def operand_pairs(count, seed):
    generator = random.Random(seed)
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]
    for _ in range(count):
        a = random_word(generator)
        b = random_word(generator)
        pairs.append((a, b))
        # near cancellation and close exponents
        pairs.append((a, (a ^ 0x80000000) + generator.randint(-3, 3) & 0xFFFFFFFF))
        pairs.append((a, (a & 0xFF800000) - (generator.randint(0, 26) << 23) & 0xFFFFFFFF | generator.getrandbits(23)))
    return pairs


def test_add_against_fractions():
    for a, b in operand_pairs(3000, 11):
        assert model.fp_add(a, b) == reference_add(a, b), f"{a:08x} + {b:08x}"
        assert model.fp_sub(a, b) == reference_add(a, b ^ 0x80000000), f"{a:08x} - {b:08x}"


def test_mul_against_fractions():
    for a, b in operand_pairs(3000, 12):
        assert model.fp_mul(a, b) == reference_mul(a, b), f"{a:08x} * {b:08x}"


@pytest.mark.parametrize("a, b, expected", [
    (0x3F800000, 0xBF800000, 0x00000000),  # x + (-x) = +0
    (0x80000000, 0x80000000, 0x80000000),  # (-0) + (-0) = -0
    (0x80000000, 0x00000000, 0x00000000),
    (0x807FFFFF, 0x80000001, 0x80000000),  # subnormals read as -0
    (0x7F800000, 0xFF800000, QNAN),  # inf - inf
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7FA00000, 0x3F800000, QNAN),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),  # max + half an ulp, a tie to even, rounds up to inf
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),  # just below the tie
    (0x00C00000, 0x80A00000, 0x00000000),  # 1.5 - 1.25 at 2^-126 flushes to +0
    (0x80C00000, 0x00A00000, 0x80000000),  # the same, negative, flushes to -0
    (0x01000000, 0x80800000, 0x00800000),  # 2^-125 - 2^-126 stays normal
])
def test_add_special_cases(a, b, expected):
    assert model.fp_add(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    (0x00000000, 0x7F800000, QNAN),  # 0 * inf
    (0x80000000, 0x3F800000, 0x80000000),
    (0x80000000, 0x80000000, 0x00000000),
    (0xFF800000, 0x40000000, 0xFF800000),
    (0xFF800000, 0x80000001, QNAN),  # a subnormal is zero
    (0x7F000000, 0x40000000, 0x7F800000),  # 2^127 * 2 overflows
    (0x00800000, 0x3F000000, 0x00000000),  # 2^-127 flushes
    (0x80800000, 0x3F000000, 0x80000000),
    (0x00800000, 0x3F7FFFFF, 0x00000000),  # 2^-126 (1 - 2^-24) needs no rounding and flushes
    (0x00800001, 0x3F7FFFFE, 0x00800000),  # 2^-126 (1 - 2^-46) rounds up to 2^-126 and is kept
    (0x3F800001, 0x3F800001, 0x3F800002),
])
def test_mul_special_cases(a, b, expected):
    assert model.fp_mul(a, b) == expected


def test_compare():
    generator = random.Random(13)
    words = SPECIAL + [generator.getrandbits(32) for _ in range(300)]
    for a in words:
        for b in words[:60]:
            if model.is_nan(a) or model.is_nan(b):
                expected = False
            else:
                expected = value_of(a) < value_of(b)
            assert model.lt(a, b) == expected, f"{a:08x} < {b:08x}"
    assert not model.lt(0x80000000, 0x00000000)
    assert not model.lt(0x807FFFFF, 0x00000001)
    assert model.max_floor(QNAN, 0x0DA24260) == 0x0DA24260
    assert model.max_floor(0x00000000, 0x0DA24260) == 0x0DA24260
    assert model.max_floor(0x3F800000, 0x0DA24260) == 0x3F800000


# Reciprocal and square root, exhaustive over the fraction

FRACTIONS = np.arange(1 << 23, dtype=np.int64)


def round_at(value, shift):
    """RNE of the integer array at bit shift; returns the rounded mantissa."""
    mantissa = value >> shift
    guard = (value >> (shift - 1)) & 1
    sticky = (value & ((1 << (shift - 1)) - 1)) != 0
    return mantissa + (guard & (sticky | (mantissa & 1)).astype(np.int64))


def test_recip_exhaustive():
    fractions = FRACTIONS[1:]
    mantissa = (1 << 23) | fractions
    seeds = np.array([model.seed_recip(index) for index in range(128)], dtype=np.int64)
    p0, x1, p1, x2 = model.recip_newton(mantissa, seeds[fractions >> 16])

    # ranges that the hardware relies on
    assert int(p0.max()) < 1 << 32
    assert int(x1.max()) < 1 << 18
    difference = (1 << 41) - p1
    assert int(difference.min()) >= 1 and int(difference.max()) < 1 << 27

    # normalization and carry
    assert int(x2.min()) >= 1 << 29
    assert int(x2.max()) < 1 << 30
    rounded = round_at(x2, 6)
    assert int(rounded.max()) < 1 << 24

    # error against 1/m, in units of the result's last place (2^-24 on [0.5, 1))
    error = np.abs(rounded.astype(np.float64) - 2.0 ** 47 / mantissa.astype(np.float64))
    worst = float(error.max())
    print(f"recip: x2 in [{int(x2.min())}, {int(x2.max())}], no carry, worst error {worst:.4f} ulp at f = {int(fractions[error.argmax()]):#08x}")
    assert worst < 1.0

    # the vector result is the model's at one exponent
    sample = np.random.default_rng(5).choice(fractions, 2000)
    for fraction in sample:
        fraction = int(fraction)
        word = model.recip((127 << 23) | fraction)
        assert word == (126 << 23) | (int(rounded[fraction - 1]) & 0x7FFFFF)


def test_sqrt_exhaustive():
    seeds = np.array([model.seed_rsqrt(index) for index in range(128)], dtype=np.int64)
    worst_overall = 0.0
    for odd in (0, 1):
        operand = ((1 << 23) | FRACTIONS) << odd
        index = (odd << 6) | (FRACTIONS >> 17)
        p0, r1, p1, r2, y = model.sqrt_newton(operand, seeds[index])

        # ranges that the hardware relies on
        assert int(p0.max()) < 3 << 39
        assert int(r1.max()) < 1 << 18
        difference = (1 << 40) - p1
        assert int(difference.min()) >= 1 and int(difference.max()) < 1 << 28
        assert int(r2.max()) < 1 << 30

        # y >= 2^53 but for M = 1, and y < 2^54
        low = y < (1 << 53)
        assert int(y.max()) < 1 << 54
        if odd:
            assert not low.any()
        else:
            assert list(np.flatnonzero(low)) == [0]
            assert int(y[0]) >= 1 << 52
        normalized = np.where(low, y << 1, y)
        rounded = round_at(normalized, 30)
        carry = rounded == (1 << 24)
        assert list(np.flatnonzero(carry)) == ([] if odd else [0])

        # error against sqrt(M), in units of the last place (2^-23 on [1, 2))
        result = np.where(carry, 1 << 23, rounded).astype(np.float64) * np.where(low & ~carry, 0.5, 1.0)
        error = np.abs(result - np.sqrt(operand.astype(np.float64) / 2.0 ** 23) * 2.0 ** 23)
        worst = float(error.max())
        worst_overall = max(worst_overall, worst)
        print(f"sqrt odd={odd}: worst error {worst:.4f} ulp at f = {int(error.argmax()):#08x}")

        exponent = 128 if odd else 127
        sample = np.random.default_rng(6 + odd).choice(FRACTIONS, 2000)
        for fraction in list(sample) + [0]:
            fraction = int(fraction)
            word = model.sqrt((exponent << 23) | fraction)
            expected_exponent = 127 + (0 if carry[fraction] else int(low[fraction]) * -1)
            expected = (expected_exponent << 23) | (int(rounded[fraction]) & 0x7FFFFF)
            assert word == expected
    assert worst_overall < 1.0


def test_rsqrt_seed_ties():
    assert min(model.seed_rsqrt_tie_distance(index) for index in range(128)) > 1e-9


@pytest.mark.parametrize("x, expected", [
    (0x00000000, 0x7F800000),
    (0x80000000, 0xFF800000),
    (0x807FFFFF, 0xFF800000),  # subnormal reads as -0
    (0x7F800000, 0x00000000),
    (0xFF800000, 0x80000000),
    (0x7FC00001, QNAN),
    (0x3F800000, 0x3F800000),
    (0xC0000000, 0xBF000000),
    (0x7F000000, 0x00000000),  # 2^-127 flushes
    (0x7E800000, 0x00800000),  # 2^-126
    (0x00800000, 0x7E800000),
    (0x7F7FFFFF, 0x00000000),
    (0xFEFFFFFF, 0x80000000),  # just above 2^-127 in magnitude, flushed
    (0xFE7FFFFF, 0x80800000),  # just above 2^-126, kept
    (0x40400000, 0x3EAAAAAB),  # 1/3
])
def test_recip_special_cases(x, expected):
    assert model.recip(x) == expected


@pytest.mark.parametrize("x, expected", [
    (0x80000000, 0x80000000),
    (0x80000001, 0x80000000),
    (0x00000001, 0x00000000),
    (0x00000000, 0x00000000),
    (0xBF800000, QNAN),
    (0xFF800000, QNAN),
    (0x7F800000, 0x7F800000),
    (0xFFC00000, QNAN),
    (0x3F800000, 0x3F800000),
    (0x40800000, 0x40000000),
    (0x40000000, 0x3FB504F3),  # sqrt 2
    (0x00800000, 0x20000000),  # 2^-126 gives 2^-63
    (0x7F7FFFFF, 0x5F7FFFFF),
])
def test_sqrt_special_cases(x, expected):
    assert model.sqrt(x) == expected


def test_recip_and_sqrt_all_exponents():
    generator = random.Random(17)
    for _ in range(4000):
        word = (generator.randint(1, 254) << 23) | generator.getrandbits(23)
        true_recip = 1.0 / value_of(word)
        result = value_of(model.recip(word))
        if true_recip >= 2.0 ** -126 * (1 + 2.0 ** -22):
            assert abs(result - true_recip) < np.spacing(np.float32(true_recip))
        elif true_recip < 2.0 ** -126:
            assert result == 0.0
        true_root = math.sqrt(value_of(word))
        root = value_of(model.sqrt(word))
        assert abs(root - true_root) < np.spacing(np.float32(true_root))


# Generated seed tables

@pytest.mark.parametrize("name, function", [("fp_recip_seed", model.seed_recip), ("fp_sqrt_seed", model.seed_rsqrt)])
def test_seed_tables_match_rtl(name, function):
    text = (RTL / f"{name}.sv").read_text()
    entries = {int(index): int(seed) for index, seed in re.findall(r"7'd(\d+): seed = 8'd(\d+);", text)}
    assert entries == {index: function(index) for index in range(128)}


# Lane word

G_MIN = 0x0DA24260  # 1e-30


def test_lane_closed_contacts():
    params = model.pack_params(bits(100.0), bits(0.9), bits(1e-4), bits(0.01))
    i, u, g_next, _ = model.lane_word(bits(230.0), bits(2.0), 0x7F800000, params, G_MIN, False)
    assert i == bits(115.0)
    assert u == 0
    assert g_next == 0x7F800000


def test_lane_open_contacts_against_double():
    generator = random.Random(19)
    for _ in range(300):
        V = generator.uniform(-400.0, 400.0)
        R = generator.uniform(0.1, 10.0)
        g = 10 ** generator.uniform(-4, 2)
        i_th = generator.uniform(1.0, 200.0)
        a = generator.uniform(0.3, 0.999)
        p0 = generator.uniform(1e3, 1e5)
        u0 = generator.uniform(30.0, 200.0)
        words = [bits(value) for value in (V, R, g, i_th, a, 1.0 / p0, 1.0 / u0)]
        V, R, g, i_th, a, p_inv, u_inv = [value_of(word) for word in words]
        params = model.pack_params(words[3], words[4], words[5], words[6])
        i, u, g_next, mayr = model.lane_word(words[0], words[1], words[2], params, G_MIN, True)

        current = V / (R + 1.0 / g)
        assert value_of(i) == pytest.approx(current, rel=1e-6)
        assert value_of(u) == pytest.approx(current / g, rel=1e-6)
        if mayr:
            target = current * current * p_inv
            expected = target + a * (g - target)
        else:
            target = abs(current) * u_inv
            expected = math.sqrt(target * target + a * a * (g * g - target * target))
        assert mayr == (abs(value_of(i)) < i_th)
        assert value_of(g_next) == pytest.approx(expected, rel=1e-4, abs=1e-12)


def test_lane_extinguished_pole_stays_finite():
    """After an extinction with V = 0, g decays to g_min and nothing becomes NaN."""
    params = model.pack_params(bits(100.0), bits(0.5), bits(1e-4), bits(0.01))
    g = bits(1e-6)
    for _ in range(300):
        i, u, g, mayr = model.lane_word(0x00000000, bits(1.0), g, params, G_MIN, True)
        assert mayr
        assert not model.is_nan(i) and not model.is_nan(u) and not model.is_nan(g)
    assert g == G_MIN
    assert i == 0 and u == 0
