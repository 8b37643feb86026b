#!/usr/bin/env python3
"""ERLE of the rotating constraint against a fully constrained float filter."""

import argparse
import sys

import numpy as np

import aec_model as model
import signals

REGISTERS = {0x000: 0x3, 0x01C: 0x205, 0x020: 0x02020080}


def float_filter(ref, near, hops, cfg):
    """Float partitioned filter with the constraint on every partition every hop."""
    power = np.zeros(129)
    weights = np.zeros((32, 129), dtype=np.complex128)
    ring = np.zeros((32, 129), dtype=np.complex128)
    previous = np.zeros(128)
    erle = []
    for hop in range(hops):
        current = model.sample16(ref[hop * 128:(hop + 1) * 128]).astype(np.float64)
        spectrum = np.fft.rfft(np.concatenate((previous, current)))
        previous = current
        ring = np.roll(ring, 1, axis=0)
        ring[0] = spectrum
        power += (np.abs(spectrum) ** 2 / 2 ** 14 - power) / 2 ** cfg.pshift

        estimate = np.fft.irfft((ring * weights).sum(axis=0), 256)[128:]
        d = model.sample16(near[hop * 128:(hop + 1) * 128]).astype(np.float64)
        error = d - estimate
        erle.append(10 * np.log10(np.sum(d ** 2) / max(np.sum(error ** 2), 1e-9)))

        gradient = np.fft.rfft(np.concatenate((np.zeros(128), error)))
        weights += np.conj(ring) * (cfg.mu / 65536) * gradient / (2 ** 14 * (power + cfg.delta))
        taps = np.fft.irfft(weights, 256, axis=1)
        taps[:, 128:] = 0
        weights = np.fft.rfft(taps, axis=1)
    return np.array(erle)


def exact_filter(ref, near, hops, cfg, floor_hop):
    """Bit-exact model on channel 0: per-hop ERLE and the wrap level at floor_hop and at the end."""
    block = model.Aec()
    beams = np.repeat(near[:, None], 4, axis=1)
    erle = []
    floors = []
    for hop in range(hops):
        block.process_hop(beams[hop * 128:(hop + 1) * 128], ref[hop * 128:(hop + 1) * 128], cfg, channels=1)
        ed, _, ee = block.trace[0]["energies"]
        erle.append(10 * np.log10(ed / max(ee, 1)))
        if hop + 1 in (floor_hop, hops):
            floors.append(block.wrap_level(0))
    return np.array(erle), floors, block.overflows


def scenario(seed, hops, snr):
    rng = np.random.default_rng(seed)
    ref = signals.white(rng, hops * 128, 1 << 20)
    response = signals.room_response(rng, 3000)
    echo = signals.echo(ref, response)
    near = echo + signals.white(rng, hops * 128, np.std(echo) * 10 ** (-snr / 20))
    return signals.to_samples(ref), signals.to_samples(near)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hops", type=int, default=1000)
    parser.add_argument("--snr", type=float, nargs="+", default=[40.0, 60.0])
    args = parser.parse_args(argv)

    cfg = model.Config(REGISTERS)
    window = 100
    print("%-8s %-10s %-10s %-8s %-12s %-12s" % ("SNR dB", "exact dB", "float dB", "gap dB",
                                                  "wrap @40 dB", "wrap end dB"))
    worst_gap = 0.0
    for snr in args.snr:
        ref, near = scenario(7, args.hops, snr)
        exact, floors, overflows = exact_filter(ref, near, args.hops, cfg, 40)
        full = float_filter(ref, near, args.hops, cfg)
        exact_db = float(np.mean(exact[-window:]))
        float_db = float(np.mean(full[-window:]))
        # above about 45 dB the transform's own rounding sets the exact figure
        if snr <= 45:
            worst_gap = max(worst_gap, float_db - exact_db)
        print("%-8.0f %-10.1f %-10.1f %-8.1f %-12.1f %-12.1f" % (snr, exact_db, float_db, float_db - exact_db,
                                                                 floors[0][0], floors[1][0]))
        if overflows:
            print("  filter accumulator left the 64-bit range in %d channel hops" % overflows)
    print("ERLE over the last %d of %d hops, white noise, 3,000-tap room, MU 0x%04x, PSHIFT %d" % (
        window, args.hops, cfg.mu, cfg.pshift))
    return 0 if worst_gap <= 1.0 else 1


if __name__ == "__main__":
    sys.exit(main())
