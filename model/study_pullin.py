#!/usr/bin/env python3

import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vtr import signal, top  # noqa: E402
import gen_cases  # noqa: E402

WINDOW = 256
STEER_SCALE = 2.0 ** -18     # synthesizer frequency step per LSB of steer_word
STEER_LATENCY = 24           # dsp cycles from a steering update to the new frequency
RESET_CYCLES = 4
STEER_FIRST = 16             # first steering window after a reset


class SteeredStimulus(signal.Stimulus):
    """The stimulus sampled by a synthesizer whose frequency follows the steering word."""

    def __init__(self, symbols, **options):
        super().__init__(symbols, **options)
        self.time = 0.0          # block time of the next sample, UI
        self.ratio = 1.0         # sampling frequency over the nominal

    def next_word(self):
        spacing = 1.0 / signal.SAMPLES_PER_SYMBOL / self.ratio
        t = self.time + spacing * np.arange(signal.LANES)
        self.time += spacing * signal.LANES
        values = self.waveform(t - self.delay(t)) * self.scale
        if self.snr_db is not None:
            sigma = self.scale * math.sqrt(0.5 / 10 ** (self.snr_db / 10))
            values = values + sigma * (self.noise_rng.standard_normal(values.shape)
                                       + 1j * self.noise_rng.standard_normal(values.shape))
        return signal.pack(self.quantize(values), 8)[0]


def draw(job):
    seed, order, depth, windows, steer, ff_window, offset_ui = job
    rng = np.random.default_rng(seed)
    tones = [(gen_cases.TONE1_MHZ, 0.15, rng.uniform(0, 2 * math.pi)),
             (gen_cases.TONE2_MHZ, 0.08, rng.uniform(0, 2 * math.pi))]
    words_count = windows * WINDOW
    stimulus = SteeredStimulus(words_count * 2 + 64, seed=seed, snr_db=30.0, offset_ui=offset_ui,
                               tones=tones)
    ctrl = 0x1 | (0x8 if steer else 0)
    config = {"CTRL": ctrl, "DEPTH": depth, "TONE1_FREQ": gen_cases.omega(gen_cases.TONE1_MHZ),
              "TONE2_FREQ": gen_cases.omega(gen_cases.TONE2_MHZ), "EST_GAIN": (6 << 8) | 1}
    model = top.VireoTR(farrow_order=order, config=config)
    for _ in range(RESET_CYCLES - 1):
        model.edge(rst=1, in_data=0, in_valid=0)
    pending = []
    outputs = []
    x_trace = []
    words_trace = []
    limit_window = None
    word = 0
    for n in range(words_count):
        if n == ff_window * WINDOW:
            model.shadow["ff_enable"] = 1
        while pending and pending[0][0] <= n:
            word = pending.pop(0)[1]
            stimulus.ratio = 1.0 + word * STEER_SCALE
        result = model.step(stimulus.next_word(), 1)
        if result["steer_word"] is not None:
            value = result["steer_word"]
            pending.append((n + STEER_LATENCY, value - (1 << 20) if value >> 19 else value))
        if result["out_valid"]:
            outputs.append(result["out_data"])
        if n % WINDOW == 128:
            status = model.status()
            x_trace.append((status["DELAY"] - 3 * (1 << 21)) / (1 << 21))
            words_trace.append(word)
            if status["FLAGS"] and limit_window is None:
                limit_window = n // WINDOW
    return seed, x_trace, words_trace, limit_window, outputs


def detrended_rms(trace):
    trace = np.asarray(trace)
    mean = math.atan2(np.sum(np.sin(2 * math.pi * trace)), np.sum(np.cos(2 * math.pi * trace))) / (2 * math.pi)
    deviation = trace - mean
    deviation -= np.floor(deviation + 0.5)
    index = np.arange(len(deviation))
    fit = np.polyfit(index, deviation, 2)
    return float(np.sqrt(np.mean((deviation - np.polyval(fit, index)) ** 2)))


def judge(result, ff_window, depth, windows):
    seed, x_trace, words_trace, limit_window, outputs = result
    latency = depth + 15
    before_first = 12 * WINDOW - latency
    before = gen_cases.phase_trace(outputs, before_first, (ff_window - 12) * WINDOW)
    after_first = (ff_window + 4) * WINDOW - latency
    after = gen_cases.phase_trace(outputs, after_first, len(outputs) - after_first)
    # the pattern noise of the phase measure is left in both
    ratio = detrended_rms(after) / detrended_rms(before)
    settled = windows * 2 // 3
    x_tail = max(abs(v) for v in x_trace[settled:])
    word_tail = max(abs(v) for v in words_trace[settled:])
    # pull-in: the first window from which the delay stays within half a
    # sample of where it stands before the steering starts
    last = STEER_FIRST - 1
    pull_in = last
    while pull_in > 0 and abs(x_trace[pull_in - 1] - x_trace[last]) < 0.5:
        pull_in -= 1
    edge = max(abs(v) for v in x_trace) >= 2.99
    return ratio, x_tail, word_tail, pull_in, edge


def main():
    parser = argparse.ArgumentParser(description="pull-in after a dsp reset with a steered synthesizer")
    parser.add_argument("--draws", type=int, default=16)
    parser.add_argument("--first-seed", type=int, default=1000)
    parser.add_argument("--order", type=int, default=2)
    parser.add_argument("--depth", type=int, default=279)
    parser.add_argument("--windows", type=int, default=96)
    parser.add_argument("--steer", type=int, default=1)
    parser.add_argument("--ff-window", type=int, default=24)
    parser.add_argument("--offset-ui", type=float, default=0.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()
    jobs = [(args.first_seed + i, args.order, args.depth, args.windows, args.steer, args.ff_window,
             args.offset_ui) for i in range(args.draws)]
    settled = args.windows * 2 // 3
    summary = {"draws": 0, "edge": 0, "wrapped": 0, "x": 0.0, "word": 0, "pull_in": 0, "word_peak": 0}
    with Pool(args.jobs) as pool:
        for result in pool.imap(draw, jobs):
            ratio, x_tail, word_tail, pull_in, edge = judge(result, args.ff_window, args.depth, args.windows)
            seed, x_trace, words_trace, limit_window, _ = result
            print(f"seed {seed}: ratio with the measure's noise {ratio:.3f}, from window {settled} "
                  f"abs(x) {x_tail:.2f} and abs(word) {word_tail}, settled by window {pull_in}, "
                  f"at an end of the window {int(edge)}, DELAY_LIMIT from window {limit_window}", flush=True)
            if args.trace:
                print("  x " + " ".join(f"{v:.2f}" for v in x_trace))
                print("  w " + " ".join(str(v) for v in words_trace))
            summary["draws"] += 1
            summary["edge"] += int(edge)
            summary["wrapped"] += int(limit_window is not None)
            summary["x"] = max(summary["x"], x_tail)
            summary["word"] = max(summary["word"], word_tail)
            summary["pull_in"] = max(summary["pull_in"], pull_in)
            summary["word_peak"] = max(summary["word_peak"], max(abs(v) for v in words_trace))
    print(f"{summary['draws']} draws: {summary['edge']} reached an end of the window, "
          f"{summary['wrapped']} set DELAY_LIMIT; from window {settled} abs(x) at most {summary['x']:.2f} "
          f"and abs(word) at most {summary['word']}; settled by window {summary['pull_in']} at the latest; "
          f"largest word {summary['word_peak']}")

if __name__ == "__main__":
    main()
