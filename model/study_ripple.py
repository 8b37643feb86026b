#!/usr/bin/env python3
"""Envelope ripple of a steady near-end tone through the suppressor."""

import argparse
import copy
import sys

import numpy as np

import aec_model as model
import signals

REGISTERS = {0x000: 0x3, 0x01C: 0x205, 0x020: 0x02020080}


def envelope(x, frequency):
    """Tone envelope by demodulation and a moving average over two periods."""
    n = np.arange(len(x))
    product = x * np.exp(-2j * np.pi * frequency * n / signals.RATE) * 2
    length = max(16, int(round(2 * signals.RATE / frequency)))
    return np.abs(np.convolve(product, np.ones(length) / length, mode="same"))


class Room:
    """Far-end noise, its echo and a block trained on it."""

    def __init__(self, train_hops, tone_hops, seed=3):
        rng = np.random.default_rng(seed)
        self.train_hops = train_hops
        self.hops = train_hops + tone_hops
        length = self.hops * 128
        ref = signals.white(rng, length, 1 << 20)
        self.near = signals.echo(ref, signals.room_response(rng, 2000)) + signals.white(rng, length, 1 << 10)
        self.ref = signals.to_samples(ref)
        self.block = model.Aec()
        cfg = model.Config(REGISTERS)
        beams = signals.to_samples(np.repeat(self.near[:, None], 4, axis=1))
        for hop in range(train_hops):
            self.block.process_hop(beams[hop * 128:(hop + 1) * 128], self.ref[hop * 128:(hop + 1) * 128], cfg,
                                   channels=1)

    def tone_run(self, frequency, level, supp_en):
        """Adaptation stopped, tone added: (output envelope, tone envelope, first sample)."""
        n = np.arange(self.hops * 128)
        tone = level * np.sin(2 * np.pi * frequency * n / signals.RATE)
        tone[:self.train_hops * 128] = 0
        beams = signals.to_samples(np.repeat((self.near + tone)[:, None], 4, axis=1))
        registers = dict(REGISTERS)
        registers[0x000] = 0x4 if supp_en else 0x0
        cfg = model.Config(registers)
        block = copy.deepcopy(self.block)
        out = np.zeros(len(n))
        for hop in range(self.train_hops, self.hops):
            frame = block.process_hop(beams[hop * 128:(hop + 1) * 128], self.ref[hop * 128:(hop + 1) * 128], cfg,
                                      channels=1)
            out[hop * 128:(hop + 1) * 128] = frame[:, 0]
        # the smoothed spectra need about ten hops to follow the tone onset
        settle = (self.train_hops + 12) * 128
        return envelope(out, frequency)[settle:-128], envelope(tone, frequency)[settle:-128], settle


def ripple(env):
    """Worst and mean max/min of the envelope within one hop, dB."""
    hops = env[:len(env) // 128 * 128].reshape(-1, 128)
    spread = 20 * np.log10(hops.max(axis=1) / hops.min(axis=1))
    return spread.max(), spread.mean()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--train", type=int, default=300)
    parser.add_argument("--hops", type=int, default=40)
    args = parser.parse_args(argv)

    room = Room(args.train, args.hops)
    print("%-10s %-11s %-16s %-16s %-10s" % ("tone Hz", "level dBFS", "ripple on", "ripple off", "gain dB"))
    for frequency in (1000.0, 1031.25, 3017.0):
        for level_db in (-20, -35):
            level = signals.FULL_SCALE * 10 ** (level_db / 20)
            on, reference, settle = room.tone_run(frequency, level, True)
            off, _, _ = room.tone_run(frequency, level, False)
            gain = 20 * np.log10(np.mean(on) / np.mean(reference))
            print("%-10.2f %-11d %5.2f (%5.2f)    %5.2f (%5.2f)    %-10.1f" % (
                frequency, level_db, *ripple(on), *ripple(off), gain))

    on, _, settle = room.tone_run(1031.25, signals.FULL_SCALE * 10 ** (-35 / 20), True)
    position = (np.arange(len(on)) + settle) % 128
    profile = np.array([np.mean(on[position == p]) for p in range(0, 128, 8)])
    print("mean envelope by hop position 0, 8 .. 120 (1031.25 Hz, -35 dBFS), dB:")
    print(" ".join("%.2f" % v for v in 20 * np.log10(profile / profile.max())))
    print("ripple: worst (mean) max/min of the tone envelope within a hop over %d hops, dB" % (args.hops - 13))
    return 0


if __name__ == "__main__":
    sys.exit(main())
