# ============================================================================
# tmb_fp.py : bit-exact FP32 and BF16 arithmetic of the engine
# ============================================================================

import decimal
import struct

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0
ONE = 0x3F800000
SIGN = 0x80000000
POS_INF = 0x7F800000


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------

def _fields(a):
    return (a >> 31) & 1, (a >> 23) & 0xFF, a & 0x7FFFFF


def _is_nan(a):
    return (a >> 23) & 0xFF == 0xFF and a & 0x7FFFFF != 0


def _is_inf(a):
    return (a >> 23) & 0xFF == 0xFF and a & 0x7FFFFF == 0


def _is_zero(a):
    return (a >> 23) & 0xFF == 0


def _signed_zero(sign):
    return sign << 31


def _signed_inf(sign):
    return (sign << 31) | POS_INF


def _round_pack(sign, sig, scale):
    """Round sign * sig * 2**scale (sig > 0) to FP32, nearest even, with flush."""
    bits = sig.bit_length()
    if bits > 24:
        shift = bits - 24
        kept = sig >> shift
        rest = sig & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = sig << (24 - bits)
        scale -= 24 - bits
    exponent = scale + 150
    if exponent <= 0:
        return _signed_zero(sign)
    if exponent >= 255:
        return _signed_inf(sign)
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Conversions
# ----------------------------------------------------------------------------

def f32_from_float(x):
    try:
        return struct.unpack("<I", struct.pack("<f", x))[0]
    except OverflowError:
        return _signed_inf(1 if x < 0 else 0)


def f32_to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


def bf16_to_f32(h):
    return (h & 0xFFFF) << 16


def f32_to_bf16(a):
    sign, exponent, _ = _fields(a)
    if _is_nan(a):
        return BF16_QNAN
    if exponent == 0:
        return sign << 15
    high = a >> 16
    low = a & 0xFFFF
    if low > 0x8000 or (low == 0x8000 and high & 1):
        high += 1
    return high


# ----------------------------------------------------------------------------
# Add, subtract, multiply
# ----------------------------------------------------------------------------

def f32_add(a, b):
    sign_a, exp_a, man_a = _fields(a)
    sign_b, exp_b, man_b = _fields(b)

    if _is_nan(a) or _is_nan(b):
        return QNAN
    if _is_inf(a) and _is_inf(b):
        return a if sign_a == sign_b else QNAN
    if _is_inf(a):
        return a
    if _is_inf(b):
        return b
    if exp_a == 0 and exp_b == 0:
        return _signed_zero(sign_a & sign_b)
    if exp_a == 0:
        return b
    if exp_b == 0:
        return a

    sig_a = (1 << 23) | man_a
    sig_b = (1 << 23) | man_b
    base = min(exp_a, exp_b)
    value_a = (sig_a << (exp_a - base)) * (-1 if sign_a else 1)
    value_b = (sig_b << (exp_b - base)) * (-1 if sign_b else 1)
    total = value_a + value_b
    if total == 0:
        return 0
    return _round_pack(1 if total < 0 else 0, abs(total), base - 150)


def f32_sub(a, b):
    return f32_add(a, b ^ SIGN)


def f32_mul(a, b):
    sign_a, exp_a, man_a = _fields(a)
    sign_b, exp_b, man_b = _fields(b)
    sign = sign_a ^ sign_b

    if _is_nan(a) or _is_nan(b):
        return QNAN
    if (_is_inf(a) and _is_zero(b)) or (_is_zero(a) and _is_inf(b)):
        return QNAN
    if _is_inf(a) or _is_inf(b):
        return _signed_inf(sign)
    if exp_a == 0 or exp_b == 0:
        return _signed_zero(sign)

    sig_a = (1 << 23) | man_a
    sig_b = (1 << 23) | man_b
    return _round_pack(sign, sig_a * sig_b, exp_a + exp_b - 300)


# ----------------------------------------------------------------------------
# Quadratic tables
# ----------------------------------------------------------------------------

# Each interval [x0, x0 + h) of a function g gets c0 + c1 r + c2 r^2, with
# r = x - x0. The coefficients come from decimal arithmetic at 50 digits so
# that every machine builds the same table. c2 interpolates g at the three
# Chebyshev nodes, c1 interpolates g - c2 r^2 at the two Chebyshev nodes, and
# c0 is the middle of the range of g(x0 + r) - c1 r1 - c2 r2^2 over 33 even
# points r, where r1 and r2 take r and r less one step of the truncated
# operand that the hardware multiplies. Each coefficient is rounded to its
# fixed-point step, half away from zero, before the next one is fitted.

_decimal_context = decimal.Context(prec=50, rounding=decimal.ROUND_HALF_EVEN)


def _to_fixed(value, bits):
    scaled = value * (decimal.Decimal(2) ** bits)
    return int(scaled.to_integral_value(rounding=decimal.ROUND_HALF_UP, context=_decimal_context))


