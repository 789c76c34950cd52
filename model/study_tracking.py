#!/usr/bin/env python3

import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import FF, FREQ_TRACK, WINDOW, omega  # noqa: E402

TONE1_MHZ = 3.7
TONE2_MHZ = 8.9
FS = 6
STEP = 1 << FS
STEP_WINDOW = 24
HOLD_BOUND = 4
READ_POSITION = 80


def draw(number, seed):
    """Tone phases, noise seed, depth and step direction of one draw."""
    rng = np.random.default_rng([seed, number])
    phases = rng.uniform(0.0, 2 * math.pi, 2)
    depth = int(rng.integers(279, 512))
    direction = 1 if number % 2 == 0 else -1
    return phases, int(rng.integers(1, 1 << 30)), depth, direction


def run_draw(job):
    number, seed, windows, order = job
    phases, noise_seed, depth, direction = draw(number, seed)
    start = omega(TONE1_MHZ)
    delta = direction * 16 * STEP
    step_mhz = (start + delta) / (1 << 24) * gen_cases.CYCLE_RATE / 1e6
    config = gen_cases.full_config(CTRL=FF | FREQ_TRACK, DEPTH=depth, TONE1_FREQ=start,
                                   TONE2_FREQ=omega(TONE2_MHZ), EST_GAIN=(FS << 8) | 1)
    tones = [(TONE1_MHZ, 0.15, phases[0]), (TONE2_MHZ, 0.05, phases[1])]
    count = windows * WINDOW
    probes = [w * WINDOW + READ_POSITION for w in range(windows)]
    traces = []
    for step_word in (STEP_WINDOW * WINDOW, None):
        words = gen_cases.signal_words(count, seed=noise_seed, step_word=step_word,
                                       step_mhz=step_mhz if step_word is not None else None,
                                       snr_db=30.0, tones=tones)
        run = gen_cases.Run(config, gen_cases.valid_words(words), order, probes=probes)
        traces.append([run.windows[step]["TONE1_OMEGA"] & 0xFFFFFF for step in probes])
    stepped, plain = traces
    return number, depth, direction, start, delta, stepped, plain


def summarize(result):
    number, depth, direction, start, delta, stepped, plain = result
    hold = max(abs(v - start) for v in plain + stepped[:STEP_WINDOW]) / STEP
    first = next((w for w, (a, b) in enumerate(zip(stepped, plain)) if a != b), None)
    toward = first is not None and (stepped[first] - plain[first]) * delta > 0
    target = start + delta
    # the first window from which OMEGA stays within the hold bound of the new frequency
    settled = None
    for w in range(len(stepped) - 1, STEP_WINDOW - 1, -1):
        if abs(stepped[w] - target) > HOLD_BOUND * STEP:
            break
        settled = w
    at_20 = abs(stepped[STEP_WINDOW + 20] - target) / STEP
    at_end = abs(stepped[-1] - target) / STEP
    return dict(at_end=at_end, number=number, depth=depth, direction=direction, hold=hold,
                first=None if first is None else first - STEP_WINDOW, toward=toward,
                settled=None if settled is None else settled - STEP_WINDOW, at_20=at_20)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, default=64)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--windows", type=int, default=STEP_WINDOW + 48)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    order = gen_cases.farrow_order_of_rtl()

    jobs = [(n, args.seed, args.windows, order) for n in range(args.draws)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = [summarize(r) for r in pool.map(run_draw, jobs)]

    for r in results:
        settled = (f"within {HOLD_BOUND} steps from s{r['settled']:+d}" if r["settled"] is not None
                   else f"not within {HOLD_BOUND} steps by the end, {r['at_end']:.0f} steps off there")
        first = f"s{r['first']:+d}" if r["first"] is not None else "never"
        print(f"draw {r['number']:2d}: D {r['depth']} step {'+' if r['direction'] > 0 else '-'}16, "
              f"hold {r['hold']:.0f} steps, first change {first} {'toward' if r['toward'] else 'AGAINST'}, "
              f"{r['at_20']:.0f} steps off at s+20, {settled}")

    firsts = [r["first"] for r in results]
    print()
    print(f"{len(results)} draws, seed {args.seed}, step at window {STEP_WINDOW}, {args.windows} windows")
    print(f"hold, worst over draws: {max(r['hold'] for r in results):.0f} steps")
    print("first change: " + ", ".join(f"s+{f} in {firsts.count(f)}" for f in sorted(set(f for f in firsts if f is not None)))
          + (f", none in {firsts.count(None)}" if None in firsts else ""))
    print(f"first change against the step: {sum(1 for r in results if not r['toward'])}")
    print(f"off at s+20, worst: {max(r['at_20'] for r in results):.0f} steps")
    settled = [r["settled"] for r in results]
    print(f"within {HOLD_BOUND} steps of the new frequency from s+{max(s for s in settled if s is not None)} on"
          + (f" ({settled.count(None)} draws never)" if None in settled else "") + " in every draw")


if __name__ == "__main__":
    main()
