import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from vtr.top import VireoTR, CONFIG_REGISTERS, STATUS_REGISTERS
from vtr.signal import generate

FARROW_ORDER = 3
WORDS = 5200            # past the 16 windows before the first steering update
LEAD_IN = 24
DRAIN = 700
GAP_PROBABILITY = 0.08
SEED = 5

# Loop, feedforward, frequency tracking and steering on, with two tones.
CONFIG = {
    "CTRL": 0xF,
    "DEPTH": 120,
    "LOOP_GAIN": (14 << 8) | 5,
    "STEER_GAIN": (10 << 8) | 6,
    "DELAY_INIT": 0x5C0000,
    "TONE1_FREQ": 0x012000,
    "TONE2_FREQ": 0x016000,
    "EST_GAIN": (3 << 8) | 1,
}

# The status fields that hold still once the words have drained.
STABLE_STATUS = ["DELAY", "FREQ", "FLAGS", "TONE1_AMP", "TONE2_AMP", "TONE1_OMEGA",
                 "TONE2_OMEGA", "PHASE"]


def main():
    folder = pathlib.Path(sys.argv[1])
    order = int(sys.argv[2]) if len(sys.argv) > 2 else FARROW_ORDER
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    words = generate(WORDS, seed=SEED, offset_ui=0.3, ppm=20.0,
                     tones=[(5.0e6, 0.05, 0.0), (6.2e6, 0.04, 1.0)])

    stimulus = [(0, 0)] * LEAD_IN
    for word in words:
        while rng.random() < GAP_PROBABILITY:
            stimulus.append((0, rng.getrandbits(128)))
        stimulus.append((1, int(word)))
    stimulus += [(0, 0)] * DRAIN

    model = VireoTR(farrow_order=order, config=CONFIG)
    expected = []
    steering = []
    for valid, data in stimulus:
        result = model.step(in_data=data, in_valid=valid)
        expected.append((result["out_valid"] << 161) | (result["out_start"] << 160) | result["out_data"])
        if result["steer_word"] is not None:
            steering.append(result["steer_word"])
    status = model.status()

    with open(folder / "config.hex", "w") as out:
        for name, value in CONFIG.items():
            out.write(f"{CONFIG_REGISTERS[name][0]:03x} {value:08x}\n")
    with open(folder / "stim.hex", "w") as out:
        for valid, data in stimulus:
            out.write(f"{(valid << 128) | data:033x}\n")
    with open(folder / "expect.hex", "w") as out:
        for line in expected:
            out.write(f"{line:041x}\n")
    with open(folder / "steer.hex", "w") as out:
        for word in steering:
            out.write(f"{word:05x}\n")
    with open(folder / "status.hex", "w") as out:
        for name in STABLE_STATUS:
            out.write(f"{STATUS_REGISTERS[name]:03x} {status[name]:08x}\n")
    with open(folder / "counts.txt", "w") as out:
        out.write(f"{len(CONFIG)} {len(stimulus)} {len(steering)} {len(STABLE_STATUS)}\n")

    if len(steering) < 2:
        sys.exit(f"smoke vectors at order {order}: {len(steering)} steering words, too few to compare the steering")
    outputs = sum(1 for line in expected if line >> 161)
    print(f"smoke vectors at order {order}: {len(stimulus)} cycles, {WORDS} words in, {outputs} words out, "
          f"{len(steering)} steering words, in {folder}")


if __name__ == "__main__":
    main()
