# ============================================================================
# tmb_model.py : stream-level reference model of the engine
# ============================================================================

from collections import namedtuple
from functools import lru_cache

import tmb_fp
from tmb_fp import bf16_to_f32, f32_add, f32_mul, f32_sub, f32_to_bf16

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

TOKENS = 2048
CHUNK = 64
CHUNKS = TOKENS // CHUNK
PASSES = 2
PASS_CHANNELS = 32
TILES = 8
TILE_CHANNELS = 4
BEAT_LANES = 16

FWD_BEATS = 2 * TOKENS
REV_BEATS = 2 * TOKENS
PARAM_BEATS = PASS_CHANNELS // 2
CKPT_BEATS = PARAM_BEATS + CHUNKS * PARAM_BEATS
GRAD_PARAM_BEATS = TILE_CHANNELS
GRAD_BEATS = 2 * TOKENS + GRAD_PARAM_BEATS

ALL_TILES = (1 << TILES) - 1
ZERO = 0x00000000

Beat = namedtuple("Beat", "data last user", defaults=(0, 0))


# ----------------------------------------------------------------------------
# Beat numbering
# ----------------------------------------------------------------------------

def fwd_beat(chunk, step, half):
    return 2 * CHUNK * (CHUNKS - 1 - chunk) + 2 * step + half


def rev_beat(chunk, step, half):
    return 2 * CHUNK * (CHUNKS - 1 - chunk) + 2 * (CHUNK - 1 - step) + half


def ckpt_beat(chunk, pair):
    return PARAM_BEATS + PARAM_BEATS * chunk + pair


def tile_of_channel(channel):
    return channel // TILE_CHANNELS


def field(word, index, width):
    return (word >> (index * width)) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# One pass of one sequence, per channel
# ----------------------------------------------------------------------------

class PassData:
    """Inputs of one pass, indexed [channel][token] or [chunk][channel]."""

    def __init__(self):
        self.fwd_k = [[0] * TOKENS for _ in range(PASS_CHANNELS)]
        self.fwd_v = [[0] * TOKENS for _ in range(PASS_CHANNELS)]
        self.rev_k = [[0] * TOKENS for _ in range(PASS_CHANNELS)]
        self.rev_v = [[0] * TOKENS for _ in range(PASS_CHANNELS)]
        self.rev_gy = [[0] * TOKENS for _ in range(PASS_CHANNELS)]
        self.w = [ZERO] * PASS_CHANNELS
        self.u = [ZERO] * PASS_CHANNELS
        self.ckpt_a = [[ZERO] * PASS_CHANNELS for _ in range(CHUNKS)]
        self.ckpt_b = [[ZERO] * PASS_CHANNELS for _ in range(CHUNKS)]


def check_last(beats, count, name):
    if len(beats) != count:
        raise ValueError(f"{name}: {len(beats)} beats in a pass, expected {count}")
    for number, beat in enumerate(beats):
        if beat.last != (number == count - 1):
            raise ValueError(f"{name}: TLAST error at beat {number} of the pass")


def decode_pass(fwd, rev, ckpt):
    check_last(fwd, FWD_BEATS, "fwd")
    check_last(rev, REV_BEATS, "rev")
    check_last(ckpt, CKPT_BEATS, "ckpt")
    data = PassData()

    # Tokens
    for chunk in range(CHUNKS):
        for step in range(CHUNK):
            token = CHUNK * chunk + step
            for half in range(2):
                fwd_word = fwd[fwd_beat(chunk, step, half)].data
                rev_word = rev[rev_beat(chunk, step, half)].data
                for lane in range(BEAT_LANES):
                    channel = BEAT_LANES * half + lane
                    data.fwd_k[channel][token] = field(fwd_word, 2 * lane, 16)
                    data.fwd_v[channel][token] = field(fwd_word, 2 * lane + 1, 16)
                    data.rev_k[channel][token] = field(rev_word, 3 * lane, 16)
                    data.rev_v[channel][token] = field(rev_word, 3 * lane + 1, 16)
                    data.rev_gy[channel][token] = field(rev_word, 3 * lane + 2, 16)

    # Parameters and checkpoints
    for pair in range(PARAM_BEATS):
        word = ckpt[pair].data
        for lane in range(2):
            channel = 2 * pair + lane
            data.w[channel] = field(word, 2 * lane, 32)
            data.u[channel] = field(word, 2 * lane + 1, 32)
        for chunk in range(CHUNKS):
            word = ckpt[ckpt_beat(chunk, pair)].data
            for lane in range(2):
                channel = 2 * pair + lane
                data.ckpt_a[chunk][channel] = field(word, 2 * lane, 32)
                data.ckpt_b[chunk][channel] = field(word, 2 * lane + 1, 32)
    return data


