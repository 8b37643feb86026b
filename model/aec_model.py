#!/usr/bin/env python3
"""Bit-exact reference model of the aec block."""

import argparse
import math
import os
import sys

import numpy as np

WORDS = 128
PARTITIONS = 32
CHANNELS = 4
HOP = 128
EXP_MIN = -32
EXP_MAX = 31


# scalar arithmetic

def rs(v, s):
    """Rounding shift, round half up."""
    v = int(v)
    s = int(s)
    if s > 0:
        return (v + (1 << (s - 1))) >> s
    if s == 0:
        return v
    return v << -s


def sat(v, bits):
    """Signed saturation."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, int(v)))


def satu(v, bits):
    """Unsigned saturation."""
    return max(0, min((1 << bits) - 1, int(v)))


def bitlen(m):
    """Bits needed to write m >= 0."""
    return int(m).bit_length()


# array arithmetic (int64, exact within range)

def rs_array(v, s):
    """Rounding shift on int64 arrays, s scalar or array."""
    v = np.asarray(v, dtype=np.int64)
    if np.ndim(s) == 0:
        s = int(s)
        if s > 0:
            # floor((v + 2^(s-1)) / 2^s) without forming the sum
            return ((v >> (s - 1)) + 1) >> 1
        if s == 0:
            return v.copy()
        return v << -s
    s = np.asarray(s, dtype=np.int64)
    right = ((v >> (np.maximum(s, 1) - 1)) + 1) >> 1
    left = v << np.maximum(-s, 0)
    return np.where(s > 0, right, left)


def sat_array(v, bits):
    """Signed saturation of an array."""
    top = (1 << (bits - 1)) - 1
    return np.clip(v, -top - 1, top).astype(np.int64)


def satu_array(v, bits):
    """Unsigned saturation of an array."""
    return np.clip(v, 0, (1 << bits) - 1).astype(np.int64)


def bitlen_array(m):
    """Bit length of a non-negative int64 array."""
    m = np.asarray(m, dtype=np.int64).copy()
    n = np.zeros(m.shape, dtype=np.int64)
    for step in (32, 16, 8, 4, 2, 1):
        big = m >= (1 << step)
        n += np.where(big, step, 0)
        m = np.where(big, m >> step, m)
    return n + (m > 0)


def bound(re, im):
    """Magnitude bound max(|re|, |im|)."""
    return int(max(np.abs(re).max(), np.abs(im).max()))


# digit reversal

def rev(k):
    """Slot word of bin word k: {k[1:0], k[3:2], k[5:4], k[6]}."""
    return ((k & 3) << 5) | (((k >> 2) & 3) << 3) | (((k >> 4) & 3) << 1) | ((k >> 6) & 1)


REV = np.array([rev(k) for k in range(WORDS)], dtype=np.int64)


def to_slot(re, im):
    """Natural bin order to slot order."""
    slot_re = np.zeros(WORDS, dtype=np.int64)
    slot_im = np.zeros(WORDS, dtype=np.int64)
    slot_re[REV] = re
    slot_im[REV] = im
    return slot_re, slot_im


def from_slot(re, im):
    """Slot order to natural bin order."""
    return re[REV].copy(), im[REV].copy()


# twiddle tables

def round_half_up(x):
    return int(math.floor(x + 0.5))


def twiddle(theta):
    """T(theta), the rounded 2^15 e^(-j theta)."""
    return (round_half_up(32768 * math.cos(theta)), round_half_up(-32768 * math.sin(theta)))


def split_twiddle(k):
    """Q_k, the rounded -j 2^15 e^(-2 pi j k/256)."""
    theta = 2 * math.pi * k / 256
    return (round_half_up(-32768 * math.sin(theta)), round_half_up(-32768 * math.cos(theta)))


def merge_twiddle(k):
    """R_k, the rounded j 2^15 e^(+2 pi j k/256)."""
    theta = 2 * math.pi * k / 256
    return (round_half_up(-32768 * math.sin(theta)), round_half_up(32768 * math.cos(theta)))


def stage_twiddles(span):
    """T(2 pi m i / L) as (4, L/4) arrays for a radix-4 stage."""
    quarter = span // 4
    table_re = np.zeros((4, quarter), dtype=np.int64)
    table_im = np.zeros((4, quarter), dtype=np.int64)
    for m in range(4):
        for i in range(quarter):
            table_re[m, i], table_im[m, i] = twiddle(2 * math.pi * m * i / span)
    return table_re, table_im


SPANS = (128, 32, 8)
STAGE_TWIDDLES = {span: stage_twiddles(span) for span in SPANS}
SPLIT_RE = np.array([split_twiddle(k)[0] for k in range(WORDS)], dtype=np.int64)
SPLIT_IM = np.array([split_twiddle(k)[1] for k in range(WORDS)], dtype=np.int64)
MERGE_RE = np.array([merge_twiddle(k)[0] for k in range(WORDS)], dtype=np.int64)
MERGE_IM = np.array([merge_twiddle(k)[1] for k in range(WORDS)], dtype=np.int64)


# stage shifts

def stage_shift_r4(m):
    """Shift of a radix-4, split or merge pass."""
    return min(3, max(0, bitlen(m) - 12))


def stage_shift_r2(m):
    """Shift of the radix-2 pass."""
    return min(2, max(0, bitlen(m) - 13))


# complex passes

def _dif_r4(re, im, span, s):
    groups = WORDS // span
    quarter = span // 4
    a_re = re.reshape(groups, 4, quarter)
    a_im = im.reshape(groups, 4, quarter)
    r0, r1, r2, r3 = a_re[:, 0], a_re[:, 1], a_re[:, 2], a_re[:, 3]
    i0, i1, i2, i3 = a_im[:, 0], a_im[:, 1], a_im[:, 2], a_im[:, 3]

    b_re = np.stack([r0 + r1 + r2 + r3,
                     r0 + i1 - r2 - i3,
                     r0 - r1 + r2 - r3,
                     r0 - i1 - r2 + i3], axis=1)
    b_im = np.stack([i0 + i1 + i2 + i3,
                     i0 - r1 - i2 + r3,
                     i0 - i1 + i2 - i3,
                     i0 + r1 - i2 - r3], axis=1)

    table_re, table_im = STAGE_TWIDDLES[span]
    p_re = b_re * table_re - b_im * table_im
    p_im = b_re * table_im + b_im * table_re
    out_re = sat_array(rs_array(p_re, 15 + s), 16)
    out_im = sat_array(rs_array(p_im, 15 + s), 16)
    return out_re.reshape(WORDS), out_im.reshape(WORDS)


def _dit_r4(re, im, span, s):
    # conj(T(pi/2)) has im = +32768 (m = 2, i = L/8), one more than 16 bits hold
    groups = WORDS // span
    quarter = span // 4
    a_re = re.reshape(groups, 4, quarter)
    a_im = im.reshape(groups, 4, quarter)
    table_re, table_im = STAGE_TWIDDLES[span]
    t_re = a_re * table_re + a_im * table_im
    t_im = a_im * table_re - a_re * table_im
    r0, r1, r2, r3 = t_re[:, 0], t_re[:, 1], t_re[:, 2], t_re[:, 3]
    i0, i1, i2, i3 = t_im[:, 0], t_im[:, 1], t_im[:, 2], t_im[:, 3]

    b_re = np.stack([r0 + r1 + r2 + r3,
                     r0 - i1 - r2 + i3,
                     r0 - r1 + r2 - r3,
                     r0 + i1 - r2 - i3], axis=1)
    b_im = np.stack([i0 + i1 + i2 + i3,
                     i0 + r1 - i2 - r3,
                     i0 - i1 + i2 - i3,
                     i0 - r1 - i2 + r3], axis=1)
    out_re = sat_array(rs_array(b_re, 15 + s), 16)
    out_im = sat_array(rs_array(b_im, 15 + s), 16)
    return out_re.reshape(WORDS), out_im.reshape(WORDS)


def _radix2(re, im, s):
    out_re = np.empty(WORDS, dtype=np.int64)
    out_im = np.empty(WORDS, dtype=np.int64)
    out_re[0::2] = sat_array(rs_array(re[0::2] + re[1::2], s), 16)
    out_re[1::2] = sat_array(rs_array(re[0::2] - re[1::2], s), 16)
    out_im[0::2] = sat_array(rs_array(im[0::2] + im[1::2], s), 16)
    out_im[1::2] = sat_array(rs_array(im[0::2] - im[1::2], s), 16)
    return out_re, out_im


def _split(re, im, s):
    z_re, z_im = from_slot(re, im)
    k = np.arange(WORDS)
    partner = (-k) % WORDS
    a_re = z_re + z_re[partner]
    a_im = z_im - z_im[partner]
    b_re = z_re - z_re[partner]
    b_im = z_im + z_im[partner]
    x_re = sat_array(rs_array(32768 * a_re + b_re * SPLIT_RE - b_im * SPLIT_IM, 15 + s), 16)
    x_im = sat_array(rs_array(32768 * a_im + b_re * SPLIT_IM + b_im * SPLIT_RE, 15 + s), 16)
    x_re[0] = sat(rs(65536 * (int(z_re[0]) + int(z_im[0])), 15 + s), 16)
    x_im[0] = sat(rs(65536 * (int(z_re[0]) - int(z_im[0])), 15 + s), 16)
    return to_slot(x_re, x_im)


def _merge(re, im, s):
    x_re, x_im = from_slot(re, im)
    k = np.arange(WORDS)
    partner = (-k) % WORDS
    a_re = x_re + x_re[partner]
    a_im = x_im - x_im[partner]
    b_re = x_re - x_re[partner]
    b_im = x_im + x_im[partner]
    z_re = sat_array(rs_array(32768 * a_re + b_re * MERGE_RE - b_im * MERGE_IM, 15 + s), 16)
    z_im = sat_array(rs_array(32768 * a_im + b_re * MERGE_IM + b_im * MERGE_RE, 15 + s), 16)
    z_re[0] = sat(rs(32768 * (int(x_re[0]) + int(x_im[0])), 15 + s), 16)
    z_im[0] = sat(rs(32768 * (int(x_re[0]) - int(x_im[0])), 15 + s), 16)
    return to_slot(z_re, z_im)


class Pass:
    """Record of one engine pass: name, input bound, shift, output."""

    def __init__(self, name, m_in, shift, re, im):
        self.name = name
        self.m_in = m_in
        self.shift = shift
        self.re = re
        self.im = im


def _forward_passes(re, im, m):
    passes = []
    for span in SPANS:
        s = stage_shift_r4(m)
        re, im = _dif_r4(re, im, span, s)
        passes.append(Pass("r4_%d" % span, m, s, re, im))
        m = bound(re, im)
    s = stage_shift_r2(m)
    re, im = _radix2(re, im, s)
    passes.append(Pass("r2", m, s, re, im))
    return passes


def _inverse_passes(re, im, m):
    passes = []
    s = stage_shift_r2(m)
    re, im = _radix2(re, im, s)
    passes.append(Pass("r2", m, s, re, im))
    m = bound(re, im)
    for span in reversed(SPANS):
        s = stage_shift_r4(m)
        re, im = _dit_r4(re, im, span, s)
        passes.append(Pass("r4_%d" % span, m, s, re, im))
        m = bound(re, im)
    return passes


# slot images as lists of (re, im)

def slot_arrays(slot):
    """List of (re, im) to two int64 arrays."""
    data = np.asarray(slot, dtype=np.int64).reshape(WORDS, 2)
    return data[:, 0].copy(), data[:, 1].copy()


def slot_list(re, im):
    """Two arrays to a list of (re, im)."""
    return [(int(a), int(b)) for a, b in zip(re, im)]


# transforms, public

def fft_forward(slot, m, e_in):
    """Complex DIF transform, natural in, digit-reversed out: (slot, e, shifts)."""
    re, im = slot_arrays(slot)
    passes = _forward_passes(re, im, m)
    shifts = [p.shift for p in passes]
    return slot_list(passes[-1].re, passes[-1].im), e_in + sum(shifts), shifts


def fft_inverse(slot, m, e_in):
    """Complex DIT inverse, digit-reversed in, natural out: (slot, e, shifts)."""
    re, im = slot_arrays(slot)
    passes = _inverse_passes(re, im, m)
    shifts = [p.shift for p in passes]
    return slot_list(passes[-1].re, passes[-1].im), e_in + sum(shifts), shifts


def real_split(slot, m, e_in):
    """Split pass after a forward transform: (slot, e, shift)."""
    re, im = slot_arrays(slot)
    s = stage_shift_r4(m)
    re, im = _split(re, im, s)
    return slot_list(re, im), e_in + s - 1, s


def real_merge(slot, m, e_in):
    """Merge pass ahead of an inverse transform: (slot, e, shift)."""
    re, im = slot_arrays(slot)
    s = stage_shift_r4(m)
    re, im = _merge(re, im, s)
    return slot_list(re, im), e_in + s, s


def forward_arrays(re, im, e_in, m=None):
    """Real forward transform on slot arrays: (re, im, e, passes)."""
    if m is None:
        m = bound(re, im)
    passes = _forward_passes(re, im, m)
    m = bound(passes[-1].re, passes[-1].im)
    s = stage_shift_r4(m)
    out_re, out_im = _split(passes[-1].re, passes[-1].im, s)
    passes.append(Pass("split", m, s, out_re, out_im))
    e = e_in + sum(p.shift for p in passes) - 1
    return out_re, out_im, e, passes


def inverse_arrays(re, im, e_in, m=None):
    """Real inverse transform on slot arrays: (re, im, e, passes)."""
    if m is None:
        m = bound(re, im)
    s = stage_shift_r4(m)
    z_re, z_im = _merge(re, im, s)
    passes = [Pass("merge", m, s, z_re, z_im)]
    passes += _inverse_passes(z_re, z_im, bound(z_re, z_im))
    e = e_in + sum(p.shift for p in passes)
    return passes[-1].re, passes[-1].im, e, passes


def real_forward(block, e_in):
    """256 time samples to a digit-reversed spectrum slot: (slot, e, shifts)."""
    block = np.asarray(block, dtype=np.int64)
    re, im, e, passes = forward_arrays(block[0::2].copy(), block[1::2].copy(), e_in)
    return slot_list(re, im), e, [p.shift for p in passes]


def real_inverse(slot, e_in):
    """Spectrum slot to time words, true value stored * 2^(e - 8): (slot, e, shifts)."""
    re, im = slot_arrays(slot)
    out_re, out_im, e, passes = inverse_arrays(re, im, e_in)
    return slot_list(out_re, out_im), e, [p.shift for p in passes]


# lanes

def lane_filter(ring_re, ring_im, exps, w_re, w_im):
    """Filter sum over 32 partitions (partition p = hop h - p): (Y re, Y im natural, y)."""
    ring_re = np.asarray(ring_re, dtype=np.int64)
    ring_im = np.asarray(ring_im, dtype=np.int64)
    w_re = np.asarray(w_re, dtype=np.int64)
    w_im = np.asarray(w_im, dtype=np.int64)
    exps = np.asarray(exps, dtype=np.int64)

    p_re = ring_re * w_re - ring_im * w_im
    p_im = ring_re * w_im + ring_im * w_re
    p_re[:, 0] = ring_re[:, 0] * w_re[:, 0]
    p_im[:, 0] = ring_im[:, 0] * w_im[:, 0]

    # the 64-bit accumulator wraps; summing int64 arrays gives exactly that
    scale = (exps + 1)[:, None]
    acc_re = (p_re << scale).sum(axis=0, dtype=np.int64)
    acc_im = (p_im << scale).sum(axis=0, dtype=np.int64)

    xmax = int(exps.max())
    y_re = sat_array(rs_array(acc_re, 26 + xmax), 16)
    y_im = sat_array(rs_array(acc_im, 26 + xmax), 16)
    return y_re, y_im, xmax + 1


def accumulator_overflow(ring_re, ring_im, exps, w_re, w_im):
    """True when the absolute filter sum could leave the 64-bit range."""
    scale = np.ldexp(1.0, (np.asarray(exps) + 1))[:, None]
    x_re = np.asarray(ring_re, dtype=np.float64)
    x_im = np.asarray(ring_im, dtype=np.float64)
    a_re = np.asarray(w_re, dtype=np.float64)
    a_im = np.asarray(w_im, dtype=np.float64)
    total = np.abs(x_re * a_re) + np.abs(x_im * a_im) + np.abs(x_re * a_im) + np.abs(x_im * a_re)
    return bool(((total * scale).sum(axis=0) >= 2.0 ** 63).any())


def lane_update(w_re, w_im, ring_re, ring_im, exps, g_re, g_im, ge):
    """Gradient step of all partitions: (W re, W im)."""
    ring_re = np.asarray(ring_re, dtype=np.int64)
    ring_im = np.asarray(ring_im, dtype=np.int64)
    g_re = np.asarray(g_re, dtype=np.int64)[None, :]
    g_im = np.asarray(g_im, dtype=np.int64)[None, :]

    v_re = ring_re * g_re + ring_im * g_im
    v_im = ring_re * g_im - ring_im * g_re
    v_re[:, 0] = ring_re[:, 0] * g_re[:, 0]
    v_im[:, 0] = ring_im[:, 0] * g_im[:, 0]

    shift = np.clip(21 - np.asarray(exps, dtype=np.int64)[:, None] - np.asarray(ge, dtype=np.int64)[None, :], -8, 30)
    new_re = sat_array(np.asarray(w_re, dtype=np.int64) + rs_array(v_re, shift), 32)
    new_im = sat_array(np.asarray(w_im, dtype=np.int64) + rs_array(v_im, shift), 32)
    return new_re, new_im


def lane_convert(w_re, w_im):
    """Partition q to 16 bits in slot order: (slot re, slot im, sw, bound)."""
    w_re = np.asarray(w_re, dtype=np.int64)
    w_im = np.asarray(w_im, dtype=np.int64)
    mq = bound(w_re, w_im)
    sw = max(0, bitlen(mq) - 15)
    q_re = sat_array(rs_array(w_re, sw), 16)
    q_im = sat_array(rs_array(w_im, sw), 16)
    slot_re, slot_im = to_slot(q_re, q_im)
    return slot_re, slot_im, sw, bound(q_re, q_im)


def clamp_ev(ev):
    """Subtract exponent clamp."""
    # ev reaches 36 at sw = 17 with every shift at its limit, past the 6-bit
    # range, so the clamp applies to the full value
    return min(31, max(-31, ev))


def lane_subtract(w_re, w_im, v_slot_re, v_slot_im, ev):
    """Remove the wrap part V from partition q: (W re, W im)."""
    v_re, v_im = from_slot(np.asarray(v_slot_re, dtype=np.int64), np.asarray(v_slot_im, dtype=np.int64))
    shift = -clamp_ev(ev)
    new_re = sat_array(np.asarray(w_re, dtype=np.int64) - rs_array(v_re, shift), 32)
    new_im = sat_array(np.asarray(w_im, dtype=np.int64) - rs_array(v_im, shift), 32)
    return new_re, new_im


# step size

def reciprocal(d):
    """(r, n) of a regularized power array."""
    d = np.minimum(np.asarray(d, dtype=np.int64), (1 << 32) - 1)
    d = np.where(d == 0, 1, d)
    n = bitlen_array(d)
    m = np.where(n >= 16, d >> np.maximum(n - 16, 0), d << np.maximum(16 - n, 0))
    return ((1 << 31) - 1) // m, n


def step_g(e_re, e_im, e_exp, power, power128, mu, delta):
    """Scaled error per bin word (natural order): (G re, G im, ge)."""
    e_re = np.asarray(e_re, dtype=np.int64)
    e_im = np.asarray(e_im, dtype=np.int64)
    r, n = reciprocal(np.asarray(power, dtype=np.int64) + delta)
    r128, n128 = reciprocal(np.array([power128 + delta], dtype=np.int64))
    r128 = int(r128[0])
    n128 = int(n128[0])

    g_re = e_re * r * mu
    g_im = e_im * r * mu
    r0 = int(r[0])
    n0 = int(n[0])
    n_word0 = max(n0, n128)
    g_re[0] = rs(int(e_re[0]) * r0 * mu, n_word0 - n0)
    g_im[0] = rs(int(e_im[0]) * r128 * mu, n_word0 - n128)
    n = n.copy()
    n[0] = n_word0

    sh = np.maximum(0, bitlen_array(np.maximum(np.abs(g_re), np.abs(g_im))) - 12)
    out_re = sat_array(rs_array(g_re, sh), 13)
    out_im = sat_array(rs_array(g_im, sh), 13)
    ge = np.clip(sh + e_exp - n, EXP_MIN, EXP_MAX)
    return out_re, out_im, ge


def pack_g(g_re, g_im, ge):
    """u_refm words {ge[5:0], G.re[12:0], G.im[12:0]}."""
    return [((int(e) & 0x3F) << 26) | ((int(a) & 0x1FFF) << 13) | (int(b) & 0x1FFF)
            for a, b, e in zip(g_re, g_im, ge)]


def power_update(x_re, x_im, x_exp, power, power128, pshift):
    """Reference power from a natural-order spectrum: (P, P128)."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    shift = 14 - 2 * x_exp
    energy = x_re * x_re + x_im * x_im
    energy[0] = x_re[0] * x_re[0]
    pw = satu_array(rs_array(energy, shift), 32)
    pw128 = satu(rs(int(x_im[0]) ** 2, shift), 32)
    power = np.asarray(power, dtype=np.int64)
    new_power = power + ((pw - power) >> pshift)
    new_power128 = power128 + ((pw128 - power128) >> pshift)
    return new_power, new_power128


