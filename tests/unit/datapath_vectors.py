#!/usr/bin/env python3

import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from vtr import datapath  # noqa: E402


def fields(*values):
    return " ".join(f"{v:x}" for v in values)


def random_word(rng, bits):
    # mix uniform words with full-scale ones so that saturation is reached
    choice = rng.random()
    if choice < 0.15:
        pattern = rng.choice([0x80, 0x7F])
        return int.from_bytes(bytes(pattern if rng.random() < 0.5 else pattern ^ 0xFF
                                    for _ in range(bits // 8)), "little")
    return rng.getrandbits(bits)


class Gaps:
    """Valid pattern with bursts and gaps of random length. A reset is
    followed by a gap of 1 to 4 cycles, so that the index counter has to wait
    for the first valid word."""

    def __init__(self, rng, density):
        self.rng = rng
        self.density = density
        self.left = 0
        self.state = 1

    def next(self, reset=0):
        # in reset the valid bit is random, as the port must ignore it
        if reset:
            self.state = 0
            self.left = self.rng.randint(1, 4)
            return self.rng.randint(0, 1)
        if self.left == 0:
            self.state = 1 if self.rng.random() < self.density else 0
            self.left = self.rng.randint(1, 12 if self.state else 4)
        self.left -= 1
        return self.state


def reset_schedule(rng, cycles):
    """Reset held at the start and pulsed three times in mid-traffic, once for
    a single cycle, which is the only length at which the first reset edge
    alone has to clear every register."""
    reset = [0] * cycles
    for cycle in range(6):
        reset[cycle] = 1
    for length in (1, rng.randint(2, 6), rng.randint(2, 6)):
        start = rng.randint(cycles // 5, cycles - 50)
        for cycle in range(start, start + length):
            reset[cycle] = 1
    return reset


# INPUT STAGE

def input_stage_vectors(rng, cycles):
    unit = datapath.InputStage()
    gaps = Gaps(rng, 0.8)
    reset = reset_schedule(rng, cycles)
    lines = []
    first_valid = None
    for cycle in range(cycles):
        in_valid = gaps.next(reset[cycle])
        in_data = random_word(rng, datapath.WORD_BITS)
        out = unit.step(reset[cycle], in_data, in_valid)

        # the first accepted word after reset has index 0 and the counter then runs every cycle
        if reset[cycle]:
            first_valid = None
        elif in_valid and first_valid is None:
            first_valid = cycle
        expected_index = 0 if first_valid is None else (cycle - first_valid) & 0x3FF
        assert out["port_index"] == expected_index, (cycle, out["port_index"], expected_index)

        lines.append(fields(reset[cycle], in_valid, in_data,
                            out["port_data"], out["port_valid"], out["port_index"],
                            out["write_data"], out["write_valid"], out["write_index"]))
    return lines


# MACRO

def regfile_vectors(rng, cycles):
    ram = datapath.RegisterFile()
    lines = []
    for cycle in range(cycles):
        write_enable = 1 if rng.random() < 0.7 else 0
        read_enable = 1 if rng.random() < 0.7 else 0
        write_address = rng.randrange(datapath.RANK_ROWS)
        # a read of the address being written must return the old word
        if rng.random() < 0.2:
            read_address = write_address
        else:
            read_address = rng.randrange(datapath.RANK_ROWS)
        write_data = rng.getrandbits(64)
        write_mask = rng.choice([(1 << 64) - 1, 0, rng.getrandbits(64)])
        read_data = ram.step(write_enable, write_address, write_data, write_mask,
                             read_enable, read_address)
        lines.append(fields(write_enable, write_address, write_data, write_mask,
                            read_enable, read_address, read_data))
    return lines


# DELAY LINE

def delay_line_vectors(rng, cycles):
    source = datapath.InputStage()
    unit = datapath.DelayLine()
    gaps = Gaps(rng, 0.85)
    reset = reset_schedule(rng, cycles)

    # depth schedule: small, rank-crossing and deepest values in random order,
    # each held past its own delay so that the window checks reach it
    depths = [0, 1, 2, 3, 5, 127, 128, 129, 300, 511, rng.randint(4, 510)]
    rng.shuffle(depths)
    schedule = []
    for value in itertools.cycle(depths):
        schedule += [value] * (max(value, 1) + rng.randint(150, 400))
        if len(schedule) >= cycles:
            break
    # The read address takes DEPTH seven edges after the input, and every
    # stage between takes the input in reset.
    lag = [schedule[0]] * datapath.DEPTH_LAG
    depth = schedule[0]
    depth_since = 0
    last_reset = 0
    entered = []  # port register contents after each edge: (data, valid, index)
    lines = []
    checked = 0
    checked_depths = set()
    for cycle in range(cycles):
        if lag[-1] != depth:
            depth = lag[-1]
            depth_since = cycle
        lag = [schedule[cycle]] + [schedule[cycle] if reset[cycle] else lag[s - 1]
                                   for s in range(1, datapath.DEPTH_LAG)]
        if reset[cycle]:
            last_reset = cycle
        in_valid = gaps.next(reset[cycle])
        in_data = random_word(rng, datapath.WORD_BITS)

        # the delay line sees the input stage registers from before this edge
        before = source.outputs()
        dist_k = rng.randrange(8)
        dist_mu = rng.randrange(256)
        out = unit.step(reset[cycle], before["write_data"], before["write_valid"],
                        before["write_index"], before["port_index"], schedule[cycle], dist_k, dist_mu)
        source.step(reset[cycle], in_data, in_valid)
        entered.append((source.port_data, source.port_valid, source.port_index))

        if check_window(entered, cycle, max(depth, 1), depth_since, last_reset, dist_k, dist_mu, out):
            checked += 1
            checked_depths.add(depth)

        lines.append(fields(reset[cycle], before["write_valid"], before["write_index"],
                            before["port_index"], schedule[cycle], dist_k, dist_mu, before["write_data"],
                            out["read_index"], out["read_valid"], out["tap_valid"],
                            out["tap_start"], out["tap_mu"], out["taps"]))
    assert checked > cycles // 3, checked
    assert len(checked_depths) == len(set(depths)), (sorted(checked_depths), sorted(depths))
    return lines


def check_window(entered, edge, depth, depth_since, last_reset, dist_k, dist_mu, out):
    """Hold the delay line outputs after an edge to the specification's timing.

    Returns 1 when the edge was checked. Edges whose words were read before the
    last DEPTH change, or entered before the last reset, are skipped.
    """
    newest = edge - 5 - depth
    if newest <= last_reset or newest < depth_since:
        return 0

    # read_valid loads at edge n + 2 + D for the word that entered at edge n
    assert out["read_valid"] == entered[edge - 2 - depth][1], (edge, depth)

    # the window shifts exactly when the word that entered at edge s - 5 - D is valid
    assert out["tap_valid"] == entered[newest][1], (edge, depth)
    if not out["tap_valid"]:
        return 1

    # the window holds the three newest valid words since the reset, zeros before them
    words = [(cycle, entry[0], entry[2]) for cycle, entry in
             enumerate(entered[:newest + 1]) if cycle > last_reset and entry[1]][-3:]
    if words[0][0] < depth_since:
        return 0
    words = [None] * (3 - len(words)) + words
    offset = min(dist_k, 5)
    for lane in range(datapath.LANES):
        for channel in range(datapath.CHANNELS):
            for tap in range(datapath.TAPS):
                position = offset + lane + tap
                word = words[position // 4]
                expected = 0 if word is None else datapath.sample(word[1], position % 4, channel)
                assert datapath.tap_field(out["taps"], lane, channel, tap) == expected, \
                    (edge, lane, channel, tap)
    assert out["tap_mu"] == dist_mu, edge
    middle = words[1]
    assert out["tap_start"] == (1 if middle is not None and middle[2] & 0xFF == 0 else 0), edge
    return 1


# FARROW

def farrow_width_check(order):
    # For a fixed M every intermediate is linear in the taps but for floors
    # that lose less than 1 each, so the 16 tap corners bound it within order.
    largest = 0
    for x in itertools.product([-128, 127], repeat=4):
        coeff = datapath.farrow_coefficients(list(x), order)
        for mu in range(256):
            acc = datapath.horner_first(coeff[order], mu)
            for i in range(order - 1, 0, -1):
                largest = max(largest, abs(acc + 4 * coeff[i]))
                acc = datapath.horner_step(acc, coeff[i], mu)
            largest = max(largest, abs(acc + 4 * coeff[0] + 2))
    assert largest + order < 1 << (datapath.ACC_WIDTH - 1), (order, largest)


def farrow_reference_checks(rng, order):
    farrow_width_check(order)
    # every coefficient set returns x1 at mu = 0, and the fit is close to the real polynomial
    for _ in range(2000):
        x = [rng.randint(-128, 127) for _ in range(4)]
        assert datapath.farrow_point(x, 0, order) == 4 * x[1]
        mu = rng.randrange(256)
        real = [c / 4 for c in datapath.farrow_coefficients(x, order)]
        value = sum(c * (mu / 256) ** i for i, c in enumerate(real))
        exact = max(-512, min(511, 4 * value))
        assert abs(datapath.farrow_point(x, mu, order) - exact) <= 1.0, (x, mu, order)


def farrow_vectors(rng, cycles, order):
    farrow_reference_checks(rng, order)
    unit = datapath.Farrow(order)
    gaps = Gaps(rng, 0.75)
    reset = reset_schedule(rng, cycles)
    loaded = {}
    lines = []
    for cycle in range(cycles):
        taps = random_word(rng, 512)
        tap_mu = rng.choice([0, 255, rng.randrange(256)])
        tap_valid = gaps.next()
        tap_start = 1 if rng.random() < 0.1 else 0
        out = unit.step(reset[cycle], taps, tap_mu, tap_valid, tap_start)
        if tap_valid and not reset[cycle]:
            loaded[cycle] = (taps, tap_mu, tap_start)

        # taps presented before edge c were loaded by the window at edge c - 1, and
        # the output port register holds their word 7 edges after that
        source = loaded.get(cycle - 6)
        if source is not None and not any(reset[cycle - 6:cycle + 1]):
            taps_in, mu_in, start_in = source
            assert out["out_valid"] == 1
            assert out["out_start"] == start_in
            for output in range(datapath.OUTPUTS):
                lane, channel = divmod(output, datapath.CHANNELS)
                x = [datapath.tap_field(taps_in, lane, channel, t) for t in range(4)]
                y = datapath.signed(out["out_data"] >> (10 * output), 10)
                assert y == datapath.farrow_point(x, mu_in, order), (cycle, output)

        lines.append(fields(reset[cycle], tap_valid, tap_start, tap_mu, taps,
                            out["interp_valid"], out["interp_data"], out["out_valid"],
                            out["out_start"], out["out_data"]))
    return lines


def main():
    # Each line is one cycle: the inputs applied before a rising edge, then the
    # registered outputs expected after it, in hexadecimal. The model is first
    # held to references taken from the specification's timing and arithmetic.
    parser = argparse.ArgumentParser(description="Write datapath unit test vectors from the model.")
    parser.add_argument("unit", choices=["vtr_input_stage", "vtr_delay_line", "vtr_farrow",
                                         "fakeregfile_128x64"])
    parser.add_argument("output")
    parser.add_argument("--order", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.unit == "vtr_input_stage":
        lines = input_stage_vectors(rng, args.cycles)
    elif args.unit == "vtr_delay_line":
        lines = delay_line_vectors(rng, args.cycles)
    elif args.unit == "vtr_farrow":
        lines = farrow_vectors(rng, args.cycles, args.order)
    else:
        lines = regfile_vectors(rng, args.cycles)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
