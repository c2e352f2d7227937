#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : stream vectors of both testbenches
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tmb_model
import tmb_fp
from tmb_fp import SIGN, bf16_to_f32, f32_add, f32_from_float, f32_mul, f32_to_bf16
from tmb_model import CHUNK, CHUNKS, PASS_CHANNELS, PASSES, TILE_CHANNELS, TOKENS, ZERO

SEED = 20480
SEQUENCES = 2
TWO_TILES = 0x21

# ----------------------------------------------------------------------------
# Input values
# ----------------------------------------------------------------------------

def bf16(value):
    return f32_to_bf16(f32_from_float(value))


def bf16_operand(rng, low, high):
    # Zeros of both signs now and then, to cover the signed-zero rules
    pick = rng.random()
    if pick < 1 / 64:
        return 0x0000
    if pick < 2 / 64:
        return 0x8000
    return bf16(rng.uniform(low, high))


def make_pass(rng):
    data = tmb_model.PassData()
    for channel in range(PASS_CHANNELS):

        # Decay factor d = exp(w) within (0.3, 0.999)
        w = f32_from_float(math.log(rng.uniform(0.31, 0.998)))
        u = f32_from_float(rng.uniform(-1.0, 1.0))
        data.w[channel] = w
        data.u[channel] = u

        keys = [bf16(rng.uniform(-4.0, 2.0)) for _ in range(TOKENS)]
        values = [bf16_operand(rng, -2.0, 2.0) for _ in range(TOKENS)]
        grads = [bf16_operand(rng, -2.0, 2.0) for _ in range(TOKENS)]
        data.fwd_k[channel] = keys
        data.fwd_v[channel] = values
        data.rev_k[channel] = list(keys)
        data.rev_v[channel] = list(values)
        data.rev_gy[channel] = grads

        # Checkpoints from the model's own forward run
        d, _ = tmb_model.parameters(w, u)
        ckpt_a, ckpt_b = tmb_model.checkpoints(d, keys, values)
        for chunk in range(CHUNKS):
            data.ckpt_a[chunk][channel] = ckpt_a[chunk]
            data.ckpt_b[chunk][channel] = ckpt_b[chunk]
    return data


# ----------------------------------------------------------------------------
# Special operands
# ----------------------------------------------------------------------------

SPECIAL_SEED = 4099
F32_NEG_INF = 0xFF800000
TIE_CHUNK = 20

# Keys whose exponential is exactly 1.0: zeros, subnormals and tiny values
UNIT_KEYS = [0x0000, 0x8000, 0x0003, 0x8005, 0x0080, 0x8080, 0x2000, 0xA000, 0x3000, 0xB000]

# Keys whose exponential is +0, by the special path and by underflow
NULL_KEYS = [0xFF80, 0xC348, 0xC300, 0xC2C8, 0xC2B4, 0xC2B0]

# Keys that overflow the exponential, by the special path and by the range
HUGE_KEYS = [0x7F80, 0x4348, 0x4300, 0x42C8, 0x42B2]

# Keys whose exponential is finite but has no finite reciprocal
RANGE_KEYS = [0x42AF, 0x42B0, 0x42B1]

# Values with few significand bits, so that sums and products land on ties
SHORT_VALUES = [0x3F80, 0x3FC0, 0x4000, 0x3F81, 0x3F40, 0x4040, 0x3B80, 0x3B00, 0x3C00, 0x3F7F,
                0x4300, 0x3E00, 0x4380]

# Values near the ends of the exponent range
LARGE_VALUES = [0x7F7F, 0x7F40, 0x7F00, 0x7EC0, 0x7E80, 0x7B00, 0x7C00, 0x6000]
SMALL_VALUES = [0x0080, 0x0100, 0x00C0, 0x0180, 0x0400]

# Zeros of both signs and subnormals, which read as zeros
ZERO_VALUES = [0x0000, 0x8000, 0x0001, 0x007F, 0x8040]

