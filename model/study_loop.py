#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vtr import control, signal  # noqa: E402


class ClosedLoop:
    """One run of the block from reset, cycle by cycle.

    The delay line and interpolator are modelled by their timing only: the read
    address of word i loads at edge e = e_i + D + 1, the loop filter sees
    read_valid one edge later, the window takes the distribution register at
    s = e + 4, and the interpolator output of the window (base word i - 1) is
    the signal evaluated exactly at the delayed sample positions, 6 edges later.
    FF_ENABLE is set from edge ff_from on, as software would once the estimates
    have settled.
    """

    def __init__(self, stimulus, depth=300, loop_enable=1, ff_enable=1, freq_track=1,
                 kp=8, ki=16, ga=1, fs=4, tone_freq=(0, 0), ff_from=0):
        self.stimulus = stimulus
        self.depth = depth
        self.config = dict(loop_enable=loop_enable, ff_enable=ff_enable, freq_track=freq_track,
                           kp=kp, ki=ki, ga=ga, fs=fs, tone_freq=tone_freq)
        self.ff_from = ff_from
        self.ahead = control.TimingDetector(8, error_output=False)
        self.loop = control.TimingDetector(10, record_output=False)
        self.filter = control.LoopFilter()
        self.estimator = control.JitterEstimator()

    def run(self, cycles, reset_cycles=8):
        c = self.config
        words = self.stimulus.words(0, cycles)
        port = {"data": 0, "valid": 0, "index": 0}
        ahead = self.ahead.outputs()
        loop = self.loop.outputs()
        estimate = self.estimator.outputs()
        filtered = self.filter.outputs()
        read_index = {}
        window = {}
        output = {}
        delays = []
        first = None
        for edge in range(cycles + reset_cycles):
            rst = int(edge < reset_cycles)
            word = edge - reset_cycles
            if not rst and first is None:
                first = edge

            # read side timing: read_index loads at e, read_valid at e + 1, window at e + 4
            if first is not None and edge - first - self.depth - 1 >= 0:
                read_index[edge] = edge - first - self.depth - 1
            read_valid = int(edge - 2 in read_index)
            if edge - 4 in read_index:
                i = read_index[edge - 4]
                a = filtered["dist_k"] + filtered["dist_mu"] / 256.0
                window[edge] = (i, a)
                delays.append((i - 1, a))
            interp_valid = 0
            interp_data = 0
            if edge - 6 in window:
                i, a = window.pop(edge - 6)
                if i >= 1:
                    position = 4 * (i - 1) + np.arange(4) + a - 3
                    values = self.stimulus.sample(position)
                    interp_data = signal.pack(self.stimulus.quantize(values, bits=10, gain=4.0), 10)[0]
                    interp_valid = 1

            new_estimate = self.estimator.step(
                rst, ahead["record"], ahead["out_valid"], ahead["out_index"], port["index"],
                self.depth, int(c["ff_enable"] and edge >= self.ff_from), c["freq_track"], c["ga"], c["fs"],
                c["tone_freq"][0], c["tone_freq"][1], 0)
            new_filtered = self.filter.step(
                rst, loop["error"], loop["out_valid"], read_valid, estimate["ff_delay"],
                (port["index"] - 1) & 1023, c["loop_enable"], 0, c["kp"], c["ki"], 8, 12, 0x600000)
            ahead = self.ahead.step(rst, port["data"], port["valid"], port["index"])
            loop = self.loop.step(rst, output.get("data", 0), output.get("valid", 0), 0)
            output = {"data": interp_data, "valid": interp_valid}
            estimate, filtered = new_estimate, new_filtered
            if rst or word >= cycles:
                port = {"data": port["data"], "valid": 0, "index": 0}
            else:
                port = {"data": words[word], "valid": 1, "index": word & 1023}
        self.final = {"estimate": estimate, "filter": filtered}
        return delays

    def residual(self, delays, start):
        """Timing phase of each output word in UI (delay less the input's delay)."""
        words = np.array([i for i, _ in delays if i >= start])
        applied = np.array([a for i, a in delays if i >= start])
        t = self.stimulus.block_time(4 * words + 1.5)
        phase = (applied - 3) / 2 - self.stimulus.delay(t)
        return words, phase


def wrap_ui(x):
    return (x + 0.5) % 1.0 - 0.5


