#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vtr import control, signal  # noqa: E402

WARMUP = 16


def run_detector(words, width, window):
    detector = control.TimingDetector(width, words=window)
    errors = []
    fields = []
    for index, word in enumerate(words):
        out = detector.step(0, word, 1, index & 1023)
        if index >= WARMUP:
            errors.append(control.signed(out["error"], 16))
            fields.append([control.signed(out["record"] >> (16 * n), 16) for n in range(4)])
    return np.array(errors), np.array(fields)


def characteristic(offsets, count, window, width, snr_db, seed):
    mean = []
    noise = []
    peak = 0
    saturated = 0
    clipped = 0
    for n, offset in enumerate(offsets):
        stimulus = signal.Stimulus(count * 2 + 64, seed=seed + n, offset_ui=offset, snr_db=snr_db)
        values = stimulus.sample(np.arange(count * signal.LANES))
        gain = 1 << (width - 8)
        words = signal.pack(stimulus.quantize(values, bits=width, gain=gain), width)
        clipped += stimulus.clipped
        errors, fields = run_detector(words, width, window)
        mean.append(errors.mean())
        noise.append(errors.std())
        peak = max(peak, int(np.abs(fields).max()))
        saturated += int(np.count_nonzero((fields == 32767) | (fields == -32768)))
        saturated += int(np.count_nonzero((errors == 32767) | (errors == -32768)))
    return np.array(mean), np.array(noise), peak, saturated, clipped


def crossings(offsets, mean, noise):
    """Zero crossings of the mean error, with slope (LSB per UI) and noise there."""
    step = offsets[1] - offsets[0]
    found = []
    for n in range(len(offsets)):
        a, b = mean[n], mean[(n + 1) % len(offsets)]
        if a == 0 or (a < 0) != (b < 0):
            fraction = a / (a - b) if a != b else 0.0
            where = (offsets[n] + fraction * step) % 1.0
            slope = (b - a) / step
            sigma = noise[n] + fraction * (noise[(n + 1) % len(offsets)] - noise[n])
            found.append((where, slope, sigma))
    return found


def main():
    parser = argparse.ArgumentParser(description="Detector characteristic against static timing offset")
    parser.add_argument("--offsets", type=int, default=64)
    parser.add_argument("--words", type=int, default=3000)
    parser.add_argument("--snr", type=float, default=None, help="SNR in dB, none for a clean signal")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--table", help="write the mean error against offset to this file")
    args = parser.parse_args()

    offsets = np.arange(args.offsets) / args.offsets
    print(f"detector characteristic, {args.words} words per offset, {args.offsets} offsets, "
          f"SNR {'none' if args.snr is None else args.snr} dB, SCALE {control.DETECTOR_SCALE}")
    print(f"{'N':>3} {'width':>5} {'crossing UI':>11} {'slope LSB/UI':>12} {'noise LSB':>9} "
          f"{'noise UI':>8} {'peak |field|':>12} {'saturated':>9}")
    columns = [offsets]
    for window in (4, 8):
        for width in (8, 10):
            mean, noise, peak, saturated, clipped = characteristic(
                offsets, args.words, window, width, args.snr, args.seed)
            columns.append(mean)
            for where, slope, sigma in crossings(offsets, mean, noise):
                # a stable lock needs the error to rise with the offset, because the
                # loop adds the error to the delay
                kind = "stable" if slope > 0 else "unstable"
                print(f"{4 * window:3d} {width:5d} {where if where < 0.5 else where - 1:+11.4f} "
                      f"{slope:12.0f} {sigma:9.0f} {sigma / abs(slope):8.4f} {peak:12d} "
                      f"{saturated:9d}  {kind}")
            if clipped:
                print(f"    {clipped} input samples clipped")
    if args.table:
        np.savetxt(args.table, np.array(columns).T, fmt="%.4f",
                   header="offset_ui N16_w8 N16_w10 N32_w8 N32_w10")


if __name__ == "__main__":
    main()