# Events at the last tokens of a pass, where an infinity or NaN in the
# carries can spoil only a few results
END_EVENTS = ["gy_inf", "v_nan", "key_special_inf", "key_range_inf", "state_inf",
              "state_range_inf", "state_nan", "den_zero", "carry_inf_small_b",
              "product_inf", "gy_nan", "v_inf"]


def signed(rng, value):
    return value | (0x8000 if rng.random() < 0.5 else 0)


def pick_value(rng, weights):
    pools = [SHORT_VALUES, LARGE_VALUES, SMALL_VALUES, ZERO_VALUES, None]
    pool = rng.choices(pools, weights)[0]
    if pool is None:
        return bf16(rng.uniform(-2.0, 2.0))
    return signed(rng, rng.choice(pool))


def is_finite(value):
    return (value >> 23) & 0xFF != 0xFF


def token_terms(e, a, b, k, v, gy):
    """g1 and g2 of one token, in the order of the reference model."""
    x = tmb_model.exp_bf16(k)
    q = f32_mul(e, x)
    num = f32_add(a, f32_mul(q, bf16_to_f32(v)))
    den = f32_add(b, q)
    r = tmb_fp.f32_recip(den)
    y = f32_mul(num, r)
    g1 = f32_mul(bf16_to_f32(gy), r)
    return g1, f32_mul(g1, y)


class Channel:
    def __init__(self):
        self.w = ZERO
        self.u = ZERO
        self.fwd_k = [0] * TOKENS
        self.fwd_v = [0] * TOKENS
        self.rev_k = [0] * TOKENS
        self.rev_v = [0] * TOKENS
        self.rev_gy = [0] * TOKENS
        self.ckpt_a = [ZERO] * CHUNKS
        self.ckpt_b = [ZERO] * CHUNKS


