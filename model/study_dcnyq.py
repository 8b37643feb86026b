#!/usr/bin/env python3
"""DC and Nyquist echo, cancelled in word 0 without mixing the two bins."""

import argparse
import sys

import numpy as np

import aec_model as model
import signals

REGISTERS = {0x000: 0x3, 0x01C: 0x205, 0x020: 0x02020080}


def response():
    """Room with different gains at DC (0.62) and Nyquist (0.42)."""
    h = np.zeros(600)
    h[40] = 0.42
    h[42] = 0.20
    h[45] = 0.10
    h[120] = -0.10
    return h


def components(x):
    """DC and Nyquist amplitudes per hop."""
    hops = x.reshape(-1, 128)
    sign = (-1.0) ** np.arange(128)
    return hops.mean(axis=1), (hops * sign).mean(axis=1)


def run(dc, nyquist, hops):
    n = np.arange(hops * 128)
    ref = dc + nyquist * (-1.0) ** n
    near = signals.echo(ref, response())
    beams = signals.to_samples(np.repeat(near[:, None], 4, axis=1))
    block = model.Aec()
    cfg = model.Config(REGISTERS)
    out = np.zeros(len(n))
    ref = signals.to_samples(ref)
    for hop in range(hops):
        frame = block.process_hop(beams[hop * 128:(hop + 1) * 128], ref[hop * 128:(hop + 1) * 128], cfg, channels=1)
        out[hop * 128:(hop + 1) * 128] = frame[:, 0]
    return components(beams[:, 0].astype(np.float64)), components(out)


def level(value, reference):
    value = abs(value)
    return "exact 0" if value == 0 else "%.1f dB" % (20 * np.log10(value / reference))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hops", type=int, default=100)
    args = parser.parse_args(argv)

    amplitude = 1 << 21
    print("%-14s %-14s %-14s %-14s %-14s" % ("reference", "DC in", "DC out", "Nyquist in", "Nyquist out"))
    for name, dc, nyquist in (("DC", amplitude, 0), ("Nyquist", 0, amplitude), ("both", amplitude, -amplitude)):
        (dc_in, nyq_in), (dc_out, nyq_out) = run(dc, nyquist, args.hops)
        tail = slice(-10, None)
        scale = amplitude
        print("%-14s %-14s %-14s %-14s %-14s" % (
            name, level(np.abs(dc_in[tail]).max(), scale), level(np.abs(dc_out[tail]).max(), scale),
            level(np.abs(nyq_in[tail]).max(), scale), level(np.abs(nyq_out[tail]).max(), scale)))
    print("largest component of the last 10 of %d hops, dB re the reference amplitude 2^21" % args.hops)
    return 0


if __name__ == "__main__":
    sys.exit(main())