def lock_study(args):
    print(f"lock from static offsets, KP {args.kp}, KI {args.ki}, no jitter")
    print(f"{'offset UI':>9} {'lock phase UI':>13} {'words to 0.02 UI':>16} {'rms after UI':>12}")
    finals = []
    for n in range(args.offsets):
        offset = n / args.offsets
        stimulus = signal.Stimulus(args.cycles * 2 + 200, seed=40 + n, offset_ui=offset)
        loop = ClosedLoop(stimulus, ff_enable=0, freq_track=0, kp=args.kp, ki=args.ki)
        words, phase = loop.residual(loop.run(args.cycles), 0)
        final = np.mean(phase[-2000:])
        error = wrap_ui(phase - final)
        smooth = np.convolve(error, np.ones(32) / 32, mode="valid")
        inside = np.nonzero(np.abs(smooth) < 0.02)[0]
        locked = words[inside[0] + 31] if len(inside) else -1
        finals.append(wrap_ui(final))
        print(f"{offset:9.4f} {wrap_ui(final):+13.4f} {locked:16d} {np.std(error[-2000:]):12.4f}")
    spread = np.ptp(np.unwrap(np.array(finals) * 2 * np.pi)) / (2 * np.pi)
    print(f"lock phase spread over offsets {spread:.4f} UI")


TONES = [(5.0, 0.1, 0.3), (6.0, 0.1, 1.7)]
OFFSETS = (0.0, 0.25, 0.5, 0.75)


def residual_rms(args, tones, offset, depth, **options):
    stimulus = signal.Stimulus(args.cycles * 2 + 200, seed=7, offset_ui=offset, tones=tones)
    loop = ClosedLoop(stimulus, depth=depth, **options)
    words, phase = loop.residual(loop.run(args.cycles), args.cycles // 2)
    error = wrap_ui(phase - np.mean(phase))
    return np.std(error), np.max(np.abs(error))


def table(args, cases, tones):
    heading = " ".join(f"{offset:>6.2f}" for offset in OFFSETS)
    print(f"{'case':<48} {'rms UI':>7} {'peak UI':>8}   rms at each offset {heading}")
    for name, depth, options in cases:
        results = [residual_rms(args, tones, offset, depth, **options) for offset in OFFSETS]
        rms = np.sqrt(np.mean([r[0] ** 2 for r in results]))
        peak = max(r[1] for r in results)
        each = " ".join(f"{r[0]:6.4f}" for r in results)
        print(f"{name:<48} {rms:7.4f} {peak:8.4f}   {' ' * 18} {each}", flush=True)


def jitter_study(args):
    words_of = [control.frequency_word(f) for f, _, _ in TONES]
    print(f"two tones {TONES[0][0]:.0f} and {TONES[1][0]:.0f} MHz, 0.1 UI each, {args.cycles} cycles, "
          f"KP {args.kp}, KI {args.ki}, residual timing phase of the output over the last half, "
          f"static offsets {OFFSETS} UI, FF_ENABLE set after {args.cycles // 4} cycles")
    base = dict(tone_freq=words_of, ff_from=args.cycles // 4, kp=args.kp, ki=args.ki)
    cases = [
        ("no loop, no feedforward (input jitter)", 300, dict(base, loop_enable=0, ff_enable=0)),
        ("loop only", 300, dict(base, ff_enable=0)),
        ("loop and feedforward, D 278", 278, dict(base)),
        ("loop and feedforward, D 300", 300, dict(base)),
        ("loop and feedforward, D 511", 511, dict(base)),
        ("loop and feedforward, D 200 (one window late)", 200, dict(base)),
        ("loop and feedforward, D 300, FREQ_TRACK 0", 300, dict(base, freq_track=0)),
        ("loop and feedforward, D 300, GA 2", 300, dict(base, ga=2)),
    ]
    table(args, cases, TONES)


def gain_study(args):
    words_of = [control.frequency_word(f) for f, _, _ in TONES]
    print(f"loop alone against the proportional shift, {args.cycles} cycles, static offsets {OFFSETS} UI")
    cases = []
    for kp in (6, 7, 8):
        cases.append((f"KP {kp}, KI {args.ki}, two tones, no feedforward", 300,
                      dict(tone_freq=words_of, ff_enable=0, kp=kp, ki=args.ki)))
    for kp in (6, 7, 8):
        cases.append((f"KP {kp}, KI {args.ki}, no jitter", 300,
                      dict(ff_enable=0, freq_track=0, kp=kp, ki=args.ki)))
    table(args, cases[:3], TONES)
    table(args, cases[3:], [])


def main():
    parser = argparse.ArgumentParser(description="Closed-loop lock and jitter studies of the timing loop")
    parser.add_argument("study", choices=["lock", "jitter", "gain"])
    parser.add_argument("--cycles", type=int, default=8000)
    parser.add_argument("--offsets", type=int, default=16)
    parser.add_argument("--depth", type=int, default=300)
    parser.add_argument("--kp", type=int, default=8)
    parser.add_argument("--ki", type=int, default=16)
    args = parser.parse_args()
    if args.study == "lock":
        lock_study(args)
    elif args.study == "jitter":
        jitter_study(args)
    else:
        gain_study(args)


if __name__ == "__main__":
    main()