def encode_pass(data):
    fwd = [None] * FWD_BEATS
    rev = [None] * REV_BEATS
    ckpt = [None] * CKPT_BEATS

    # Tokens
    for chunk in range(CHUNKS):
        for step in range(CHUNK):
            token = CHUNK * chunk + step
            for half in range(2):
                fwd_word = 0
                rev_word = 0
                for lane in range(BEAT_LANES):
                    channel = BEAT_LANES * half + lane
                    fwd_word |= data.fwd_k[channel][token] << (32 * lane)
                    fwd_word |= data.fwd_v[channel][token] << (32 * lane + 16)
                    rev_word |= data.rev_k[channel][token] << (48 * lane)
                    rev_word |= data.rev_v[channel][token] << (48 * lane + 16)
                    rev_word |= data.rev_gy[channel][token] << (48 * lane + 32)
                fwd[fwd_beat(chunk, step, half)] = Beat(fwd_word)
                rev[rev_beat(chunk, step, half)] = Beat(rev_word)

    # Parameters and checkpoints
    for pair in range(PARAM_BEATS):
        low, high = 2 * pair, 2 * pair + 1
        word = data.w[low] | data.u[low] << 32 | data.w[high] << 64 | data.u[high] << 96
        ckpt[pair] = Beat(word, 0, 1)
        for chunk in range(CHUNKS):
            a, b = data.ckpt_a[chunk], data.ckpt_b[chunk]
            word = a[low] | b[low] << 32 | a[high] << 64 | b[high] << 96
            ckpt[ckpt_beat(chunk, pair)] = Beat(word)

    fwd[-1] = fwd[-1]._replace(last=1)
    rev[-1] = rev[-1]._replace(last=1)
    ckpt[-1] = ckpt[-1]._replace(last=1)
    return fwd, rev, ckpt


# ----------------------------------------------------------------------------
# Arithmetic of one channel
# ----------------------------------------------------------------------------

@lru_cache(maxsize=None)
def exp_bf16(k):
    return tmb_fp.f32_exp(bf16_to_f32(k))


def parameters(w, u):
    return tmb_fp.f32_exp(w), tmb_fp.f32_exp(u)


def forward_step(d, a, b, k, v):
    x = exp_bf16(k)
    a = f32_add(f32_mul(d, a), f32_mul(x, bf16_to_f32(v)))
    b = f32_add(f32_mul(d, b), x)
    return a, b


def recompute(d, keys, values, ckpt_a, ckpt_b):
    """States (a(t-1), b(t-1)) of every token, rebuilt chunk by chunk."""
    state_a = [ZERO] * TOKENS
    state_b = [ZERO] * TOKENS
    for chunk in range(CHUNKS):
        a, b = ckpt_a[chunk], ckpt_b[chunk]
        for token in range(CHUNK * chunk, CHUNK * chunk + CHUNK):
            state_a[token] = a
            state_b[token] = b
            a, b = forward_step(d, a, b, keys[token], values[token])
    return state_a, state_b


def checkpoints(d, keys, values):
    """Checkpoints of a forward run from zero states, as (a, b) before token 64c."""
    a, b = ZERO, ZERO
    ckpt_a, ckpt_b = [], []
    for token in range(TOKENS):
        if token % CHUNK == 0:
            ckpt_a.append(a)
            ckpt_b.append(b)
        a, b = forward_step(d, a, b, keys[token], values[token])
    return ckpt_a, ckpt_b


def gradient(d, e, keys, values, output_grads, state_a, state_b):
    """gk and gv (BF16) of every token, then gu and gw (FP32)."""
    gk_out = [0] * TOKENS
    gv_out = [0] * TOKENS
    ga, gb, gu, sw = ZERO, ZERO, ZERO, ZERO

    for token in range(TOKENS - 1, -1, -1):
        a, b = state_a[token], state_b[token]
        v = bf16_to_f32(values[token])
        gy = bf16_to_f32(output_grads[token])

        # Forward values
        x = exp_bf16(keys[token])
        q = f32_mul(e, x)
        num = f32_add(a, f32_mul(q, v))
        den = f32_add(b, q)
        r = tmb_fp.f32_recip(den)
        y = f32_mul(num, r)

        # Gradients
        g1 = f32_mul(gy, r)
        g2 = f32_mul(g1, y)
        h = f32_mul(q, g1)
        hvy = f32_mul(h, f32_sub(v, y))
        gv_out[token] = f32_to_bf16(f32_add(h, f32_mul(x, ga)))
        gk_out[token] = f32_to_bf16(f32_add(hvy, f32_mul(x, f32_add(f32_mul(ga, v), gb))))

        # Sums, then carries
        gu = f32_add(gu, hvy)
        sw = f32_add(sw, f32_add(f32_mul(ga, a), f32_mul(gb, b)))
        ga = f32_add(f32_mul(d, ga), g1)
        gb = f32_sub(f32_mul(d, gb), g2)

    return gk_out, gv_out, gu, f32_mul(d, sw)


