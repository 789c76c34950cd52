#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from vtr import control, signal  # noqa: E402

# One line per cycle: the inputs applied before a rising edge, then the
# registered outputs expected after it, as hexadecimal fields.
def fields(*values):
    return " ".join(f"{v:x}" for v in values)


class Gaps:
    """Valid pattern with bursts and gaps of random length."""

    def __init__(self, rng, density, longest_gap=6):
        self.rng = rng
        self.density = density
        self.longest_gap = longest_gap
        self.left = 0
        self.state = 1

    def next(self):
        if self.left == 0:
            self.state = 1 if self.rng.random() < self.density else 0
            self.left = self.rng.randint(1, 40 if self.state else self.longest_gap)
        self.left -= 1
        return self.state


def reset_schedule(rng, cycles, pulses=3):
    reset = [0] * cycles
    for cycle in range(4):
        reset[cycle] = 1
    for _ in range(pulses):
        start = rng.randint(cycles // 5, cycles - 60)
        for cycle in range(start, start + rng.randint(1, 5)):
            reset[cycle] = 1
    return reset


# TIMING-ERROR DETECTOR

def detector_words(rng, width, count):
    """Generated signal segments with offsets and tones, and full-scale noise."""
    words = []
    gain = 1 << (width - 8)
    while len(words) < count:
        kind = rng.random()
        length = rng.randint(200, 600)
        if kind < 0.7:
            tones = [(rng.uniform(1, 20), rng.uniform(0, 0.3), rng.uniform(0, 6.3))]
            stimulus = signal.Stimulus(length * 2 + 64, seed=rng.randrange(1 << 30),
                                       modulation=rng.choice(["qpsk", "16qam"]),
                                       offset_ui=rng.random(), tones=tones,
                                       backoff_db=rng.uniform(6, 14),
                                       snr_db=rng.choice([None, 12.0, 20.0]))
            values = stimulus.sample(range(length * signal.LANES))
            words += signal.pack(stimulus.quantize(values, bits=width, gain=gain), width)
        else:
            for _ in range(length):
                if rng.random() < 0.5:
                    word = 0
                    for n in range(16):
                        word |= rng.choice([(1 << (width - 1)) - 1, 1 << (width - 1)]) << (width * n)
                    words.append(word)
                else:
                    words.append(rng.getrandbits(16 * width))
    return words[:count]


def detector_vectors(rng, width, cycles, record_output, error_output):
    unit = control.TimingDetector(width, record_output=record_output, error_output=error_output)
    words = detector_words(rng, width, cycles)
    gaps = Gaps(rng, 0.85)
    reset = reset_schedule(rng, cycles)
    lines = []
    for cycle in range(cycles):
        valid = gaps.next()
        index = rng.getrandbits(10)
        out = unit.step(reset[cycle], words[cycle], valid, index)
        lines.append(fields(reset[cycle], valid, index, words[cycle],
                            out["out_valid"], out["out_index"], out["record"], out["error"]))
    return lines


# LOOP FILTER

class Config:
    """Configuration fields that change now and then, as shadow loads would."""

    def __init__(self, rng, fields):
        self.rng = rng
        self.fields = fields
        self.values = {name: choose(rng) for name, choose in fields.items()}

    def next(self, probability):
        if self.rng.random() < probability:
            name = self.rng.choice(list(self.fields))
            self.values[name] = self.fields[name](self.rng)
        return self.values


def loop_filter_vectors(rng, cycles):
    unit = control.LoopFilter()
    reset = reset_schedule(rng, cycles, pulses=12)
    error_gaps = Gaps(rng, 0.9)
    read_gaps = Gaps(rng, 0.9)
    config = Config(rng, {
        "loop_enable": lambda r: int(r.random() < 0.8),
        "steer_enable": lambda r: int(r.random() < 0.8),
        "kp": lambda r: r.choice([0, 1, 6, 6, 8, 15, r.randrange(16)]),
        "ki": lambda r: r.choice([0, 10, 16, 16, 31, r.randrange(32)]),
        "skp": lambda r: r.choice([0, 8, 8, 31, r.randrange(32)]),
        "ski": lambda r: r.choice([0, 0, 12, 12, 31, r.randrange(32)]),
        "delay_init": lambda r: r.choice([0x600000, 0, 0xbfffff, 0xffffff, r.getrandbits(24)]),
    })
    index = 0
    counting = False
    scale = 2000
    lines = []
    # the last part holds the delay at an end of its range until the steering
    # word saturates
    saturate = {"loop_enable": 0, "steer_enable": 1, "skp": 0, "ski": 0, "delay_init": 0xffffff}
    for cycle in range(cycles):
        values = config.next(0.002)
        if cycle >= cycles - 56000:
            values = dict(values, **saturate)
        if rng.random() < 0.003:
            scale = rng.choice([3, 50, 2000, 32767])
        error = control.unsigned(max(-32768, min(32767, int(rng.gauss(0, scale)))), 16)
        if rng.random() < 0.01:
            error = rng.choice([0x7fff, 0x8000])
        ff = control.unsigned(rng.choice([0, int(rng.gauss(0, 1e3 * scale)), int(rng.gauss(0, 3e6))]), 24)
        error_valid = error_gaps.next()
        read_valid = read_gaps.next()
        if reset[cycle]:
            index = 0
            counting = False
        elif counting:
            index = (index + 1) & 1023
        elif rng.random() < 0.05:
            counting = True
        out = unit.step(reset[cycle], error, error_valid, read_valid, ff, index,
                        values["loop_enable"], values["steer_enable"], values["kp"], values["ki"],
                        values["skp"], values["ski"], values["delay_init"])
        lines.append(fields(reset[cycle], error, error_valid, read_valid, ff, index,
                            values["loop_enable"], values["steer_enable"], values["kp"], values["ki"],
                            values["skp"], values["ski"], values["delay_init"],
                            out["dist_k"], out["dist_mu"], out["status_delay"], out["status_freq"],
                            out["delay_limit"], out["steer_word"], out["steer_valid"]))
    return lines


# JITTER ESTIMATOR

class InputIndex:
    """Word index of the input stage: 0 until the first valid word, then counting."""

    def __init__(self):
        self.value = 0
        self.counting = False

    def step(self, rst, valid):
        if rst:
            self.value = 0
            self.counting = False
        elif self.counting:
            self.value = (self.value + 1) & 1023
        elif valid:
            self.counting = True
        return self.value


def estimator_segments(rng, cycles):
    """Segments of two-tone jitter with their depth and programmed tone words."""
    segments = []
    depths = [200, 278, 511, 300, 0, rng.randrange(1, 512)]
    left = cycles
    while left > 0:
        length = min(left, rng.randint(7000, 12000))
        frequencies = [rng.uniform(3, 7), rng.uniform(7, 12)]
        tones = [(f, rng.uniform(0.03, 0.12), rng.uniform(0, 6.3)) for f in frequencies]
        programmed = [control.frequency_word(f * (1 + rng.uniform(-0.004, 0.004))) for f in frequencies]
        segments.append({"length": length, "depth": depths[len(segments) % len(depths)],
                         "tones": tones, "programmed": programmed,
                         "offset": rng.random(), "ga": rng.choice([1, 1, 0, 2, 3]),
                         "fs": rng.choice([4, 4, 2, 8]),
                         "jump": (rng.randrange(length // 2, length), rng.randrange(0, 512))})
        left -= length
    return segments


def alignment_check(depth):
    """Amplitude set that the feedforward chooses at the first word of each window
    (1 for the previous window's), once the estimate is running."""
    unit = control.JitterEstimator()
    detector = control.TimingDetector(8)
    index = InputIndex()
    words = signal.generate(2600, seed=3, tones=[(5.0, 0.1, 0.0), (6.0, 0.1, 1.0)])
    ahead = detector.outputs()
    port = {"data": 0, "valid": 0, "index": 0}
    choices = []
    for cycle in range(2600):
        rst = int(cycle < 8)
        first = unit.ff_position[2] == 0
        unit.step(rst, ahead["record"], ahead["out_valid"], ahead["out_index"], port["index"],
                  depth, 1, 0, 1, 4, 76260, 91512, 0)
        if cycle > 1200 and first:
            choices.append(unit.use_previous)
        ahead = detector.step(rst, port["data"], port["valid"], port["index"])
        valid = int(not rst)
        port = {"data": words[cycle], "valid": valid, "index": index.step(rst, valid)}
    return set(choices)


def estimator_vectors(rng, cycles):
    # the feedforward is aligned from D_MIN = 279: L_EST = 25 seen from the pins
    assert alignment_check(278) == {1}, "D = 278 should use the previous window's estimate"
    assert alignment_check(279) == {0}, "D = 279 should use its own window's estimate"

    unit = control.JitterEstimator()
    detector = control.TimingDetector(8)
    index = InputIndex()
    reset = [0] * cycles
    for cycle in range(8):
        reset[cycle] = 1
    for _ in range(2):
        start = rng.randint(cycles // 4, cycles - 100)
        for cycle in range(start, start + rng.randint(1, 5)):
            reset[cycle] = 1
    gaps = Gaps(rng, 0.97, longest_gap=3)
    lines = []
    cycle = 0
    ahead = {"record": 0, "out_valid": 0, "out_index": 0}
    port = {"data": 0, "valid": 0, "index": 0}
    tone_freq = [0, 0]
    for segment in estimator_segments(rng, cycles):
        stimulus = signal.Stimulus(segment["length"] * 2 + 64, seed=rng.randrange(1 << 30),
                                   offset_ui=segment["offset"], tones=segment["tones"],
                                   snr_db=rng.choice([None, 16.0]))
        words = stimulus.words(0, segment["length"])
        load = 0
        for t in range(2):
            if segment["programmed"][t] != tone_freq[t]:
                tone_freq[t] = segment["programmed"][t]
                load |= 1 << t
        for offset in range(segment["length"]):
            # DEPTH is written once in each segment while words flow
            jump, jumped = segment["jump"]
            depth = jumped if offset >= jump else segment["depth"]
            rst = reset[cycle]
            ff_enable = int(rng.random() > 0.0005) if offset else 1
            freq_track = 1 if offset > 200 else rng.randrange(2)
            strobe = load if offset == 0 else 0
            inputs = (rst, ahead["record"], ahead["out_valid"], ahead["out_index"], port["index"],
                      depth, ff_enable, freq_track, segment["ga"], segment["fs"],
                      tone_freq[0], tone_freq[1], strobe)
            out = unit.step(*inputs)
            lines.append(fields(*inputs[:6], rng.getrandbits(10), rng.getrandbits(1), *inputs[6:],
                                out["ff_delay"], out["amp1"], out["amp2"], out["omega1"],
                                out["omega2"], out["phase"]))

            # the look-ahead detector and the port register at the same edge
            ahead = detector.step(rst, port["data"], port["valid"], port["index"])
            valid = 0 if rst else gaps.next()
            port = {"data": words[offset] if valid else port["data"], "valid": valid,
                    "index": index.step(rst, valid)}
            cycle += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description="Vectors for the control unit testbenches")
    parser.add_argument("unit", choices=["vtr_timing_detector", "vtr_loop_filter",
                                         "vtr_jitter_estimator"])
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=8)
    parser.add_argument("--record-output", type=int, default=1)
    parser.add_argument("--error-output", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    rng = random.Random(args.seed)
    if args.unit == "vtr_timing_detector":
        lines = detector_vectors(rng, args.width, args.cycles, bool(args.record_output),
                                 bool(args.error_output))
    elif args.unit == "vtr_loop_filter":
        lines = loop_filter_vectors(rng, args.cycles)
    elif args.unit == "vtr_jitter_estimator":
        lines = estimator_vectors(rng, args.cycles)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