def _fit_quadratic(g, x0, h, c0_bits, c1_bits, c2_bits, linear_step, square_step):
    d = decimal.Decimal
    with decimal.localcontext(_decimal_context):
        half = h / 2
        root3 = d(3).sqrt() / 2
        root2 = d(2).sqrt() / 2

        nodes = [half * (1 - root3), half, half * (1 + root3)]
        values = [g(x0 + r) for r in nodes]
        slope_01 = (values[1] - values[0]) / (nodes[1] - nodes[0])
        slope_12 = (values[2] - values[1]) / (nodes[2] - nodes[1])
        c2 = (slope_12 - slope_01) / (nodes[2] - nodes[0])
        fixed_c2 = _to_fixed(c2, c2_bits)
        q2 = d(fixed_c2) / (d(2) ** c2_bits)

        nodes = [half * (1 - root2), half * (1 + root2)]
        values = [g(x0 + r) - q2 * r * r for r in nodes]
        c1 = (values[1] - values[0]) / (nodes[1] - nodes[0])
        fixed_c1 = _to_fixed(c1, c1_bits)
        q1 = d(fixed_c1) / (d(2) ** c1_bits)

        residue = []
        for k in range(33):
            r = h * k / 32
            value = g(x0 + r)
            for r1 in (r, max(r - linear_step, d(0))):
                for r2 in (r, max(r - square_step, d(0))):
                    residue.append(value - q1 * r1 - q2 * r2 * r2)
        c0 = (max(residue) + min(residue)) / 2
        fixed_c0 = _to_fixed(c0, c0_bits)
    return fixed_c0, fixed_c1, fixed_c2


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

EXP_LOG2E_BITS = 32
EXP_FRACTION_BITS = 28
EXP_INDEX_BITS = 6
EXP_C0_BITS = 28
EXP_C1_BITS = 23
EXP_C2_BITS = 14
EXP_LINEAR_BITS = 20
EXP_SQUARE_BITS = 14


def exp_log2e():
    with decimal.localcontext(_decimal_context):
        value = decimal.Decimal(1) / decimal.Decimal(2).ln()
    return _to_fixed(value, EXP_LOG2E_BITS)


def exp_table():
    d = decimal.Decimal
    h = d(1) / (d(2) ** EXP_INDEX_BITS)

    def power_of_two(x):
        with decimal.localcontext(_decimal_context):
            return (x * d(2).ln()).exp()

    linear_step = d(1) / (d(2) ** (EXP_INDEX_BITS + EXP_LINEAR_BITS))
    square_step = d(1) / (d(2) ** (EXP_INDEX_BITS + EXP_SQUARE_BITS))
    return [_fit_quadratic(power_of_two, i * h, h, EXP_C0_BITS, EXP_C1_BITS, EXP_C2_BITS, linear_step, square_step)
            for i in range(1 << EXP_INDEX_BITS)]


_EXP_LOG2E = exp_log2e()
_EXP_TABLE = exp_table()


def f32_exp(a):
    sign, exponent, man = _fields(a)
    if _is_nan(a):
        return QNAN
    if exponent == 0xFF:
        return 0 if sign else POS_INF
    if exponent == 0:
        return ONE
    if exponent >= 134:
        return 0 if sign else POS_INF

    # t = x log2(e) as a fixed-point number, truncated, one's complement if negative
    product = ((1 << 23) | man) * _EXP_LOG2E
    magnitude = product >> (150 + EXP_LOG2E_BITS - EXP_FRACTION_BITS - exponent)
    t = ~magnitude if sign else magnitude
    integer = t >> EXP_FRACTION_BITS
    fraction = t & ((1 << EXP_FRACTION_BITS) - 1)

    # 2^fraction by the quadratic of its interval, rounded at the last bit
    rest_bits = EXP_FRACTION_BITS - EXP_INDEX_BITS
    index = fraction >> rest_bits
    rest = fraction & ((1 << rest_bits) - 1)
    linear = rest >> (rest_bits - EXP_LINEAR_BITS)
    square = (rest >> (rest_bits - EXP_SQUARE_BITS)) ** 2
    c0, c1, c2 = _EXP_TABLE[index]
    total = (c0 << 26) + ((c1 * linear) << 5) + c2 * square
    sig = (total + (1 << 30)) >> 31

    if sig >> 24:
        sig >>= 1
        integer += 1
    biased = integer + 127
    if biased >= 255:
        return POS_INF
    if biased <= 0:
        return 0
    return (biased << 23) | (sig & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

RECIP_INDEX_BITS = 7
RECIP_C0_BITS = 28
RECIP_C1_BITS = 24
RECIP_C2_BITS = 12
RECIP_SQUARE_BITS = 14


def recip_table():
    d = decimal.Decimal
    h = d(1) / (d(2) ** RECIP_INDEX_BITS)
    linear_step = d(0)
    square_step = d(1) / (d(2) ** (RECIP_INDEX_BITS + RECIP_SQUARE_BITS))

    def twice_inverse(m):
        with decimal.localcontext(_decimal_context):
            return d(2) / m

    return [_fit_quadratic(twice_inverse, 1 + i * h, h, RECIP_C0_BITS, RECIP_C1_BITS, RECIP_C2_BITS, linear_step, square_step)
            for i in range(1 << RECIP_INDEX_BITS)]


_RECIP_TABLE = recip_table()


def f32_recip(a):
    sign, exponent, man = _fields(a)
    if _is_nan(a):
        return QNAN
    if exponent == 0xFF:
        return _signed_zero(sign)
    if exponent == 0:
        return _signed_inf(sign)

    # Powers of two are exact
    if man == 0:
        biased = 254 - exponent
        if biased <= 0:
            return _signed_zero(sign)
        return (sign << 31) | (biased << 23)

    # 2 / m by the quadratic of its interval, rounded at the last bit
    rest_bits = 23 - RECIP_INDEX_BITS
    index = man >> rest_bits
    rest = man & ((1 << rest_bits) - 1)
    square = (rest >> (rest_bits - RECIP_SQUARE_BITS)) ** 2
    c0, c1, c2 = _RECIP_TABLE[index]
    total = (c0 << 26) + ((c1 * rest) << 7) + c2 * square
    sig = (total + (1 << 30)) >> 31

    biased = 253 - exponent
    if biased <= 0:
        return _signed_zero(sign)
    return (sign << 31) | (biased << 23) | (sig & 0x7FFFFF)
