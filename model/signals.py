"""Test signals for the studies and the bench cases (16 kHz, 24-bit scale)."""

import numpy as np

RATE = 16000
FULL_SCALE = 1 << 23


def to_samples(x):
    """Float signal to 24-bit integers."""
    return np.clip(np.round(x), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


def white(rng, length, rms):
    return rng.standard_normal(length) * rms


def resonator(x, frequency, bandwidth):
    """Two-pole resonance at unit gain near its peak."""
    radius = np.exp(-np.pi * bandwidth / RATE)
    a1 = -2 * radius * np.cos(2 * np.pi * frequency / RATE)
    a2 = radius * radius
    gain = 1 - radius
    y = np.zeros(len(x))
    y1 = y2 = 0.0
    for n, v in enumerate(x):
        y0 = gain * v - a1 * y1 - a2 * y2
        y[n] = y0
        y2, y1 = y1, y0
    return y


def speech_like(rng, length, rms, pitch=(100, 220), start_silence=0, syllable=(0.08, 0.25), pause=(0.03, 0.15)):
    """Voiced syllables of pulse-excited formants with pauses between them (durations in s)."""
    out = np.zeros(length)
    position = start_silence
    while position < length:
        duration = int(rng.uniform(*syllable) * RATE)
        gap = int(rng.uniform(*pause) * RATE)
        end = min(length, position + duration)
        count = end - position
        if count > 16:
            f0 = rng.uniform(*pitch)
            phase = np.cumsum(np.full(count, f0 / RATE) * (1 + 0.02 * np.sin(np.arange(count) / 400.0)))
            excitation = (np.diff(np.floor(phase), prepend=0) > 0).astype(float) * 4.0
            excitation += 0.05 * rng.standard_normal(count)
            voice = np.zeros(count)
            for low, high, bandwidth in ((300, 800, 90), (900, 2200, 120), (2400, 3200, 180)):
                voice += resonator(excitation, rng.uniform(low, high), bandwidth) * rng.uniform(0.5, 1.0)
            ramp = min(count // 4, int(0.02 * RATE))
            envelope = np.ones(count)
            envelope[:ramp] = np.sin(np.linspace(0, np.pi / 2, ramp)) ** 2
            envelope[count - ramp:] = envelope[:ramp][::-1]
            out[position:end] = voice * envelope
        position = end + gap
    active = np.abs(out) > 0
    if active.any():
        out *= rms / np.sqrt(np.mean(out[active] ** 2))
    return out


def room_response(rng, taps, delay=40, decay_taps=None, direct=0.5, energy=0.25):
    """Direct path after delay samples and an exponential diffuse tail."""
    decay_taps = decay_taps or taps / 6.9
    h = np.zeros(taps)
    tail = rng.standard_normal(taps - delay - 1) * np.exp(-np.arange(taps - delay - 1) / decay_taps)
    tail = np.convolve(tail, [0.25, 0.5, 0.25])[:len(tail)]
    h[delay + 1:] = tail
    h *= np.sqrt(max(energy - direct ** 2, 1e-6) / np.sum(h ** 2))
    h[delay] = direct
    return h


def echo(reference, response):
    return np.convolve(reference, response)[:len(reference)]