def channel_results(data, channel):
    d, e = parameters(data.w[channel], data.u[channel])
    ckpt_a = [data.ckpt_a[chunk][channel] for chunk in range(CHUNKS)]
    ckpt_b = [data.ckpt_b[chunk][channel] for chunk in range(CHUNKS)]
    state_a, state_b = recompute(d, data.fwd_k[channel], data.fwd_v[channel], ckpt_a, ckpt_b)
    return gradient(d, e, data.rev_k[channel], data.rev_v[channel], data.rev_gy[channel],
                    state_a, state_b)


# ----------------------------------------------------------------------------
# Gradient stream
# ----------------------------------------------------------------------------

def run_pass(data, enables=ALL_TILES):
    """Grad beats of one pass. A disabled tile's channels are not computed."""
    gk = [[0] * TOKENS for _ in range(PASS_CHANNELS)]
    gv = [[0] * TOKENS for _ in range(PASS_CHANNELS)]
    gu = [ZERO] * PASS_CHANNELS
    gw = [ZERO] * PASS_CHANNELS
    for channel in range(PASS_CHANNELS):
        if enables >> tile_of_channel(channel) & 1:
            gk[channel], gv[channel], gu[channel], gw[channel] = channel_results(data, channel)

    # Token beats
    beats = [None] * (2 * TOKENS)
    for chunk in range(CHUNKS):
        for step in range(CHUNK):
            token = CHUNK * chunk + step
            for half in range(2):
                word = 0
                for lane in range(BEAT_LANES):
                    channel = BEAT_LANES * half + lane
                    word |= (gk[channel][token] | gv[channel][token] << 16) << (32 * lane)
                beats[rev_beat(chunk, step, half)] = Beat(word)

    # Parameter-gradient beats, lane l of beat b is channel b of tile l
    for beat in range(GRAD_PARAM_BEATS):
        word = 0
        for tile in range(TILES):
            channel = TILE_CHANNELS * tile + beat
            word |= (gw[channel] | gu[channel] << 32) << (64 * tile)
        beats.append(Beat(word, int(beat == GRAD_PARAM_BEATS - 1), 1))
    return beats


def split_passes(fwd, rev, ckpt):
    passes = len(ckpt) // CKPT_BEATS
    if len(fwd) != passes * FWD_BEATS or len(rev) != passes * REV_BEATS or passes % PASSES:
        raise ValueError("streams do not hold the same whole number of sequences")
    for index in range(passes):
        yield (fwd[index * FWD_BEATS:(index + 1) * FWD_BEATS],
               rev[index * REV_BEATS:(index + 1) * REV_BEATS],
               ckpt[index * CKPT_BEATS:(index + 1) * CKPT_BEATS])


def run(fwd, rev, ckpt, enables=ALL_TILES):
    """Grad beats of whole sequences. enables is one value or a list per sequence."""
    beats = []
    for index, (fwd_pass, rev_pass, ckpt_pass) in enumerate(split_passes(fwd, rev, ckpt)):
        sequence_enables = enables if isinstance(enables, int) else enables[index // PASSES]
        beats += run_pass(decode_pass(fwd_pass, rev_pass, ckpt_pass), sequence_enables)
    return beats


# ----------------------------------------------------------------------------
# Tile enables
# ----------------------------------------------------------------------------

def tile_mask(enables, beat_in_pass):
    """Bits of a grad beat that belong to enabled tiles."""
    mask = 0
    for tile in range(TILES):
        if not enables >> tile & 1:
            continue
        if beat_in_pass >= 2 * TOKENS:
            mask |= ((1 << 64) - 1) << (64 * tile)
        elif beat_in_pass % 2 == tile // 4:
            mask |= ((1 << 128) - 1) << (128 * (tile % 4))
    return mask


def mask_tiles(beats, enables):
    """Grad beats as the engine gives them with only the enabled tiles running."""
    masked = []
    for number, beat in enumerate(beats):
        sequence = number // (PASSES * GRAD_BEATS)
        sequence_enables = enables if isinstance(enables, int) else enables[sequence]
        mask = tile_mask(sequence_enables, number % GRAD_BEATS)
        masked.append(beat._replace(data=beat.data & mask))
    return masked
