#!/usr/bin/env python3
"""Writes the test layouts of scripts/corner_gaps.py (generated, not drawn by hand).

Usage: make_cases.py OUT_DIR
       make_cases.py --compare OUT_DIR/cases.csv REPORT

Each case is a few M2 or M3 wires of 18 nm on tracks 36 nm apart, placed
10 um from the next case, in one top cell 'corner_case':
  bad.gds   every case holds one corner gap under 20 nm
  good.gds  the same wires moved so that each corner gap is 20 nm or more,
            or the ends run side by side
Also writes cases.csv: name, layer, gap in nm of the bad case, and the
centre of its gap in um.
"""

import math
import os
import sys

import klayout.db as kdb

LAYERS = {"M2": (20, 0), "M3": (30, 0)}
WIDTH = 18
PITCH = 36


def wire(layer, track, start, end):
    """A wire along the layer's direction: M2 along x, M3 along y (nm)."""
    low = track * PITCH
    if layer == "M2":
        return (start, low, end, low + WIDTH)
    return (low, start, low + WIDTH, end)


# name, layer, wires as (track, start, end) with the end of track 0 facing
# the start of track 1 at offset DX along the track; the good copy uses
# GOOD_DX. The neighbours run beside the two ends on the far sides of
# their tracks, as routed neighbours do.
CASES = [
    ("plain", "M2", [(0, 0, 200), (1, "dx", 400)], 5, 9),
    ("aligned", "M2", [(0, 0, 200), (1, "dx", 400)], 0, 9),
    ("beside_first", "M2", [(0, 0, 200), (1, "dx", 400), (1, -200, 165)], 5, 9),
    ("beside_second", "M2", [(0, 0, 200), (1, "dx", 400), (0, 236, 600)], 5, 9),
    ("beside_both", "M2", [(0, 0, 200), (1, "dx", 400), (1, -200, 165), (0, 236, 600)], 5, 9),
    ("outer_neighbours", "M2", [(0, 0, 200), (1, "dx", 400), (-1, 0, 400), (2, 0, 400)], 5, 9),
    ("short_ends", "M2", [(0, 172, 200), (1, "dx", 228)], 5, 9),
    ("short_beside", "M2", [(0, 172, 200), (1, "dx", 228), (-1, 0, 400), (2, 0, 400), (1, -200, 141)], 3, 9),
    ("plain", "M3", [(0, 0, 200), (1, "dx", 400)], 5, 9),
    ("beside_both", "M3", [(0, 0, 200), (1, "dx", 400), (1, -200, 165), (0, 236, 600)], 5, 9),
    ("short_beside", "M3", [(0, 172, 200), (1, "dx", 228), (-1, 0, 400), (2, 0, 400), (1, -200, 141)], 3, 9),
]


def write(path, good, rows):
    layout = kdb.Layout()
    # The flow's GDS has a database unit of 0.25 nm.
    layout.dbu = 0.00025
    top = layout.create_cell("corner_case")
    indices = {name: layout.layer(*spec) for name, spec in LAYERS.items()}
    for number, (name, layer, wires, bad_dx, good_dx) in enumerate(CASES):
        dx = good_dx if good else bad_dx
        # The end of track 0's first wire, which faces track 1's start.
        end = wires[0][2]
        origin = 10000 * number
        for track, start, stop in wires:
            if start == "dx":
                start = end + dx
            x0, y0, x1, y1 = wire(layer, track, start, stop)
            if layer == "M2":
                x0, x1 = x0 + origin, x1 + origin
            else:
                y0, y1 = y0 + origin, y1 + origin
            top.shapes(indices[layer]).insert(kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
        if not good:
            gap = math.hypot(dx, PITCH - WIDTH)
            if layer == "M2":
                cx, cy = origin + end + dx / 2, WIDTH + (PITCH - WIDTH) / 2
            else:
                cx, cy = WIDTH + (PITCH - WIDTH) / 2, origin + end + dx / 2
            rows.append(f"{name},{layer},{gap:.1f},{cx / 1000:.4f},{cy / 1000:.4f}")
    layout.write(path)


def compare(cases_csv, report):
    """Whether the check's report lists each bad case, at its place and gap,
    and nothing else."""
    with open(cases_csv) as handle:
        cases = [line.strip().split(",") for line in handle.readlines()[1:] if line.strip()]
    with open(report) as handle:
        found = [line.split() for line in handle if line.strip()]
    # 'M2.S.6 corner gap 18.7 nm < 20 nm at X Y um'
    listed = {(words[0].split(".")[0], words[3], f"{float(words[9]):.4f}", f"{float(words[10]):.4f}") for words in found}
    missing = [case for case in cases if (case[1], case[2], case[3], case[4]) not in listed]
    for case in missing:
        print(f"corner gaps test: case {case[0]} on {case[1]} ({case[2]} nm at {case[3]} {case[4]} um) is not listed")
    extra = len(found) - len(cases)
    if extra:
        print(f"corner gaps test: the report lists {len(found)} faults for {len(cases)} cases")
    return 1 if missing or extra else 0


def main():
    if sys.argv[1] == "--compare":
        return compare(sys.argv[2], sys.argv[3])
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rows = []
    write(os.path.join(out, "bad.gds"), False, rows)
    write(os.path.join(out, "good.gds"), True, [])
    with open(os.path.join(out, "cases.csv"), "w") as handle:
        handle.write("case,layer,gap_nm,x_um,y_um\n" + "".join(row + "\n" for row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