# suppressor

def log_power(re, im, e):
    """Mitchell log2 power in 8.8 (word 0 uses re only)."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64).copy()
    im[0] = 0
    m = re * re + im * im
    n = bitlen_array(m)
    mant = np.where(n <= 9, m << np.maximum(9 - n, 0), m >> np.maximum(n - 9, 0))
    level = np.maximum(0, 256 * (n - 1) + mant - 256 + 512 * e)
    return np.where(m == 0, 0, level)


def spectrum_smooth(state, level, sshift):
    """One-pole smoothing of a log spectrum."""
    state = np.asarray(state, dtype=np.int64)
    return state + ((np.asarray(level, dtype=np.int64) - state) >> sshift)


def supp_gains(syy, see, beta, floor_gain):
    """Suppression gains: (gain[128], gs[128])."""
    r = np.asarray(syy, dtype=np.int64) - np.asarray(see, dtype=np.int64) + beta
    i = r >> 8
    f = r - 256 * i
    # every shift past 17 already gives zero; the clamp keeps numpy in range
    shift = np.minimum(np.maximum(-i, 0), 40)
    g = np.maximum(0, 32768 - (((256 + f) * 128) >> shift))
    g = np.where(r >= 0, 0, g)
    gain = np.maximum(floor_gain, np.minimum(g, 32767))

    left = np.concatenate(([gain[1]], gain[:-1]))
    right = np.concatenate((gain[1:], [gain[127]]))
    gs = (left + 2 * gain + right + 2) >> 2
    return gain, gs


def apply_gain(e_re, e_im, gs):
    """Gain on a natural-order error spectrum: (E' re, E' im)."""
    e_re = np.asarray(e_re, dtype=np.int64)
    e_im = np.asarray(e_im, dtype=np.int64)
    gs = np.asarray(gs, dtype=np.int64)
    gain_im = gs.copy()
    gain_im[0] = gs[127]
    return sat_array(rs_array(e_re * gs, 15), 16), sat_array(rs_array(e_im * gain_im, 15), 16)


# element passes

def sample16(s):
    """24-bit sample to 16 bits."""
    return sat_array(rs_array(np.asarray(s, dtype=np.int64), 8), 16)


def reference_block(previous, current):
    """Load pass: 256-sample block as slot arrays, and Ex of the current hop."""
    t_old = sample16(previous)
    t_new = sample16(current)
    block = np.concatenate((t_old, t_new))
    return block[0::2].copy(), block[1::2].copy(), int((t_new * t_new).sum())


def error_pass(time_re, time_im, e, near):
    """Error of one channel: (slot re, slot im, Ed, Ey, Ee)."""
    stored = np.empty(HOP, dtype=np.int64)
    stored[0::2] = time_re[64:]
    stored[1::2] = time_im[64:]
    yhat = sat_array(rs_array(stored, 8 - e), 16)
    d16 = sample16(near)
    err = sat_array(d16 - yhat, 16)
    out_re = np.zeros(WORDS, dtype=np.int64)
    out_im = np.zeros(WORDS, dtype=np.int64)
    out_re[64:] = err[0::2]
    out_im[64:] = err[1::2]
    return out_re, out_im, int((d16 * d16).sum()), int((yhat * yhat).sum()), int((err * err).sum())


def output_pass(time_re, time_im, e):
    """Output samples of one channel (24-bit)."""
    stored = np.empty(HOP, dtype=np.int64)
    stored[0::2] = time_re[64:]
    stored[1::2] = time_im[64:]
    return sat_array(rs_array(stored, 8 - e), 16) * 256


def mask_pass(time_re, time_im):
    """Keep taps 128 to 255."""
    out_re = time_re.copy()
    out_im = time_im.copy()
    out_re[:64] = 0
    out_im[:64] = 0
    return out_re, out_im


# double-talk detector

class Detector:
    """Per-channel detector state."""

    def __init__(self):
        self.hang = 0
        self.count = 0
        self.freeze = 0


def dtd_step(state, ed, ee, ex, cfg):
    """Advance the detector of one channel: (freeze, adapt)."""
    dt = ee * 256 > ed * cfg.dtd_thresh
    raw = dt or state.hang != 0
    state.hang = cfg.dtd_hang if dt else max(0, state.hang - 1)
    active = (ex >> 6) > cfg.ref_min
    if not raw:
        state.freeze = 0
        state.count = 0
    elif not active:
        state.freeze = 1
    elif state.count + 1 >= cfg.freeze_max:
        state.freeze = 0
        state.count = 0
    else:
        state.freeze = 1
        state.count += 1
    adapt = bool(cfg.adapt_en and (cfg.force_adapt or not state.freeze))
    return state.freeze, adapt


# registers

REGISTER_ADDRESS = {
    "CTRL": 0x000,
    "CLEAR": 0x004,
    "STATUS": 0x008,
    "IRQ_STATUS": 0x00C,
    "IRQ_ENABLE": 0x010,
    "MU": 0x014,
    "DELTA": 0x018,
    "SMOOTH": 0x01C,
    "DTD": 0x020,
    "REF_MIN": 0x024,
    "SUPP": 0x028,
    "HOPS": 0x02C,
    "ID": 0x030,
}

REGISTER_RESET = {
    0x000: 0x00000005,
    0x014: 0x00000800,
    0x018: 0x00000400,
    0x01C: 0x00000205,
    0x020: 0x02020080,
    0x024: 0x00000010,
    0x028: 0x10000000,
}


class Config:
    """Register fields that a burst snapshot carries."""

    def __init__(self, registers=None):
        self.registers = dict(REGISTER_RESET)
        for address, value in (registers or {}).items():
            self.write(address, value)

    def write(self, address, value):
        if address in REGISTER_RESET:
            self.registers[address] = value & 0xFFFFFFFF

    def copy(self):
        return Config(self.registers)

    @property
    def adapt_en(self):
        return self.registers[0x000] & 1

    @property
    def force_adapt(self):
        return (self.registers[0x000] >> 1) & 1

    @property
    def supp_en(self):
        return (self.registers[0x000] >> 2) & 1

    @property
    def mu(self):
        return self.registers[0x014] & 0xFFFF

    @property
    def delta(self):
        return self.registers[0x018]

    @property
    def pshift(self):
        return self.registers[0x01C] & 0xF

    @property
    def sshift(self):
        return (self.registers[0x01C] >> 8) & 0xF

    @property
    def dtd_thresh(self):
        return self.registers[0x020] & 0x1FF

    @property
    def dtd_hang(self):
        return (self.registers[0x020] >> 16) & 0xF

    @property
    def freeze_max(self):
        return (self.registers[0x020] >> 24) & 0xFF

    @property
    def ref_min(self):
        return self.registers[0x024]

    @property
    def beta(self):
        value = self.registers[0x028] & 0xFFFF
        return value - 0x10000 if value & 0x8000 else value

    @property
    def floor_gain(self):
        return (self.registers[0x028] >> 16) & 0x7FFF


# The register set that a burst uses when presetn is asserted around its
# snapshot. The hold ends at the pclk edge at which apb_ready rises for a
# write that it stalled; clk edges are counted from that pclk edge.
GUARD_EDGES = 5


def snapshot_config(written, clk_edges_before_presetn):
    """Config of the burst: written, or the reset values if presetn fell before
    edge GUARD_EDGES after the hold end (None: before the hold ended)."""
    if clk_edges_before_presetn is None or clk_edges_before_presetn < GUARD_EDGES:
        return Config()
    return written.copy()


# hop model

class Aec:
    """Block state across hops, from the end of a reset."""

    def __init__(self):
        self.clear()
        self.overflows = 0

    def clear(self):
        """Memory clear, also the state after rst_n."""
        self.w_re = np.zeros((CHANNELS, PARTITIONS, WORDS), dtype=np.int64)
        self.w_im = np.zeros((CHANNELS, PARTITIONS, WORDS), dtype=np.int64)
        self.ring_re = np.zeros((PARTITIONS, WORDS), dtype=np.int64)
        self.ring_im = np.zeros((PARTITIONS, WORDS), dtype=np.int64)
        self.ring_exp = np.zeros(PARTITIONS, dtype=np.int64)
        self.power = np.zeros(WORDS, dtype=np.int64)
        self.power128 = 0
        self.syy = np.zeros((CHANNELS, WORDS), dtype=np.int64)
        self.see = np.zeros((CHANNELS, WORDS), dtype=np.int64)
        self.detectors = [Detector() for _ in range(CHANNELS)]
        self.hop = 0
        self.ref_previous = np.zeros(HOP, dtype=np.int64)
        self.trace = None

    @property
    def ptr(self):
        """Ring slot of the newest partition, hop mod 32."""
        return self.hop % PARTITIONS

    def partition_order(self):
        """Ring slots of partitions p = 0..31 (hop h - p)."""
        return (self.ptr - np.arange(PARTITIONS)) % PARTITIONS

    def reference_transform(self, ref, cfg):
        """Load, forward transform, ring store and power of hop h."""
        block_re, block_im, energy = reference_block(self.ref_previous, ref)
        x_re, x_im, x_exp, _ = forward_arrays(block_re, block_im, 0)
        nat_re, nat_im = from_slot(x_re, x_im)
        self.ring_re[self.ptr] = nat_re
        self.ring_im[self.ptr] = nat_im
        self.ring_exp[self.ptr] = x_exp
        self.power, self.power128 = power_update(nat_re, nat_im, x_exp, self.power,
                                                 self.power128, cfg.pshift)
        self.ref_previous = np.asarray(ref, dtype=np.int64).copy()
        return energy

    def channel(self, c, near, ex, cfg, record):
        """Chain of channel c; returns 128 output samples."""
        order = self.partition_order()
        ring_re = self.ring_re[order]
        ring_im = self.ring_im[order]
        exps = self.ring_exp[order]

        # filter and echo power, xmax over all 32 exponents (unwritten ones 0)
        if accumulator_overflow(ring_re, ring_im, exps, self.w_re[c], self.w_im[c]):
            self.overflows += 1
        y_re, y_im, y_exp = lane_filter(ring_re, ring_im, exps, self.w_re[c], self.w_im[c])
        self.syy[c] = spectrum_smooth(self.syy[c], log_power(y_re, y_im, y_exp), cfg.sshift)

        # error
        slot_re, slot_im = to_slot(y_re, y_im)
        t_re, t_im, t_exp, _ = inverse_arrays(slot_re, slot_im, y_exp)
        err_re, err_im, ed, ey, ee = error_pass(t_re, t_im, t_exp, near)
        if record is not None:
            record["slots"] = [("y", slot_re, slot_im, y_exp), ("echo", t_re, t_im, t_exp),
                               ("error", err_re, err_im, 0)]
        freeze, adapt = dtd_step(self.detectors[c], ed, ee, ex, cfg)

        # step and suppression
        e_slot_re, e_slot_im, e_exp, _ = forward_arrays(err_re, err_im, 0)
        e_re, e_im = from_slot(e_slot_re, e_slot_im)
        self.see[c] = spectrum_smooth(self.see[c], log_power(e_re, e_im, e_exp), cfg.sshift)
        g_re, g_im, ge = step_g(e_re, e_im, e_exp, self.power, self.power128, cfg.mu, cfg.delta)

        # Syy and See advance with SUPP_EN low too, so SUPP changes the output only
        if cfg.supp_en:
            _, gs = supp_gains(self.syy[c], self.see[c], cfg.beta, cfg.floor_gain)
            s_re, s_im = apply_gain(e_re, e_im, gs)
        else:
            s_re, s_im = e_re, e_im

        # output
        slot_re, slot_im = to_slot(s_re, s_im)
        o_re, o_im, o_exp, _ = inverse_arrays(slot_re, slot_im, e_exp)
        out = output_pass(o_re, o_im, o_exp)

        if record is not None:
            record.update(channel=c, y=(y_re, y_im, y_exp), error=(e_re, e_im, e_exp),
                          energies=(ed, ey, ee), freeze=freeze, adapt=adapt,
                          g=(g_re, g_im, ge))
            record["slots"] += [("spectrum", *to_slot(e_re, e_im), e_exp), ("suppressed", slot_re, slot_im, e_exp),
                                ("output", o_re, o_im, o_exp)]

        # update and constraint
        if adapt:
            self.w_re[c], self.w_im[c] = lane_update(self.w_re[c], self.w_im[c], ring_re, ring_im,
                                                     exps, g_re, g_im, ge)
            q = self.hop % PARTITIONS
            k_re, k_im, sw, m = lane_convert(self.w_re[c, q], self.w_im[c, q])
            t_re, t_im, t1, _ = inverse_arrays(k_re, k_im, sw, m)
            t_re, t_im = mask_pass(t_re, t_im)
            v_re, v_im, ev, _ = forward_arrays(t_re, t_im, t1 - 8)
            updated = self.w_re[c, q].copy(), self.w_im[c, q].copy()
            self.w_re[c, q], self.w_im[c, q] = lane_subtract(self.w_re[c, q], self.w_im[c, q],
                                                             v_re, v_im, ev)
            if record is not None:
                record["slots"] += [("convert", k_re, k_im, sw), ("mask", t_re, t_im, t1),
                                    ("wrap", v_re, v_im, ev)]
                record["partition"] = (q, updated, (self.w_re[c, q].copy(), self.w_im[c, q].copy()))
        return out

    def process_hop(self, beams, ref, cfg=None, channels=CHANNELS):
        """One hop: beams[128][4], ref[128] (24-bit) -> out[128][4] (24-bit)."""
        cfg = cfg if cfg is not None else Config()
        beams = np.asarray(beams, dtype=np.int64).reshape(HOP, CHANNELS)
        # the power update of hop h takes PSHIFT from the snapshot of hop h,
        # so that snapshot must be taken before the ring store and power pass
        ex = self.reference_transform(ref, cfg)
        out = np.zeros((HOP, CHANNELS), dtype=np.int64)
        self.trace = []
        for c in range(channels):
            record = {"slots": []}
            out[:, c] = self.channel(c, beams[:, c], ex, cfg, record)
            self.trace.append(record)
        self.hop += 1
        return out

    def freeze_bits(self):
        """STATUS.FREEZE of the last burst."""
        return sum(d.freeze << c for c, d in enumerate(self.detectors))

    def taps(self, c):
        """Time taps of every partition of channel c, float, in units of 1."""
        w = (self.w_re[c] + 1j * self.w_im[c]) / float(1 << 24)
        return partition_taps(w)

    def wrap_level(self, c):
        """Largest of taps 128..255 over the partitions of channel c: (dB below the largest tap 0..127, LSB)."""
        taps = self.taps(c)
        wrap = np.abs(taps[:, 128:]).max()
        return 20 * np.log10(max(wrap, 1e-30) / np.abs(taps[:, :128]).max()), wrap * (1 << 24)


def partition_taps(w):
    """256 taps of each partition from natural-order coefficient words."""
    w = np.asarray(w)
    full = np.zeros(w.shape[:-1] + (129,), dtype=np.complex128)
    full[..., 1:128] = w[..., 1:128]
    full[..., 0] = w[..., 0].real
    full[..., 128] = w[..., 0].imag
    return np.fft.irfft(full, 256, axis=-1)


# selftest

def _check(condition, label, failures):
    if not condition:
        failures.append(label)
        print("FAIL", label)


def _relative_error(got, want):
    return float(np.linalg.norm(got - want) / max(np.linalg.norm(want), 1e-30))


def selftest(seed=1, rounds=40):
    """Transforms against numpy, digit reversal and exact invariants."""
    failures = []
    rng = np.random.default_rng(seed)

    # arithmetic
    _check(rs(3, 1) == 2 and rs(-3, 1) == -1 and rs(-2, 2) == 0 and rs(-6, 2) == -1, "rs half up", failures)
    _check(rs(5, 0) == 5 and rs(-5, -3) == -40, "rs left", failures)
    _check(sat(40000, 16) == 32767 and sat(-40000, 16) == -32768 and satu(-1, 32) == 0, "sat", failures)
    _check(bitlen(0) == 0 and bitlen(1) == 1 and bitlen(32768) == 16, "bitlen", failures)
    values = np.concatenate((rng.integers(0, 1 << 62, 2000), np.arange(0, 300), 1 << np.arange(62),
                             (1 << np.arange(1, 63)) - 1)).astype(np.int64)
    _check(all(int(a) == bitlen(b) for a, b in zip(bitlen_array(values), values)), "bitlen array", failures)
    wide = rng.integers(-(1 << 50), 1 << 50, 4000)
    shifts = rng.integers(-8, 40, 4000)
    got = rs_array(wide, shifts)
    _check(all(int(a) == rs(b, s) for a, b, s in zip(got, wide, shifts)), "rs array", failures)

    # digit reversal
    _check(sorted(REV.tolist()) == list(range(WORDS)), "rev permutation", failures)
    _check(rev(1) == 32 and rev(4) == 8 and rev(16) == 2 and rev(64) == 1, "rev digits", failures)
    for k in (1, 5, 37, 100):
        impulse = np.exp(2j * np.pi * k * np.arange(WORDS) / WORDS) * 8000
        re, im, e, _ = _complex_forward_arrays(np.round(impulse.real), np.round(impulse.imag))
        _check(int(np.argmax(np.abs(re + 1j * im))) == rev(k), "rev of tone %d" % k, failures)

    # twiddle tables
    for table_re, table_im in STAGE_TWIDDLES.values():
        _check(table_re[0].tolist() == [32768] * table_re.shape[1] and not table_im[0].any(), "T(0)", failures)
        _check(table_re[1:, 1:].max() < 32768 and table_re.min() >= -32768 and table_im.min() >= -32768
               and table_im.max() < 32768, "twiddle range", failures)
    margins = []
    for k in range(WORDS):
        for value in (32768 * math.cos(2 * math.pi * k / 256), 32768 * math.sin(2 * math.pi * k / 256),
                      32768 * math.cos(2 * math.pi * k / 128), 32768 * math.sin(2 * math.pi * k / 128)):
            margins.append(abs(value - math.floor(value) - 0.5))
    _check(min(margins) > 1e-6, "twiddles clear of ties", failures)

    # complex transforms against numpy
    worst = 0.0
    for _ in range(rounds):
        scale = 1 << int(rng.integers(9, 16))
        re = rng.integers(-scale, scale, WORDS)
        im = rng.integers(-scale, scale, WORDS)
        out_re, out_im, e, _ = _complex_forward_arrays(re, im)
        got = (out_re + 1j * out_im)[REV] * 2.0 ** e
        worst = max(worst, _relative_error(got, np.fft.fft(re + 1j * im)))

        slot = slot_list(re, im)
        out, e, _ = fft_inverse(slot, bound(re, im), 0)
        out = np.asarray(out, dtype=np.float64)
        got = (out[:, 0] + 1j * out[:, 1]) * 2.0 ** e
        spectrum = (re + 1j * im)[REV]
        worst = max(worst, _relative_error(got, np.fft.ifft(spectrum) * WORDS))
    print("complex transforms: worst relative error %.2e" % worst)
    _check(worst < 1e-3, "complex transform accuracy", failures)

    # real transforms against numpy
    worst = 0.0
    worst_trip = 0.0
    for _ in range(rounds):
        scale = 1 << int(rng.integers(9, 16))
        block = rng.integers(-scale, scale, 256)
        slot, e, shifts = real_forward(block, 0)
        _check(len(shifts) == 5, "forward pass count", failures)
        data = np.asarray(slot, dtype=np.float64)
        words = (data[:, 0] + 1j * data[:, 1])[REV]
        got = np.concatenate((words[:1].real, words[1:], words[:1].imag)) * 2.0 ** e
        spectrum = np.fft.rfft(block)
        worst = max(worst, _relative_error(got.astype(np.complex128), spectrum))

        back, e2, _ = real_inverse(slot, e)
        back = np.asarray(back, dtype=np.float64)
        time = np.empty(256)
        time[0::2] = back[:, 0]
        time[1::2] = back[:, 1]
        worst_trip = max(worst_trip, _relative_error(time * 2.0 ** (e2 - 8), block.astype(np.float64)))

        spectrum = np.fft.rfft(rng.integers(-scale, scale, 256))
        m = np.abs(np.concatenate((spectrum.real, spectrum.imag))).max()
        spectrum = np.round(spectrum * (20000 / m))
        nat_re = spectrum[:128].real.copy()
        nat_im = spectrum[:128].imag.copy()
        nat_im[0] = spectrum[128].real
        s_re, s_im = to_slot(nat_re, nat_im)
        back, e3, _ = real_inverse(slot_list(s_re, s_im), 0)
        back = np.asarray(back, dtype=np.float64)
        time[0::2] = back[:, 0]
        time[1::2] = back[:, 1]
        want = np.fft.irfft(np.concatenate((spectrum[:128], [spectrum[128].real])), 256)
        worst = max(worst, _relative_error(time * 2.0 ** (e3 - 8), want))
    print("real transforms: worst relative error %.2e, round trip %.2e" % (worst, worst_trip))
    _check(worst < 1e-3 and worst_trip < 1e-3, "real transform accuracy", failures)

    # no saturation inside a transform at full scale
    block = np.where(rng.integers(0, 2, 256) > 0, 32767, -32768)
    _, e, shifts = real_forward(block, 0)
    slot = [(32767, -32768)] * WORDS
    _, _, shifts_inverse = real_inverse(slot, 0)
    _check(max(shifts) <= 3 and max(shifts_inverse) <= 3, "shift limits", failures)

    # reciprocal and log
    r, n = reciprocal(np.array([1, 2, 32767, 32768, 65535, (1 << 32) - 1, 0], dtype=np.int64))
    _check(r.min() >= 32768 and r.max() <= 65535, "reciprocal range", failures)
    _check(r[0] == 65535 and r[3] == 65535 and n[0] == 1 and n[6] == 1, "reciprocal values", failures)
    level = log_power(np.concatenate(([0], np.ones(5, dtype=np.int64))), np.zeros(6, dtype=np.int64), 0)
    _check(level.tolist() == [0] * 6, "log of one", failures)
    level = log_power(np.array([0, 1, 2, 4, 1024, 3]), np.zeros(6, dtype=np.int64), 0)
    _check(level.tolist() == [0, 0, 512, 1024, 5120, 800], "log values", failures)

    # gains
    gain, gs = supp_gains(np.zeros(WORDS, dtype=np.int64), np.zeros(WORDS, dtype=np.int64), 0, 0x1000)
    _check(gain.tolist() == [0x1000] * WORDS and gs.tolist() == [0x1000] * WORDS, "gain floor", failures)
    gain, gs = supp_gains(np.zeros(WORDS, dtype=np.int64), np.full(WORDS, 10000, dtype=np.int64), 0, 0)
    _check(gain.max() == 32767 and gain.min() >= 32766, "gain open", failures)

    # filter identity: W = 1 on one partition gives Y = X
    ring_re = np.zeros((PARTITIONS, WORDS), dtype=np.int64)
    ring_im = np.zeros((PARTITIONS, WORDS), dtype=np.int64)
    ring_re[0] = rng.integers(-20000, 20000, WORDS)
    ring_im[0] = rng.integers(-20000, 20000, WORDS)
    exps = np.zeros(PARTITIONS, dtype=np.int64)
    exps[0] = 5
    w_re = np.zeros((PARTITIONS, WORDS), dtype=np.int64)
    w_im = np.zeros((PARTITIONS, WORDS), dtype=np.int64)
    w_re[0] = 1 << 24
    w_im[0, 0] = 1 << 24
    y_re, y_im, y = lane_filter(ring_re, ring_im, exps, w_re, w_im)
    _check(y == 6, "filter exponent", failures)
    _check(np.abs(y_re * 2 - ring_re[0]).max() <= 1 and np.abs(y_im * 2 - ring_im[0]).max() <= 1,
           "filter identity", failures)

    # hop model: silence stays silent, pass-through without a filter
    model = Aec()
    silence = model.process_hop(np.zeros((HOP, CHANNELS)), np.zeros(HOP), Config())
    _check(not silence.any(), "silence", failures)
    model = Aec()
    cfg = Config({0x000: 0x0})
    near = rng.integers(-(1 << 21), 1 << 21, (HOP, CHANNELS))
    out = model.process_hop(near, np.zeros(HOP), cfg)
    difference = np.abs(out // 256 - sample16(near))
    _check(difference.max() <= 8 and difference.mean() <= 2, "pass-through", failures)

    print("selftest", "FAILED: " + ", ".join(failures) if failures else "passed")
    return not failures


def _complex_forward_arrays(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    passes = _forward_passes(re, im, bound(re, im))
    return passes[-1].re, passes[-1].im, sum(p.shift for p in passes), passes


# unit-vector dumps

def hex16(re, im):
    return ["%04x%04x" % (int(a) & 0xFFFF, int(b) & 0xFFFF) for a, b in zip(re, im)]


def hex32(re, im):
    return ["%08x%08x" % (int(a) & 0xFFFFFFFF, int(b) & 0xFFFFFFFF) for a, b in zip(re, im)]


class Dump:
    """Writer of one unit-vector directory."""

    def __init__(self, directory, name):
        self.directory = directory
        self.params = ["# generated by model/aec_model.py dump %s" % name]
        os.makedirs(directory, exist_ok=True)

    def param(self, key, *values):
        self.params.append(" ".join([key] + [str(int(v)) for v in values]))

    def lines(self, name, lines):
        with open(os.path.join(self.directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def slot(self, name, re, im):
        self.lines(name + ".hex", hex16(re, im))

    def wide(self, name, re, im):
        self.lines(name + ".hex", hex32(re, im))

    def passes(self, passes):
        for number, record in enumerate(passes, 1):
            self.param("pass%d_%s" % (number, record.name), record.m_in, record.shift)
            self.slot("pass%d" % number, record.re, record.im)

    def close(self):
        self.lines("params.txt", self.params)


def random_slot(rng, bits=None):
    bits = int(rng.integers(4, 17)) if bits is None else bits
    low = -(1 << (bits - 1))
    re = rng.integers(low, -low, WORDS)
    im = rng.integers(low, -low, WORDS)
    if bits == 16:
        re[int(rng.integers(0, WORDS))] = -32768
    return re.astype(np.int64), im.astype(np.int64)


def random_ring(rng):
    ring_re = np.zeros((PARTITIONS, WORDS), dtype=np.int64)
    ring_im = np.zeros((PARTITIONS, WORDS), dtype=np.int64)
    for p in range(PARTITIONS):
        ring_re[p], ring_im[p] = random_slot(rng)
    exps = rng.integers(-1, 14, PARTITIONS)
    return ring_re, ring_im, exps


def random_coefficients(rng, bits=None):
    bits = int(rng.integers(16, 31)) if bits is None else bits
    limit = 1 << (bits - 1)
    return (rng.integers(-limit, limit, (PARTITIONS, WORDS)).astype(np.int64),
            rng.integers(-limit, limit, (PARTITIONS, WORDS)).astype(np.int64))


def random_error(rng):
    re, im = random_slot(rng)
    return re, im, int(rng.integers(-1, 14))


def random_power(rng):
    bits = int(rng.integers(1, 33))
    return rng.integers(0, 1 << bits, WORDS).astype(np.int64), int(rng.integers(0, 1 << bits))


def dump(name, seed, directory):
    """Write input and output words of one function for a seed."""
    rng = np.random.default_rng(seed)
    out = Dump(directory, name)
    out.param("seed", seed)

    if name == "twiddles":
        for span in SPANS:
            table_re, table_im = STAGE_TWIDDLES[span]
            out.lines("t%d.hex" % span, ["%05x%05x" % (int(a) & 0xFFFFF, int(b) & 0xFFFFF)
                                         for a, b in zip(table_re.ravel(), table_im.ravel())])
        out.lines("q.hex", ["%05x%05x" % (int(a) & 0xFFFFF, int(b) & 0xFFFFF) for a, b in zip(SPLIT_RE, SPLIT_IM)])
        out.lines("r.hex", ["%05x%05x" % (int(a) & 0xFFFFF, int(b) & 0xFFFFF) for a, b in zip(MERGE_RE, MERGE_IM)])
        out.lines("rev.hex", ["%02x" % v for v in REV])

    elif name in ("fft_forward", "fft_inverse", "real_split", "real_merge"):
        re, im = random_slot(rng)
        e_in = int(rng.integers(-4, 12))
        m = bound(re, im)
        out.param("m_in", m)
        out.param("e_in", e_in)
        out.slot("in", re, im)
        if name == "fft_forward":
            passes = _forward_passes(re, im, m)
            e = e_in + sum(p.shift for p in passes)
        elif name == "fft_inverse":
            passes = _inverse_passes(re, im, m)
            e = e_in + sum(p.shift for p in passes)
        elif name == "real_split":
            s = stage_shift_r4(m)
            passes = [Pass("split", m, s, *_split(re, im, s))]
            e = e_in + s - 1
        else:
            s = stage_shift_r4(m)
            passes = [Pass("merge", m, s, *_merge(re, im, s))]
            e = e_in + s
        out.passes(passes)
        out.param("e", e)
        out.slot("out", passes[-1].re, passes[-1].im)

    elif name == "real_forward":
        bits = int(rng.integers(4, 17))
        block = rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), 256).astype(np.int64)
        e_in = int(rng.integers(-8, 8))
        re, im = block[0::2].copy(), block[1::2].copy()
        out.param("m_in", bound(re, im))
        out.param("e_in", e_in)
        out.slot("in", re, im)
        out_re, out_im, e, passes = forward_arrays(re, im, e_in)
        out.passes(passes)
        out.param("e", e)
        out.slot("out", out_re, out_im)

    elif name == "real_inverse":
        re, im = random_slot(rng)
        e_in = int(rng.integers(-4, 14))
        out.param("m_in", bound(re, im))
        out.param("e_in", e_in)
        out.slot("in", re, im)
        out_re, out_im, e, passes = inverse_arrays(re, im, e_in)
        out.passes(passes)
        out.param("e", e)
        out.slot("out", out_re, out_im)

    elif name == "lane_filter":
        ring_re, ring_im, exps = random_ring(rng)
        w_re, w_im = random_coefficients(rng)
        for p in range(PARTITIONS):
            out.slot("ring%02d" % p, ring_re[p], ring_im[p])
            out.wide("w%02d" % p, w_re[p], w_im[p])
        out.param("exps", *exps)
        y_re, y_im, y = lane_filter(ring_re, ring_im, exps, w_re, w_im)
        slot_re, slot_im = to_slot(y_re, y_im)
        out.param("y", y)
        out.param("m_out", bound(y_re, y_im))
        out.param("overflow", accumulator_overflow(ring_re, ring_im, exps, w_re, w_im))
        out.slot("out", slot_re, slot_im)

    elif name == "lane_update":
        ring_re, ring_im, exps = random_ring(rng)
        w_re, w_im = random_coefficients(rng)
        g_re = rng.integers(-4096, 4096, WORDS)
        g_im = rng.integers(-4096, 4096, WORDS)
        ge = rng.integers(-20, 20, WORDS)
        for p in range(PARTITIONS):
            out.slot("ring%02d" % p, ring_re[p], ring_im[p])
            out.wide("w%02d" % p, w_re[p], w_im[p])
        out.param("exps", *exps)
        out.lines("g.hex", ["%08x" % v for v in pack_g(g_re, g_im, ge)])
        new_re, new_im = lane_update(w_re, w_im, ring_re, ring_im, exps, g_re, g_im, ge)
        for p in range(PARTITIONS):
            out.wide("out%02d" % p, new_re[p], new_im[p])
        out.param("mq", *[bound(new_re[p], new_im[p]) for p in range(PARTITIONS)])

    elif name == "lane_convert":
        w_re, w_im = random_coefficients(rng)
        out.wide("in", w_re[0], w_im[0])
        slot_re, slot_im, sw, m = lane_convert(w_re[0], w_im[0])
        out.param("mq", bound(w_re[0], w_im[0]))
        out.param("sw", sw)
        out.param("m_out", m)
        out.slot("out", slot_re, slot_im)

    elif name == "lane_subtract":
        w_re, w_im = random_coefficients(rng)
        v_re, v_im = random_slot(rng)
        ev = int(rng.integers(-12, 20))
        out.wide("in", w_re[0], w_im[0])
        out.slot("v", v_re, v_im)
        out.param("ev", ev)
        new_re, new_im = lane_subtract(w_re[0], w_im[0], v_re, v_im, ev)
        out.wide("out", new_re, new_im)

    elif name == "step_g":
        e_re, e_im, e_exp = random_error(rng)
        power, power128 = random_power(rng)
        mu = int(rng.integers(0, 65536))
        delta = int(rng.integers(0, 1 << int(rng.integers(1, 33))))
        s_re, s_im = to_slot(e_re, e_im)
        out.slot("e", s_re, s_im)
        out.param("e_exp", e_exp)
        out.lines("p.hex", ["%08x" % v for v in power])
        out.param("p128", power128)
        out.param("mu", mu)
        out.param("delta", delta)
        g_re, g_im, ge = step_g(e_re, e_im, e_exp, power, power128, mu, delta)
        out.lines("g.hex", ["%08x" % v for v in pack_g(g_re, g_im, ge)])

    elif name == "power_update":
        x_re, x_im = random_slot(rng)
        x_exp = int(rng.integers(-1, 14))
        power, power128 = random_power(rng)
        pshift = int(rng.integers(0, 16))
        s_re, s_im = to_slot(x_re, x_im)
        out.slot("x", s_re, s_im)
        out.param("x_exp", x_exp)
        out.lines("p_in.hex", ["%08x" % v for v in power])
        out.param("p128_in", power128)
        out.param("pshift", pshift)
        new_power, new_power128 = power_update(x_re, x_im, x_exp, power, power128, pshift)
        out.lines("p_out.hex", ["%08x" % v for v in new_power])
        out.param("p128_out", new_power128)

    elif name == "log_power":
        re, im = random_slot(rng)
        e = int(rng.integers(-1, 29))
        s_re, s_im = to_slot(re, im)
        out.slot("in", s_re, s_im)
        out.param("e", e)
        out.lines("out.hex", ["%04x" % v for v in log_power(re, im, e)])

    elif name in ("supp_gains", "apply_gain"):
        syy = rng.integers(0, 20000, WORDS)
        see = np.clip(syy + rng.integers(-3000, 3000, WORDS), 0, 65535)
        beta = int(rng.integers(-2048, 2048))
        floor_gain = int(rng.integers(0, 32768))
        out.lines("syy.hex", ["%04x" % v for v in syy])
        out.lines("see.hex", ["%04x" % v for v in see])
        out.param("beta", beta)
        out.param("floor", floor_gain)
        gain, gs = supp_gains(syy, see, beta, floor_gain)
        out.lines("gain.hex", ["%04x" % v for v in gain])
        out.lines("gs.hex", ["%04x" % v for v in gs])
        if name == "apply_gain":
            e_re, e_im = random_slot(rng)
            s_re, s_im = to_slot(e_re, e_im)
            out.slot("e", s_re, s_im)
            a_re, a_im = apply_gain(e_re, e_im, gs)
            s_re, s_im = to_slot(a_re, a_im)
            out.slot("out", s_re, s_im)

    elif name == "dtd_step":
        cfg = Config({0x020: int(rng.integers(0, 1 << 32)) & 0xFF0F01FF, 0x024: int(rng.integers(0, 4096))})
        state = Detector()
        out.param("dtd", cfg.registers[0x020])
        out.param("ref_min", cfg.ref_min)
        lines = ["# ed ee ex -> hang count freeze adapt"]
        for _ in range(64):
            ed = int(rng.integers(0, 1 << 37))
            ee = ed * int(rng.integers(0, 512)) >> 8
            ex = int(rng.integers(0, 1 << 14)) if rng.integers(0, 4) == 0 else int(rng.integers(0, 1 << 37))
            freeze, adapt = dtd_step(state, ed, ee, ex, cfg)
            lines.append("%x %x %x %d %d %d %d" % (ed, ee, ex, state.hang, state.count, freeze, adapt))
        out.lines("steps.txt", lines)

    elif name == "hop":
        block = Aec()
        cfg = Config({0x000: 0x7})
        hops = 3
        far = rng.integers(-(1 << 21), 1 << 21, hops * HOP)
        beams = np.zeros((hops * HOP, CHANNELS), dtype=np.int64)
        for c in range(CHANNELS):
            room = rng.standard_normal(300) * np.exp(-np.arange(300) / 60.0) * 0.3
            beams[:, c] = np.round(np.convolve(far, room)[:hops * HOP]) + rng.integers(-4096, 4096, hops * HOP)
        for hop in range(hops):
            frames = slice(hop * HOP, (hop + 1) * HOP)
            result = block.process_hop(beams[frames], far[frames], cfg)
        out.param("hop", hops - 1)
        out.param("ctrl", cfg.registers[0x000])
        out.lines("beams.hex", ["".join("%06x" % (int(v) & 0xFFFFFF) for v in row[::-1]) for row in beams[frames]])
        out.lines("ref.hex", ["%06x" % (int(v) & 0xFFFFFF) for v in far[frames]])
        out.lines("out.hex", ["".join("%06x" % (int(v) & 0xFFFFFF) for v in row[::-1]) for row in result])

        # ring and power as the burst of the last hop saw them
        order = (hops - 1 - np.arange(PARTITIONS)) % PARTITIONS
        for p in range(PARTITIONS):
            out.slot("ring%02d" % p, block.ring_re[order[p]], block.ring_im[order[p]])
        out.param("exps", *block.ring_exp[order])
        out.lines("power.hex", ["%08x" % v for v in block.power])
        out.param("p128", block.power128)
        for record in block.trace:
            c = record["channel"]
            for label, re, im, e in record["slots"]:
                out.slot("ch%d_%s" % (c, label), re, im)
                out.param("ch%d_%s_e" % (c, label), e)
            out.lines("ch%d_g.hex" % c, ["%08x" % v for v in pack_g(*record["g"])])
            out.param("ch%d_energies" % c, *record["energies"])
            out.param("ch%d_adapt" % c, record["adapt"])
            q, before, after = record["partition"]
            out.param("ch%d_q" % c, q)
            out.wide("ch%d_w_updated" % c, *before)
            out.wide("ch%d_w_constrained" % c, *after)

    else:
        raise SystemExit("unknown dump %s" % name)
    out.close()


DUMPS = ("twiddles", "fft_forward", "fft_inverse", "real_split", "real_merge", "real_forward",
         "real_inverse", "lane_filter", "lane_update", "lane_convert", "lane_subtract", "step_g",
         "power_update", "log_power", "supp_gains", "apply_gain", "dtd_step", "hop")


def main(argv=None):
    parser = argparse.ArgumentParser(description="aec reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest")
    dumper = commands.add_parser("dump")
    dumper.add_argument("name", choices=DUMPS + ("all",))
    dumper.add_argument("--seed", type=int, default=1)
    dumper.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    if args.command == "selftest":
        return 0 if selftest() else 1
    names = DUMPS if args.name == "all" else (args.name,)
    for name in names:
        dump(name, args.seed, os.path.join(args.out, name) if args.name == "all" else args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
