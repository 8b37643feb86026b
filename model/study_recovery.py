#!/usr/bin/env python3
"""Adaptation after a clear with far-end speech only, and a full-scale 8 kHz reference."""

import argparse
import sys

import numpy as np

import aec_model as model
import signals

SMOOTH = 0x205


def after_clear(dtd, hops, seed=11):
    """Far-end speech only from a clear: (adapting hops, ERLE per 8 hops)."""
    rng = np.random.default_rng(seed)
    ref = signals.speech_like(rng, hops * 128, 1 << 20)
    near = signals.echo(ref, signals.room_response(rng, 3000)) + signals.white(rng, hops * 128, 1 << 12)
    beams = signals.to_samples(np.repeat(near[:, None], 4, axis=1))
    ref = signals.to_samples(ref)
    registers = {0x01C: SMOOTH}
    if dtd is None:
        registers[0x000] = 0x3
    else:
        registers[0x000] = 0x1
        registers[0x020] = dtd
    cfg = model.Config(registers)
    block = model.Aec()
    out = np.zeros(hops * 128)
    adapting = []
    for hop in range(hops):
        frame = block.process_hop(beams[hop * 128:(hop + 1) * 128], ref[hop * 128:(hop + 1) * 128], cfg, channels=1)
        out[hop * 128:(hop + 1) * 128] = frame[:, 0]
        adapting.append(block.trace[0]["adapt"])
    echo = np.sum(near.reshape(-1, 8 * 128) ** 2, axis=1)
    residual = np.sum(out.reshape(-1, 8 * 128) ** 2, axis=1)
    erle = 10 * np.log10(echo / np.maximum(residual, 1))
    # windows of a far-end pause hold noise only and carry no ERLE
    return adapting, np.where(echo > 0.05 * echo.max(), erle, np.nan)


def nyquist_reference(hops):
    """Full-scale (-1)^n reference with FORCE_ADAPT: (Nyquist in and out per hop, largest coefficient)."""
    n = np.arange(hops * 128)
    ref = (signals.FULL_SCALE - 1) * (-1.0) ** n
    h = np.zeros(600)
    h[40] = 0.42
    h[42] = 0.20
    h[45] = 0.10
    h[120] = -0.10
    near = signals.echo(ref, h)
    beams = signals.to_samples(np.repeat(near[:, None], 4, axis=1))
    ref = signals.to_samples(ref)
    cfg = model.Config({0x000: 0x3, 0x01C: SMOOTH})
    block = model.Aec()
    sign = (-1.0) ** np.arange(128)
    levels = []
    largest = 0
    for hop in range(hops):
        frame = block.process_hop(beams[hop * 128:(hop + 1) * 128], ref[hop * 128:(hop + 1) * 128], cfg, channels=1)
        levels.append((np.mean(beams[hop * 128:(hop + 1) * 128, 0] * sign), np.mean(frame[:, 0] * sign)))
        largest = max(largest, int(np.abs(block.w_re[0]).max()), int(np.abs(block.w_im[0]).max()))
    return np.array(levels), largest, block.power128


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hops", type=int, default=96)
    args = parser.parse_args(argv)

    print("after a clear, far-end speech only: ERLE per 8 hops (dB, '-' in a far-end pause)")
    print("%-22s %-8s %s" % ("DTD", "adapted", "ERLE"))
    for label, dtd in (("0x08020080", 0x08020080), ("0x04020080", 0x04020080),
                       ("0x02020080 (reset)", 0x02020080), ("FORCE_ADAPT", None)):
        adapting, erle = after_clear(dtd, args.hops)
        print("%-22s %-8d %s" % (label, sum(adapting),
                                  " ".join("    -" if np.isnan(v) else "%5.1f" % v for v in erle)))

    levels, largest, power128 = nyquist_reference(100)
    print()
    print("full-scale 8 kHz reference, FORCE_ADAPT, 100 hops")
    for hop in (0, 1, 5, 10, 20, 50, 99):
        attenuation = 20 * np.log10(max(abs(levels[hop, 1]), 1e-9) / abs(levels[hop, 0]))
        print("  hop %2d: Nyquist echo %9.0f, output %9.0f (%.1f dB)" % (hop, levels[hop, 0], levels[hop, 1],
                                                                        attenuation))
    print("  largest coefficient part %d (limit 2^31 - 1), P128 %d" % (largest, power128))
    return 0 if largest < (1 << 31) - 1 and abs(levels[-1, 1]) < abs(levels[-1, 0]) / 100 else 1


if __name__ == "__main__":
    sys.exit(main())
