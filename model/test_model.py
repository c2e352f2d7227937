#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the engine's reference model
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import tmb_fp
import tmb_model
from tmb_fp import bf16_to_f32, f32_add, f32_mul, f32_sub, f32_to_bf16, f32_to_float

TOKENS = 2048
CHANNELS = 32
CASE = {}


# ----------------------------------------------------------------------------
# Case: one sequence of two passes
# ----------------------------------------------------------------------------

def case():
    if not CASE:
        rng = random.Random(7)
        passes = [gen_vectors.make_pass(rng) for _ in range(2)]
        fwd, rev, ckpt = [], [], []
        for data in passes:
            beats = tmb_model.encode_pass(data)
            fwd += beats[0]
            rev += beats[1]
            ckpt += beats[2]
        CASE["passes"] = passes
        CASE["streams"] = (fwd, rev, ckpt)
        CASE["grad"] = tmb_model.run(fwd, rev, ckpt)
    return CASE


def grad_fields(beats):
    """Per pass: gk[channel][token], gv[channel][token], gu[channel], gw[channel]."""
    results = []
    for start in range(0, len(beats), 4100):
        gk = [[None] * TOKENS for _ in range(CHANNELS)]
        gv = [[None] * TOKENS for _ in range(CHANNELS)]
        for number in range(4096):
            word = beats[start + number].data
            chunk = 31 - number // 128
            step = 63 - (number % 128) // 2
            half = number % 2
            for lane in range(16):
                channel = 16 * half + lane
                gk[channel][64 * chunk + step] = (word >> (32 * lane)) & 0xFFFF
                gv[channel][64 * chunk + step] = (word >> (32 * lane + 16)) & 0xFFFF
        gu = [None] * CHANNELS
        gw = [None] * CHANNELS
        for beat in range(4):
            word = beats[start + 4096 + beat].data
            for lane in range(8):
                gw[4 * lane + beat] = (word >> (64 * lane)) & 0xFFFFFFFF
                gu[4 * lane + beat] = (word >> (64 * lane + 32)) & 0xFFFFFFFF
        results.append((gk, gv, gu, gw))
    return results


# ----------------------------------------------------------------------------
# Float64 evaluation of the recurrence
# ----------------------------------------------------------------------------

def float_channel(data, channel):
    d = math.exp(f32_to_float(data.w[channel]))
    e = math.exp(f32_to_float(data.u[channel]))
    k = [f32_to_float(bf16_to_f32(x)) for x in data.rev_k[channel]]
    v = [f32_to_float(bf16_to_f32(x)) for x in data.rev_v[channel]]
    gy = [f32_to_float(bf16_to_f32(x)) for x in data.rev_gy[channel]]

    a_prev, b_prev = [0.0] * TOKENS, [0.0] * TOKENS
    for chunk in range(32):
        a = f32_to_float(data.ckpt_a[chunk][channel])
        b = f32_to_float(data.ckpt_b[chunk][channel])
        for t in range(64 * chunk, 64 * chunk + 64):
            a_prev[t], b_prev[t] = a, b
            a = d * a + math.exp(k[t]) * v[t]
            b = d * b + math.exp(k[t])

    gk, gv = [0.0] * TOKENS, [0.0] * TOKENS
    ga = gb = gu = sw = 0.0
    gu_size = sw_size = 0.0
    for t in range(TOKENS - 1, -1, -1):
        x = math.exp(k[t])
        q = e * x
        r = 1.0 / (b_prev[t] + q)
        y = (a_prev[t] + q * v[t]) * r
        g1 = gy[t] * r
        g2 = g1 * y
        h = q * g1
        gv[t] = h + x * ga
        gk[t] = h * (v[t] - y) + x * (ga * v[t] + gb)
        gu += h * (v[t] - y)
        sw += ga * a_prev[t] + gb * b_prev[t]
        gu_size += abs(h * (v[t] - y))
        sw_size += abs(ga * a_prev[t]) + abs(gb * b_prev[t])
        ga, gb = d * ga + g1, d * gb - g2
    return gk, gv, gu, d * sw, gu_size, d * sw_size


def test_float64():
    state = case()
    results = grad_fields(state["grad"])
    for data, (gk, gv, gu, gw) in zip(state["passes"], results):
        for channel in range(CHANNELS):
            ref_gk, ref_gv, ref_gu, ref_gw, gu_size, gw_size = float_channel(data, channel)
            scale = max(abs(x) for x in ref_gk + ref_gv)
            for t in range(TOKENS):
                for model, ref in ((gk[channel][t], ref_gk[t]), (gv[channel][t], ref_gv[t])):
                    value = f32_to_float(bf16_to_f32(model))
                    assert abs(value - ref) <= 2 ** -7 * abs(ref) + 1e-4 * scale, (channel, t)
            assert abs(f32_to_float(gu[channel]) - ref_gu) <= 1e-4 * gu_size, channel
            assert abs(f32_to_float(gw[channel]) - ref_gw) <= 1e-4 * gw_size, channel


