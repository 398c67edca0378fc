"""Bit-exact model of the HOMER-AME arithmetic and of one arc lane word."""

import math

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
MASK32 = 0xFFFFFFFF


# Fields

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 255 and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 255 and fraction_of(x) == 0


def is_zero(x):
    """Zero or subnormal, which reads as zero of the same sign."""
    return exponent_of(x) == 0


def zero(sign):
    return sign << 31


def infinity(sign):
    return (sign << 31) | POS_INF


def round_pack(sign, integer, scale):
    """Round sign * integer * 2**scale to 24 bits (RNE, unbounded exponent), then flush or overflow."""
    length = integer.bit_length()
    shift = length - 24
    if shift > 0:
        mantissa = integer >> shift
        remainder = integer & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (mantissa & 1)):
            mantissa += 1
        if mantissa == 1 << 24:
            mantissa >>= 1
            shift += 1
    else:
        mantissa = integer << -shift
    biased = scale + shift + 23 + 127
    if biased <= 0:
        return zero(sign)
    if biased >= 255:
        return infinity(sign)
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def significand(x):
    """Integer significand m with value m * 2**(e - 150); 0 for a zero."""
    if is_zero(x):
        return 0
    return (1 << 23) | fraction_of(x)


# Add and multiply

def fp_add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign_a = sign_of(a)
    sign_b = sign_of(b)
    if is_inf(a) and is_inf(b):
        return a if sign_a == sign_b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    # exact sum on the smaller operand's grid
    exponent_a = exponent_of(a)
    exponent_b = exponent_of(b)
    grid = min(exponent_a, exponent_b)
    value_a = significand(a) << (exponent_a - grid)
    value_b = significand(b) << (exponent_b - grid)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return zero(sign_a & sign_b)
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), grid - 150)


def fp_sub(a, b):
    return fp_add(a, b ^ SIGN)