def zero_decay_channel(rng, w, u, modes, weights, ckpt_pairs, zero_at_checkpoint=False):
    """d = 0, so that the states hold the previous forward token alone and
    the carries the next reverse token alone. Each token gets its own mix of
    operands, drawn again until no carry or state is infinite. With
    zero_at_checkpoint a chunk's first token has a zero value, so that y is
    the checkpoint's a alone."""
    channel = Channel()
    channel.w, channel.u = w, u
    d, e = tmb_model.parameters(w, u)
    for chunk in range(CHUNKS):
        channel.ckpt_a[chunk], channel.ckpt_b[chunk] = rng.choice(ckpt_pairs)

    a, b = ZERO, ZERO
    for token in range(TOKENS):
        for _ in range(200):
            mode = rng.choices(modes, weights)[0]
            if mode == "direct":
                fwd_k, fwd_v = rng.choice(NULL_KEYS), pick_value(rng, [3, 1, 1, 2, 1])
                rev_k = rng.choice(UNIT_KEYS)
                rev_v = pick_value(rng, [4, 1, 1, 2, 1])
                if token % CHUNK == 0 and zero_at_checkpoint:
                    rev_v = signed(rng, rng.choice(ZERO_VALUES))
                gy = pick_value(rng, [4, 2, 1, 2, 1])
            elif mode == "large":
                fwd_k, fwd_v = rng.choice(NULL_KEYS + UNIT_KEYS), pick_value(rng, [2, 2, 0, 1, 1])
                rev_k = rng.choice(UNIT_KEYS)
                rev_v = pick_value(rng, [3, 2, 0, 1, 1])
                gy = pick_value(rng, [1, 6, 0, 1, 0])
            elif mode == "zero_grad":
                fwd_k, fwd_v = bf16(rng.uniform(-4.0, 2.0)), bf16_operand(rng, -2.0, 2.0)
                rev_k = bf16(rng.uniform(0.0, 2.0))
                rev_v = bf16_operand(rng, -2.0, 2.0)
                gy = signed(rng, rng.choice(ZERO_VALUES))
            elif mode == "huge_key":
                fwd_k, fwd_v = rng.choice(NULL_KEYS), pick_value(rng, [1, 0, 1, 1, 1])
                rev_k = rng.choice(RANGE_KEYS)
                rev_v = bf16_operand(rng, -1.5, 1.5)
                gy = bf16_operand(rng, -2.0, 2.0)
            elif mode == "half":
                fwd_k, fwd_v = rng.choice(UNIT_KEYS), pick_value(rng, [4, 0, 1, 1, 2])
                rev_k = rng.choice(UNIT_KEYS)
                rev_v = pick_value(rng, [4, 0, 1, 1, 2])
                gy = pick_value(rng, [3, 0, 1, 1, 3])
            else:
                fwd_k, fwd_v = bf16(rng.uniform(-4.0, 2.0)), bf16_operand(rng, -2.0, 2.0)
                rev_k = bf16(rng.uniform(-4.0, 2.0))
                rev_v = bf16_operand(rng, -2.0, 2.0)
                gy = bf16_operand(rng, -2.0, 2.0)

            # The state of this token comes from the previous forward token
            if token % CHUNK == 0:
                state_a, state_b = channel.ckpt_a[token // CHUNK], channel.ckpt_b[token // CHUNK]
            else:
                state_a, state_b = tmb_model.forward_step(d, a, b, fwd_k, fwd_v)
            g1, g2 = token_terms(e, state_a, state_b, rev_k, rev_v, gy)
            if all(is_finite(value) for value in (state_a, state_b, g1, g2)):
                break
        else:
            raise SystemExit(f"no finite operands for token {token}")

        if token % CHUNK != 0:
            channel.fwd_k[token - 1], channel.fwd_v[token - 1] = fwd_k, fwd_v
        channel.rev_k[token], channel.rev_v[token], channel.rev_gy[token] = rev_k, rev_v, gy
        a, b = state_a, state_b

    # The state after a chunk's last token is never used, so that token may
    # carry any key
    for chunk in range(CHUNKS):
        channel.fwd_k[CHUNK * chunk + CHUNK - 1] = rng.choice(HUGE_KEYS + NULL_KEYS + [0x7FC0])
    return channel


def random_channel(rng, w, u, keys, values, ckpt=None):
    channel = Channel()
    channel.w, channel.u = w, u
    d, _ = tmb_model.parameters(w, u)
    channel.fwd_k = [keys(rng) for _ in range(TOKENS)]
    channel.fwd_v = [values(rng) for _ in range(TOKENS)]
    channel.rev_k = list(channel.fwd_k)
    channel.rev_v = list(channel.fwd_v)
    channel.rev_gy = [values(rng) for _ in range(TOKENS)]
    if ckpt is None:
        channel.ckpt_a, channel.ckpt_b = tmb_model.checkpoints(d, channel.fwd_k, channel.fwd_v)
    else:
        for chunk in range(CHUNKS):
            channel.ckpt_a[chunk], channel.ckpt_b[chunk] = ckpt(rng)
    return channel


def even_tie(a, b):
    """The exact product of a and b lies halfway between two FP32 values and
    rounds down to the even one."""
    product = ((1 << 23) | a & 0x7FFFFF) * ((1 << 23) | b & 0x7FFFFF)
    shift = product.bit_length() - 24
    rest = product & ((1 << shift) - 1)
    return rest == 1 << (shift - 1) and not (product >> shift) & 1


def tie_channel(rng):
    """d = 1.0 and every forward exponential zero, so that the states stay at
    the checkpoints. Only chunk TIE_CHUNK has an a, 1.5 x 2^k, and only the
    output gradient of its second token is not zero, chosen so that ga x a at
    the chunk's first token is a tie. sw and gw are then that product alone."""
    channel = Channel()
    channel.w, channel.u = ZERO, f32_from_float(rng.uniform(-20.0, 20.0))
    _, e = tmb_model.parameters(channel.w, channel.u)
    channel.fwd_k = [rng.choice(NULL_KEYS) for _ in range(TOKENS)]
    channel.fwd_v = [bf16_operand(rng, -2.0, 2.0) for _ in range(TOKENS)]
    channel.rev_k = [bf16(rng.uniform(-4.0, 2.0)) for _ in range(TOKENS)]
    channel.rev_v = [bf16_operand(rng, -2.0, 2.0) for _ in range(TOKENS)]
    channel.rev_gy = [signed(rng, rng.choice(ZERO_VALUES)) for _ in range(TOKENS)]

    a = f32_from_float(rng.choice([-1.5, 1.5]) * 2.0 ** rng.randint(-3, 3))
    channel.ckpt_a[TIE_CHUNK] = a
    token = CHUNK * TIE_CHUNK + 1
    while True:
        channel.rev_k[token] = bf16(rng.uniform(-4.0, 2.0))
        gy = bf16(rng.uniform(-2.0, 2.0))
        g1, _ = token_terms(e, a, ZERO, channel.rev_k[token], channel.rev_v[token], gy)
        if (g1 >> 23) & 0xFF not in (0, 0xFF) and even_tie(g1, a):
            channel.rev_gy[token] = gy
            return channel


def mixed_key(rng):
    pick = rng.random()
    if pick < 0.08:
        return rng.choice(UNIT_KEYS)
    if pick < 0.12:
        return rng.choice(NULL_KEYS)
    if pick < 0.16:
        return bf16(rng.uniform(8.0, 40.0))
    return bf16(rng.uniform(-4.0, 2.0))


def mixed_value(rng):
    pick = rng.random()
    if pick < 0.05:
        return signed(rng, rng.choice(ZERO_VALUES))
    if pick < 0.10:
        return signed(rng, rng.choice(SHORT_VALUES))
    return bf16(rng.uniform(-2.0, 2.0))


def large_grads(rng, grads):
    # Output gradients near 2^110 in the last tokens of the pass drive the
    # carries and the sums towards overflow
    for token in range(160):
        if rng.random() < 0.03:
            grads[token] = signed(rng, bf16(2.0 ** rng.uniform(100.0, 118.0)))


def signed_checkpoint(rng):
    def one():
        pick = rng.random()
        if pick < 0.1:
            return rng.choice([ZERO, SIGN, 0x00000001, 0x807FFFFF])
        if pick < 0.2:
            return f32_from_float(rng.choice([-1.0, -2.0, 0.5]))
        return f32_from_float(rng.uniform(-8.0, 8.0))

    # An a of 1.5 x 2^k puts ga x a on a rounding tie for about one ga in three
    if rng.random() < 0.5:
        return f32_from_float(rng.choice([-1.5, 1.5]) * 2.0 ** rng.randint(-3, 3)), one()
    return one(), one()


def moderate_checkpoint(rng):
    return f32_from_float(rng.uniform(-10.0, 10.0)), f32_from_float(rng.uniform(0.0, 10.0))


def normal_keys(rng):
    return bf16(rng.uniform(-4.0, 2.0))


def special_channel(rng, recipe):
    """Every tile meets all eight recipes, one for each channel and pass."""
    zero_pairs = [(ZERO, ZERO), (SIGN, SIGN), (ZERO, SIGN)]
    tiny_pairs = [(f32_from_float(sign * 1.5 * 2.0 ** -125), ZERO) for sign in (1, -1)] + \
                 [(0x00000005, 0x80000003), (f32_from_float(2.0 ** -120), SIGN)]
    short_pairs = [(f32_from_float(value), f32_from_float(other))
                   for value, other in [(1.5, 1.0), (-3.0, 2.0), (0.75, -0.75), (-1.5, 0.5), (6.0, -0.25)]]
    if recipe == 0:
        channel = zero_decay_channel(rng, F32_NEG_INF, ZERO, ["direct"], [1], tiny_pairs, True)
        sum_overflow(channel)
        return channel
    if recipe == 1:
        return zero_decay_channel(rng, f32_from_float(-200.0), 0x00000001, ["direct", "half", "random", "zero_grad", "huge_key"],
                                  [45, 20, 20, 10, 5], zero_pairs + short_pairs)
    if recipe == 2:
        return random_channel(rng, f32_from_float(math.log(rng.uniform(0.31, 0.998))),
                              f32_from_float(rng.uniform(-3.0, 3.0)), mixed_key, mixed_value)
    if recipe == 3:
        return random_channel(rng, f32_from_float(math.log(rng.uniform(0.31, 0.998))),
                              f32_from_float(rng.uniform(-1.0, 1.0)), normal_keys,
                              lambda r: bf16_operand(r, -2.0, 2.0), signed_checkpoint)
    if recipe == 4:
        channel = random_channel(rng, rng.choice([ZERO, SIGN]), f32_from_float(rng.uniform(-1.0, 1.0)),
                                 normal_keys, lambda r: bf16_operand(r, -2.0, 2.0))
        large_grads(rng, channel.rev_gy)
        return channel
    if recipe == 5:
        return random_channel(rng, f32_from_float(rng.uniform(0.040, 0.046)),
                              f32_from_float(rng.uniform(-1.0, 1.0)), normal_keys,
                              lambda r: bf16_operand(r, -2.0, 2.0), moderate_checkpoint)
    if recipe == 6:
        return zero_decay_channel(rng, f32_from_float(-100.0), SIGN, ["direct", "large", "half", "zero_grad", "huge_key"],
                                  [35, 30, 20, 10, 5], zero_pairs + short_pairs)
    return tie_channel(rng)


def sum_overflow(channel):
    """Two tokens of the zero-decay channel whose hvy is 1.5 x 2^127, so that
    gu and the first token's gk overflow while sw stays small. At token 0 an
    infinite gb meets a finite checkpoint b of 0.5."""
    for token in (1000, 1500):
        channel.fwd_k[token - 1], channel.fwd_v[token - 1] = 0x0000, 0x0000
        channel.rev_k[token], channel.rev_v[token], channel.rev_gy[token] = 0x0000, 0x4080, 0x7F40
        channel.fwd_k[token], channel.fwd_v[token] = 0xC348, 0x0000
        channel.rev_k[token + 1], channel.rev_v[token + 1] = 0x0000, 0x0000
        channel.rev_gy[token + 1] = 0x7E00 if token == 1000 else 0x0000

    channel.fwd_k[0], channel.fwd_v[0] = 0xC348, 0x0000
    channel.rev_k[1], channel.rev_v[1], channel.rev_gy[1] = 0x0000, 0x4080, 0x7F00
    channel.ckpt_b[0] = f32_from_float(0.5)


def end_event(channel, event):
    """One infinity or NaN at the end of the pass, from token 2 down."""
    if event == "gy_inf":
        channel.rev_gy[2] = 0x7F80
    elif event == "v_nan":
        channel.rev_v[2] = 0x7FC0
    elif event == "key_special_inf":
        channel.rev_k[2] = 0x4348
    elif event == "key_range_inf":
        channel.rev_k[2] = 0x42B2
    elif event == "state_inf":
        channel.fwd_k[1] = 0x7F80
    elif event == "state_range_inf":
        channel.fwd_k[1] = 0x42C8
    elif event == "state_nan":
        channel.fwd_k[1] = 0xFFC1
    elif event == "den_zero":
        channel.fwd_k[1] = 0xC348
        channel.rev_k[2] = 0xC348
    elif event == "carry_inf_small_b":
        channel.rev_k[2] = 0x0000
        channel.rev_v[2] = 0x4080
        channel.rev_gy[2] = 0x7F00
        channel.fwd_k[0] = 0xBF80
        channel.fwd_v[0] = 0x3FC0
    elif event == "product_inf":
        channel.fwd_k[1] = 0x42B0
        channel.fwd_v[1] = 0x4080
    elif event == "gy_nan":
        channel.rev_gy[2] = 0xFFC1
    else:
        channel.rev_v[2] = 0xFF80


# Recipes of channel n in each pass. Pass 0 starts with d = 1.0, whose low
# bits are all zero.
RECIPES = [[4, 1, 2, 3], [0, 5, 6, 7]]

# The other recipes keep finite sums, so that gu and gw show their overflow
EVENT_RECIPES = [1, 2, 6]


def make_special_pass(rng, pass_index):
    data = tmb_model.PassData()
    for channel_index in range(PASS_CHANNELS):
        tile = channel_index // TILE_CHANNELS
        recipe = RECIPES[pass_index][channel_index % TILE_CHANNELS]
        channel = special_channel(rng, recipe)
        if recipe in EVENT_RECIPES:
            event = len(EVENT_RECIPES) * tile + EVENT_RECIPES.index(recipe)
            end_event(channel, END_EVENTS[event % len(END_EVENTS)])

        data.w[channel_index] = channel.w
        data.u[channel_index] = channel.u
        data.fwd_k[channel_index] = channel.fwd_k
        data.fwd_v[channel_index] = channel.fwd_v
        data.rev_k[channel_index] = channel.rev_k
        data.rev_v[channel_index] = channel.rev_v
        data.rev_gy[channel_index] = channel.rev_gy
        for chunk in range(CHUNKS):
            data.ckpt_a[chunk][channel_index] = channel.ckpt_a[chunk]
            data.ckpt_b[chunk][channel_index] = channel.ckpt_b[chunk]
    return data


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_hex(path, beats, width, with_user, contents):
    digits = (width + 2 + 3) // 4
    with open(path, "w") as out:
        out.write(f"// Generated by model/gen_vectors.py, one beat a line: {contents}\n")
        for beat in beats:
            word = beat.data | beat.last << width
            if with_user:
                word |= beat.user << (width + 1)
            out.write(f"{word:0{digits}x}\n")


def write_parameters(path, passes):
    with open(path, "w") as out:
        out.write("// Generated by model/gen_vectors.py, one channel a line: {e, d} = {exp(u), exp(w)}\n")
        for data in passes:
            for channel in range(PASS_CHANNELS):
                d, e = tmb_model.parameters(data.w[channel], data.u[channel])
                out.write(f"{e << 32 | d:016x}\n")


def write_streams(folder, name, passes):
    fwd, rev, ckpt = [], [], []
    for data in passes:
        fwd_pass, rev_pass, ckpt_pass = tmb_model.encode_pass(data)
        fwd += fwd_pass
        rev += rev_pass
        ckpt += ckpt_pass
    write_hex(os.path.join(folder, f"{name}_fwd.hex"), fwd, 512, False,
              "{3'b0, fwd_tlast, fwd_tdata[511:0]}")
    write_hex(os.path.join(folder, f"{name}_rev.hex"), rev, 768, False,
              "{3'b0, rev_tlast, rev_tdata[767:0]}")
    write_hex(os.path.join(folder, f"{name}_ckpt.hex"), ckpt, 128, True,
              "{2'b0, ckpt_tuser, ckpt_tlast, ckpt_tdata[127:0]}")
    write_parameters(os.path.join(folder, f"{name}_params.hex"), passes)
    return fwd, rev, ckpt


def main(folder):
    os.makedirs(folder, exist_ok=True)

    # Workload
    rng = random.Random(SEED)
    passes = [make_pass(rng) for _ in range(SEQUENCES * PASSES)]
    fwd, rev, ckpt = write_streams(folder, "workload", passes)
    grad = tmb_model.run(fwd, rev, ckpt)
    two_tile = tmb_model.run(fwd, rev, ckpt, TWO_TILES)
    if two_tile != tmb_model.mask_tiles(grad, TWO_TILES):
        raise SystemExit("two-tile run differs from the masked full run")
    write_hex(os.path.join(folder, "workload_grad.hex"), grad, 512, True,
              "{2'b0, grad_tuser, grad_tlast, grad_tdata[511:0]}, every tile enabled")
    write_hex(os.path.join(folder, "two_tile_grad.hex"), two_tile, 512, True,
              "{2'b0, grad_tuser, grad_tlast, grad_tdata[511:0]}, tile_enable = 0x21")

    # Special operands, one sequence
    rng = random.Random(SPECIAL_SEED)
    passes = [make_special_pass(rng, index) for index in range(PASSES)]
    fwd, rev, ckpt = write_streams(folder, "special", passes)
    write_hex(os.path.join(folder, "special_grad.hex"), tmb_model.run(fwd, rev, ckpt), 512, True,
              "{2'b0, grad_tuser, grad_tlast, grad_tdata[511:0]}, every tile enabled")


if __name__ == "__main__":
    here = os.path.dirname(os.path.abspath(__file__))
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(here, "..", "tests", "cases"))