# ----------------------------------------------------------------------------
# Bit-exact evaluation per channel, without chunks or beats
# ----------------------------------------------------------------------------

def exact_channel(data, channel):
    d = tmb_fp.f32_exp(data.w[channel])
    e = tmb_fp.f32_exp(data.u[channel])
    k = [bf16_to_f32(x) for x in data.rev_k[channel]]
    v = [bf16_to_f32(x) for x in data.rev_v[channel]]
    gy = [bf16_to_f32(x) for x in data.rev_gy[channel]]

    # States before each token, from zero, as the checkpoints were made
    a_prev, b_prev = [0] * TOKENS, [0] * TOKENS
    a = b = 0
    for t in range(TOKENS):
        a_prev[t], b_prev[t] = a, b
        x = tmb_fp.f32_exp(k[t])
        a = f32_add(f32_mul(d, a), f32_mul(x, v[t]))
        b = f32_add(f32_mul(d, b), x)

    gk, gv = [0] * TOKENS, [0] * TOKENS
    ga = gb = gu = sw = 0
    for t in range(TOKENS - 1, -1, -1):
        x = tmb_fp.f32_exp(k[t])
        q = f32_mul(e, x)
        r = tmb_fp.f32_recip(f32_add(b_prev[t], q))
        y = f32_mul(f32_add(a_prev[t], f32_mul(q, v[t])), r)
        g1 = f32_mul(gy[t], r)
        g2 = f32_mul(g1, y)
        h = f32_mul(q, g1)
        hvy = f32_mul(h, f32_sub(v[t], y))
        gv[t] = f32_to_bf16(f32_add(h, f32_mul(x, ga)))
        gk[t] = f32_to_bf16(f32_add(hvy, f32_mul(x, f32_add(f32_mul(ga, v[t]), gb))))
        gu = f32_add(gu, hvy)
        sw = f32_add(sw, f32_add(f32_mul(ga, a_prev[t]), f32_mul(gb, b_prev[t])))
        ga, gb = f32_add(f32_mul(d, ga), g1), f32_sub(f32_mul(d, gb), g2)
    return gk, gv, gu, f32_mul(d, sw)


def test_bit_exact():
    state = case()
    results = grad_fields(state["grad"])
    for data, (gk, gv, gu, gw) in zip(state["passes"], results):
        for channel in range(CHANNELS):
            ref_gk, ref_gv, ref_gu, ref_gw = exact_channel(data, channel)
            assert gk[channel] == ref_gk, channel
            assert gv[channel] == ref_gv, channel
            assert gu[channel] == ref_gu, channel
            assert gw[channel] == ref_gw, channel


# ----------------------------------------------------------------------------
# Stream framing and tile enables
# ----------------------------------------------------------------------------

def test_framing():
    grad = case()["grad"]
    assert len(grad) == 2 * 4100
    for number, beat in enumerate(grad):
        in_pass = number % 4100
        assert beat.user == (in_pass >= 4096), number
        assert beat.last == (in_pass == 4099), number
        assert beat.data >> 512 == 0, number
    for value in grad[0].data, grad[4096].data:
        assert value != 0


def test_round_trip():
    fwd, rev, ckpt = case()["streams"]
    data = case()["passes"][1]
    decoded = tmb_model.decode_pass(fwd[4096:], rev[4096:], ckpt[528:])
    assert decoded.fwd_k == data.fwd_k and decoded.rev_gy == data.rev_gy
    assert decoded.w == data.w and decoded.u == data.u
    assert decoded.ckpt_a == data.ckpt_a and decoded.ckpt_b == data.ckpt_b


def test_tlast_error():
    fwd, rev, ckpt = case()["streams"]
    early = list(ckpt[:528])
    early[100] = early[100]._replace(last=1)
    for beats in (early, ckpt[:527] + [ckpt[527]._replace(last=0)]):
        try:
            tmb_model.decode_pass(fwd[:4096], rev[:4096], beats)
        except ValueError:
            continue
        assert False, "TLAST error not found"


def test_tile_enables():
    grad = case()["grad"]
    enables = 0x21
    masked = tmb_model.mask_tiles(grad, enables)
    for number in (0, 1, 4097, 4099, 4100 + 37):
        word = masked[number].data
        in_pass = number % 4100
        for tile in range(8):
            if in_pass >= 4096:
                part = (word >> (64 * tile)) & ((1 << 64) - 1)
                full = (grad[number].data >> (64 * tile)) & ((1 << 64) - 1)
            elif in_pass % 2 == tile // 4:
                part = (word >> (128 * (tile % 4))) & ((1 << 128) - 1)
                full = (grad[number].data >> (128 * (tile % 4))) & ((1 << 128) - 1)
            else:
                continue
            assert part == (full if enables >> tile & 1 else 0), (number, tile)
    fwd, rev, ckpt = case()["streams"]
    assert tmb_model.run(fwd, rev, ckpt, enables) == masked


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
            print(f"passed {name}")