def fp_mul(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = sign_of(a) ^ sign_of(b)
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return QNAN
    if is_inf(a) or is_inf(b):
        return infinity(sign)
    if is_zero(a) or is_zero(b):
        return zero(sign)
    product = significand(a) * significand(b)
    return round_pack(sign, product, exponent_of(a) + exponent_of(b) - 300)


# Compare

def lt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    if is_zero(a) and is_zero(b):
        return False
    magnitude_a = 0 if is_zero(a) else a & 0x7FFFFFFF
    magnitude_b = 0 if is_zero(b) else b & 0x7FFFFFFF
    key_a = -magnitude_a if sign_of(a) and magnitude_a else magnitude_a
    key_b = -magnitude_b if sign_of(b) and magnitude_b else magnitude_b
    return key_a < key_b


def max_floor(g, g_min):
    if is_nan(g) or lt(g, g_min):
        return g_min
    return g


# Seed tables

def seed_recip(index):
    """Reciprocal seed, round(65536 / (257 + 2 index)), value seed / 2**8."""
    divisor = 257 + 2 * index
    return (2 * 65536 + divisor) // (2 * divisor)


def seed_rsqrt_exact(index):
    """256 / sqrt(Mmid) in double precision, before rounding."""
    odd = index >> 6
    j = index & 63
    midpoint = (1.0 + (j + 0.5) / 64.0) * (2.0 if odd else 1.0)
    return 256.0 / math.sqrt(midpoint)


def seed_rsqrt(index):
    """Reciprocal square root seed, index {odd, f[22:17]}, value seed / 2**8."""
    return math.floor(seed_rsqrt_exact(index) + 0.5)


def seed_rsqrt_tie_distance(index):
    """Distance of 256 / sqrt(Mmid) from the nearest rounding tie."""
    value = seed_rsqrt_exact(index)
    return abs(value - math.floor(value) - 0.5)


# Reciprocal

def recip_newton(mantissa, x0):
    """Two Newton steps from seed x0 for m = 2**23 | f; returns (p0, x1, p1, x2), x2 at scale 2**-30.

    Only integer products, differences and shifts, so it also runs on numpy arrays.
    """
    p0 = mantissa * x0
    e0 = (1 << 32) - p0
    x1 = (x0 * e0) >> 21
    p1 = mantissa * x1
    e1 = (1 << 42) - p1
    x2 = (x1 * e1) >> 29
    return p0, x1, p1, x2


def recip(x):
    sign = sign_of(x)
    exponent = exponent_of(x)
    fraction = fraction_of(x)
    if exponent == 255:
        return QNAN if fraction else zero(sign)
    if exponent == 0:
        return infinity(sign)
    if fraction == 0:
        result_exponent = 254 - exponent
        if result_exponent <= 0:
            return zero(sign)
        return (sign << 31) | (result_exponent << 23)

    x2 = recip_newton((1 << 23) | fraction, seed_recip(fraction >> 16))[3]
    result_exponent = 253 - exponent
    while x2 < (1 << 29):
        x2 <<= 1
        result_exponent -= 1

    # round at bit 6
    mantissa = x2 >> 6
    guard = (x2 >> 5) & 1
    sticky = 1 if x2 & 0x1F else 0
    if guard and (sticky or (mantissa & 1)):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        result_exponent += 1
    if result_exponent <= 0:
        return zero(sign)
    return (sign << 31) | (result_exponent << 23) | (mantissa & 0x7FFFFF)


# Square root

def sqrt_newton(mantissa_m, r0):
    """Two Newton steps on 1/sqrt(M) from seed r0 and the product M * r2.

    Returns (p0, r1, p1, r2, y), y at scale 2**-53. Only integer products,
    differences and shifts, so it also runs on numpy arrays.
    """
    q0 = r0 * r0
    p0 = mantissa_m * q0
    e0 = 3 * (1 << 39) - p0
    r1 = (r0 * e0) >> 30
    q1 = (r1 * r1) >> 6
    p1 = (mantissa_m * q1) >> 13
    e1 = 3 * (1 << 40) - p1
    r2 = (r1 * e1) >> 29
    y = mantissa_m * r2
    return p0, r1, p1, r2, y


def sqrt_operands(exponent, fraction):
    """M, result exponent and seed index of a positive normal operand."""
    odd = 1 if (exponent & 1) == 0 else 0
    mantissa = (1 << 23) | fraction
    mantissa_m = mantissa << 1 if odd else mantissa
    result_exponent = (exponent + 126) // 2 if odd else (exponent + 127) // 2
    index = (odd << 6) | (fraction >> 17)
    return mantissa_m, result_exponent, index


def sqrt(x):
    sign = sign_of(x)
    exponent = exponent_of(x)
    fraction = fraction_of(x)
    if is_nan(x):
        return QNAN
    if sign and exponent == 0:
        return zero(1)
    if sign:
        return QNAN
    if exponent == 0:
        return zero(0)
    if exponent == 255:
        return POS_INF

    mantissa_m, result_exponent, index = sqrt_operands(exponent, fraction)
    y = sqrt_newton(mantissa_m, seed_rsqrt(index))[4]
    if y < (1 << 53):
        y <<= 1
        result_exponent -= 1

    # round at bit 30
    mantissa = y >> 30
    guard = (y >> 29) & 1
    sticky = 1 if y & ((1 << 29) - 1) else 0
    if guard and (sticky or (mantissa & 1)):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        result_exponent += 1
    return (result_exponent << 23) | (mantissa & 0x7FFFFF)


# Lane computation

def pack_params(i_th, a, p_inv, u_inv):
    return (i_th << 96) | (a << 64) | (p_inv << 32) | u_inv


def unpack_params(params):
    i_th = (params >> 96) & MASK32
    a = (params >> 64) & MASK32
    p_inv = (params >> 32) & MASK32
    u_inv = params & MASK32
    return i_th, a, p_inv, u_inv


def mayr_step(g, i, a, p_inv):
    conductance = fp_mul(fp_mul(i, i), p_inv)
    term = fp_mul(a, fp_sub(g, conductance))
    return fp_add(conductance, term)


def cassie_step(g, i, a, u_inv):
    conductance = fp_mul(i & 0x7FFFFFFF, u_inv)
    conductance_squared = fp_mul(conductance, conductance)
    g_squared = fp_mul(g, g)
    a_squared = fp_mul(a, a)
    term = fp_mul(a_squared, fp_sub(g_squared, conductance_squared))
    return sqrt(fp_add(conductance_squared, term))


def lane_word(V, R, g, params, g_min, contacts_open):
    """One word of a lane: returns (i, u, g_new, mayr).

    params is the 128-bit word {i_th, a, p_inv, u_inv}. mayr is the branch
    select lt(|i|, i_th), computed for every word. With the contacts closed
    the state is not updated, so g_new is g.
    """
    i_th, a, p_inv, u_inv = unpack_params(params)
    r = recip(g)
    y = recip(fp_add(R, r))
    i = fp_mul(V, y)
    u = fp_mul(i, r)
    mayr = lt(i & 0x7FFFFFFF, i_th)
    if not contacts_open:
        return i, u, g, mayr
    if mayr:
        g_next = mayr_step(g, i, a, p_inv)
    else:
        g_next = cassie_step(g, i, a, u_inv)
    return i, u, max_floor(g_next, g_min), mayr
