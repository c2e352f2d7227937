#!/usr/bin/env python3
# ============================================================================
# check_fp_model.py : model against IEEE FP32 and exact values
# ============================================================================

import argparse
import math
import os
import random
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import tmb_fp  # noqa: E402

MIN_NORMAL = Fraction(2) ** -126
MAX_FINITE = Fraction(2) ** 128 - Fraction(2) ** 104


# ----------------------------------------------------------------------------
# IEEE reference for add, subtract and multiply
# ----------------------------------------------------------------------------

def ieee_operand(bits):
    if (bits >> 23) & 0xFF == 0:
        bits &= 0x80000000
    return np.array([bits], dtype=np.uint32).view(np.float32)


def ieee_result(value):
    if np.isnan(value[0]):
        return tmb_fp.QNAN, False
    bits = int(value.view(np.uint32)[0])
    subnormal = (bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF != 0
    return bits, subnormal


def random_operand(rng):
    if rng.random() < 0.5:
        return rng.getrandbits(32)
    return (rng.getrandbits(1) << 31) | (rng.randint(90, 160) << 23) | rng.getrandbits(23)


def check_basic(rng, count):
    operations = (
        ("add", tmb_fp.f32_add, np.add),
        ("sub", tmb_fp.f32_sub, np.subtract),
        ("mul", tmb_fp.f32_mul, np.multiply),
    )
    failures = 0
    with np.errstate(all="ignore"):
        for name, model, ieee in operations:
            for _ in range(count):
                a = random_operand(rng)
                b = random_operand(rng)
                expected, subnormal = ieee_result(ieee(ieee_operand(a), ieee_operand(b)))
                if subnormal:
                    expected = expected & 0x80000000
                got = model(a, b)
                if got != expected:
                    failures += 1
                    print(f"{name} {a:08x} {b:08x}: model {got:08x}, IEEE {expected:08x}")
    return failures


def nearest_bf16(bits):
    sign, exponent = bits >> 31, (bits >> 23) & 0xFF
    if exponent == 0xFF and bits & 0x7FFFFF:
        return 0x7FC0
    if exponent == 0:
        return sign << 15
    low = bits >> 16
    high = low + 1
    value = abs(value_of(bits))
    low_value = abs(value_of(low << 16))
    high_value = abs(value_of(high << 16)) if (high & 0x7F80) != 0x7F80 else Fraction(2) ** 128
    if value - low_value < high_value - value:
        return low
    if value - low_value > high_value - value:
        return high
    return low if low & 1 == 0 else high


def check_narrowing(rng, count):
    failures = 0
    for _ in range(count):
        bits = random_operand(rng)
        if rng.random() < 0.1:
            bits = (bits & 0xFFFF0000) | 0x8000
        if (bits >> 23) & 0xFF == 0xFF and not bits & 0x7FFFFF:
            continue
        expected = nearest_bf16(bits)
        got = tmb_fp.f32_to_bf16(bits)
        if got != expected:
            failures += 1
            print(f"bf16 {bits:08x}: model {got:04x}, nearest {expected:04x}")
    return failures


# ----------------------------------------------------------------------------
# Accuracy of exp and the reciprocal
# ----------------------------------------------------------------------------

def value_of(bits):
    return Fraction(tmb_fp.f32_to_float(bits))


def ulp_error(result, exact):
    if exact < MIN_NORMAL or exact > MAX_FINITE:
        return None
    scale = math.floor(math.log2(exact))
    if Fraction(2) ** scale > exact:
        scale -= 1
    if Fraction(2) ** (scale + 1) <= exact:
        scale += 1
    return float(abs(abs(value_of(result)) - exact) / Fraction(2) ** (scale - 23))


def exact_exp(bits):
    x = tmb_fp.f32_to_float(bits)
    if x > 89.0 or x < -104.0:
        return None
    return Fraction(math.exp(x))


def exact_recip(bits):
    return abs(1 / value_of(bits))


def accuracy(function, exact, inputs):
    worst = 0.0
    worst_input = None
    total = 0.0
    count = 0
    for bits in inputs:
        if (bits >> 23) & 0xFF in (0x00, 0xFF):
            continue
        reference = exact(bits)
        if reference is None:
            continue
        error = ulp_error(function(bits), reference)
        if error is None:
            continue
        count += 1
        total += error
        if error > worst:
            worst = error
            worst_input = bits
    return worst, worst_input, total / count, count


def recip_every_fraction(rng):
    """Error over every fraction, which is the error over every normal operand."""
    table = tmb_fp.recip_table()
    c0 = np.array([values[0] for values in table], dtype=np.int64)
    c1 = np.array([values[1] for values in table], dtype=np.int64)
    c2 = np.array([values[2] for values in table], dtype=np.int64)
    fraction = np.arange(1, 1 << 23, dtype=np.int64)
    index = fraction >> 16
    rest = fraction & 0xFFFF
    root = rest >> 2
    total = (c0[index] << 26) + ((c1[index] * rest) << 7) + c2[index] * root * root + (1 << 30)
    sig = total >> 31

    # The vector form must agree with the model
    for value in rng.sample(range(1, 1 << 23), 2000):
        if tmb_fp.f32_recip((127 << 23) | value) & 0x7FFFFF != int(sig[value - 1]) & 0x7FFFFF:
            return None
    error = np.abs(sig.astype(np.float64) - 2.0 ** 47 / (2.0 ** 23 + fraction.astype(np.float64)))
    worst = int(error.argmax())
    return float(error[worst]), int(fraction[worst]), float(error.mean()), len(fraction)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bound", type=float, default=1.0, help="largest error allowed, in ulp")
    args = parser.parse_args()

    passed = 0
    failed = 0

    failures = check_basic(random.Random(args.seed), args.count)
    print(f"add, sub, mul: {failures} of {3 * args.count} differ from IEEE FP32 with flushing")
    if failures:
        failed += 1
    else:
        passed += 1

    failures = check_narrowing(random.Random(args.seed), args.count)
    print(f"bf16: {failures} of {args.count} differ from the nearest BF16 value")
    if failures:
        failed += 1
    else:
        passed += 1

    bf16_inputs = [h << 16 for h in range(0x10000)]
    rng = random.Random(args.seed)
    exp_random = [rng.getrandbits(32) for _ in range(args.count)]
    exp_random += [(rng.getrandbits(1) << 31) | (rng.randint(100, 133) << 23) | rng.getrandbits(23)
                   for _ in range(args.count)]
    rng = random.Random(args.seed)
    recip_random = [rng.getrandbits(32) for _ in range(2 * args.count)]

    checks = (
        ("exp, every BF16 input", tmb_fp.f32_exp, exact_exp, bf16_inputs),
        ("exp, random FP32", tmb_fp.f32_exp, exact_exp, exp_random),
        ("recip, every BF16 input", tmb_fp.f32_recip, exact_recip, bf16_inputs),
        ("recip, random FP32", tmb_fp.f32_recip, exact_recip, recip_random),
    )
    for name, function, exact, inputs in checks:
        worst, worst_input, mean, count = accuracy(function, exact, inputs)
        print(f"{name}: {count} inputs, largest error {worst:.3f} ulp at {worst_input:08x}, mean {mean:.3f} ulp")
        if worst < args.bound:
            passed += 1
        else:
            failed += 1

    every = recip_every_fraction(random.Random(args.seed))
    if every is None:
        print("recip, every fraction: vector form differs from the model")
        failed += 1
    else:
        worst, worst_fraction, mean, count = every
        print(f"recip, every fraction: {count} fractions, largest error {worst:.3f} ulp at {worst_fraction:06x}, mean {mean:.3f} ulp")
        if worst < args.bound:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
