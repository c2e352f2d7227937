# ============================================================================
# tmb_fp.py : bit-exact FP32 and BF16 arithmetic of the engine
# ============================================================================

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
