#!/usr/bin/env python3
# ============================================================================
# gen_unit_vectors.py : stimulus and expected results for operator benches
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import tmb_fp  # noqa: E402

# ----------------------------------------------------------------------------
# Operand sources
# ----------------------------------------------------------------------------

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000,
    0x3F000000, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF,
    0x7FBFFFFF, 0x1F800000, 0x5F800000, 0x20000000, 0x1F000000,
]


def near_exponent(rng, low, high):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def operand(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice(SPECIALS)
    if pick < 0.40:
        return rng.getrandbits(32)
    return near_exponent(rng, 100, 154)


def close_pair(rng):
    a = near_exponent(rng, 1, 254)
    exponent = max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-2, 2)))
    man = (a & 0x7FFFFF) ^ (rng.getrandbits(rng.randint(1, 23)))
    b = (rng.getrandbits(1) << 31) | (exponent << 23) | (man & 0x7FFFFF)
    return a, b


def product_edge_pair(rng):
    a = near_exponent(rng, 1, 254)
    exp_a = (a >> 23) & 0xFF
    target = rng.choice([0, 1, 2, 126, 127, 128, 253, 254, 255])
    exp_b = max(1, min(254, target - exp_a + 127 + rng.randint(-1, 1)))
    b = (rng.getrandbits(1) << 31) | (exp_b << 23) | rng.getrandbits(23)
    return a, b


def with_low_noise(rng, b):
    return (b & 0xFFFF0000) | rng.getrandbits(16)


# ----------------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------------

def mul_vectors(rng, count):
    pairs = [(x, z) for x in SPECIALS for z in SPECIALS]
    for _ in range(count):
        kind = rng.random()
        if kind < 0.2:
            pairs.append(product_edge_pair(rng))
        else:
            pairs.append((operand(rng), operand(rng)))
    lines = []
    for a, b in pairs:
        if rng.random() < 0.5:
            b = with_low_noise(rng, b)
        full = tmb_fp.f32_mul(a, b)
        short = tmb_fp.f32_mul(a, b & 0xFFFF0000)
        lines.append(f"{a:08x} {b:08x} {full:08x} {short:08x}")
    return lines


def add_vectors(rng, count):
    cases = [(x, z, s) for x in SPECIALS for z in SPECIALS for s in (0, 1)]
    for _ in range(count):
        kind = rng.random()
        if kind < 0.4:
            a, b = close_pair(rng)
        else:
            a, b = operand(rng), operand(rng)
        cases.append((a, b, rng.getrandbits(1)))
    lines = []
    for a, b, sub in cases:
        result = tmb_fp.f32_sub(a, b) if sub else tmb_fp.f32_add(a, b)
        lines.append(f"{a:08x} {b:08x} {sub:08x} {result:08x}")
    return lines


def exp_vectors(rng, count):
    inputs = list(SPECIALS)
    inputs += [x << 16 for x in range(0x10000)]
    for _ in range(count):
        kind = rng.random()
        if kind < 0.5:
            inputs.append(near_exponent(rng, 90, 134))
        else:
            inputs.append(operand(rng))
    lines = []
    for a in inputs:
        full = tmb_fp.f32_exp(a)
        short = tmb_fp.f32_exp(a & 0xFFFF0000)
        lines.append(f"{a:08x} {full:08x} {short:08x}")
    return lines


def recip_vectors(rng, count):
    inputs = list(SPECIALS)
    inputs += [x << 16 for x in range(0x10000)]
    inputs += [near_exponent(rng, 250, 254) for _ in range(1000)]
    inputs += [operand(rng) for _ in range(count)]
    return [f"{a:08x} {tmb_fp.f32_recip(a):08x}" for a in inputs]


GENERATORS = {
    "mul": mul_vectors,
    "add": add_vectors,
    "exp": exp_vectors,
    "recip": recip_vectors,
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("operator", choices=sorted(GENERATORS))
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = GENERATORS[args.operator](rng, args.count)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors written to {args.output}")


if __name__ == "__main__":
    main()
