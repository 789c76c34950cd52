#!/usr/bin/env python3
import math
import os
import sys

import klayout.db as kdb

LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
VERTICAL = {"M3", "M5", "M7"}
WIDTH = {"M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
CASE_STEP = 10000

# Every case is drawn in track coordinates in nm: u along the layer's routing
# direction and v across it, with track t from v = t * pitch to t * pitch + width.
# A case returns its boxes (u0, v0, u1, v1) and its expected faults (rule, gap, u, v).


def on_track(layer, track, start, end):
    low = track * PITCH[layer]
    return (start, low, end, low + WIDTH[layer])


# M2 AND M3 CASES
def end_to_end(layer, gap):
    boxes = [on_track(layer, 0, 0, 200), on_track(layer, 0, 200 + gap, 400)]
    return boxes, [("S.4", gap, 200 + gap / 2, WIDTH[layer] / 2)]


def side_to_side(layer, gap):
    width = WIDTH[layer]
    boxes = [(0, 0, 200, width), (0, width + gap, 200, 2 * width + gap)]
    return boxes, [("S.1", gap, 100, width + gap / 2)]


def tip_to_side(layer, gap, tip=18):
    # The side belongs to a piece across the track, as a jog draws it.
    boxes = [(0, 0, 200, tip), (200 + gap, -100, 218 + gap, tip + 100)]
    return boxes, [("S.2", gap, 200 + gap / 2, tip / 2)]


def pieces_side_by_side(layer, gap, length=30):
    width = WIDTH[layer]
    boxes = [(0, 0, length, width), (0, width + gap, length, 2 * width + gap)]
    return boxes, [("S.3", gap, length / 2, width + gap / 2)]


def wide_end_to_end(layer, gap, first=30, second=18):
    # Facing ends of first and second nm, the second centred on the first
    # within the 0.25 nm grid.
    low = math.floor(2 * (first - second)) / 4
    boxes = [(0, 0, 100, first), (100 + gap, low, 200 + gap, low + second)]
    rule = "S.5" if min(first, second) < 24 <= max(first, second) else "S.3"
    return boxes, [(rule, gap, 100 + gap / 2, low + second / 2)]


def corner(layer, wires, offset):
    # The end of the first wire faces the start of a wire on the next track.
    end = wires[0][2]
    boxes = [on_track(layer, track, end + offset if start == "offset" else start, stop) for track, start, stop in wires]
    space = PITCH[layer] - WIDTH[layer]
    return boxes, [("S.6", math.hypot(offset, space), end + offset / 2, WIDTH[layer] + space / 2)]


# M4 TO M7 CASES
def same_track(layer, gap):
    boxes = [on_track(layer, 0, 0, 400), on_track(layer, 0, 400 + gap, 800)]
    return boxes, [("S.2", gap, 400 + gap / 2, WIDTH[layer] / 2)]


def adjacent_tracks(layer, gap, joined=False, covered=False):
    boxes = [on_track(layer, 0, 0, 400), on_track(layer, 1, 400 + gap, 800)]
    if covered:
        # A wire beside the first end runs past it, so the end lies inside the
        # sized polygon where the deck does not look.
        boxes.append(on_track(layer, -1, 300, 900))
    if joined:
        # A wire beside the first end and one beyond both ends make the two
        # wires one polygon once sized across the track by 48 nm. The wire
        # beyond goes on the nearest track whose sized shape leaves the second
        # end uncovered.
        above = 2
        while above * PITCH[layer] - 48 <= PITCH[layer]:
            above += 1
        boxes += [on_track(layer, 1, -400, 200), on_track(layer, above, -400, 800)]
    rule = "S.4" if joined or covered else "S.3"
    return boxes, [(rule, gap, 400 + gap / 2, (WIDTH[layer] + PITCH[layer]) / 2)]


def two_tracks_apart(layer, gap):
    return [on_track(layer, 0, 0, 400), on_track(layer, 2, 400 + gap, 800)], []


def ends_apart(layer, gap, across):
    # Two ends off the tracks, whose extents lie the given distance apart across the track
    width = WIDTH[layer]
    boxes = [(0, 0, 400, width), (400 + gap, width + across, 800, 2 * width + across)]
    return boxes, [("S.3", gap, 400 + gap / 2, width + across / 2)]


def quiet(case):
    """The same boxes with no fault expected, for cases just outside a rule."""
    def draw(layer, gap):
        return case(layer, gap)[0], []
    return draw


CORNER_WIRES = {
    "plain": [(0, 0, 200), (1, "offset", 400)],
    "beside_first": [(0, 0, 200), (1, "offset", 400), (1, -200, 165)],
    "beside_second": [(0, 0, 200), (1, "offset", 400), (0, 236, 600)],
    "beside_both": [(0, 0, 200), (1, "offset", 400), (1, -200, 165), (0, 236, 600)],
    "outer_neighbours": [(0, 0, 200), (1, "offset", 400), (-1, 0, 400), (2, 0, 400)],
    "short_ends": [(0, 172, 200), (1, "offset", 228)],
    "short_in_line": [(0, 172, 200), (1, "offset", 228), (1, -200, 141)],
}


def corner_case(wires):
    def draw(layer, offset):
        return corner(layer, CORNER_WIRES[wires], offset)
    return draw


# name, layer, drawing, bad gap, good gap (nm)
CASES = []
for metal in ("M2", "M3"):
    for gap in (15, 20, 25, 30):
        CASES.append((f"end_to_end_{gap}", metal, end_to_end, gap, 31))
    CASES += [
        ("side_to_side", metal, side_to_side, 15, 18),
        ("tip_to_side", metal, tip_to_side, 22, 25),
        ("pieces_side_by_side", metal, pieces_side_by_side, 26, 27),
        ("wide_end_to_short_end", metal, wide_end_to_end, 29, 31),
    ]

# Edges of exactly 24 and 36 nm, and of one database unit more or less
CASES += [
    ("tip_36_to_side", "M2", lambda layer, gap: tip_to_side(layer, gap, 36), 24, 25),
    ("tip_36.25_to_side", "M2", quiet(lambda layer, gap: tip_to_side(layer, gap, 36.25)), 24, 24),
    ("pieces_36", "M2", lambda layer, gap: pieces_side_by_side(layer, gap, 36), 26, 27),
    ("pieces_36.25", "M2", quiet(lambda layer, gap: pieces_side_by_side(layer, gap, 36.25)), 26, 26),
    ("end_24_to_end_23.75", "M2", lambda layer, gap: wide_end_to_end(layer, gap, 24, 23.75), 29, 31),
    ("ends_24", "M2", lambda layer, gap: wide_end_to_end(layer, gap, 24, 24), 26, 27),
    ("ends_24_at_29", "M2", quiet(lambda layer, gap: wide_end_to_end(layer, gap, 24, 24)), 29, 29),
]

# Corner gaps of 18.0 to 18.7 nm, moved to 20.1 nm in the good copy
CASES += [
    ("plain", "M2", corner_case("plain"), 5, 9),
    ("aligned", "M2", corner_case("plain"), 0, 9),
    ("beside_first", "M2", corner_case("beside_first"), 5, 9),
    ("beside_second", "M2", corner_case("beside_second"), 5, 9),
    ("beside_both", "M2", corner_case("beside_both"), 5, 9),
    ("outer_neighbours", "M2", corner_case("outer_neighbours"), 5, 9),
    ("short_ends", "M2", corner_case("short_ends"), 5, 9),
    ("short_in_line", "M2", corner_case("short_in_line"), 3, 9),
    ("plain", "M3", corner_case("plain"), 5, 9),
    ("beside_both", "M3", corner_case("beside_both"), 5, 9),
    ("short_in_line", "M3", corner_case("short_in_line"), 3, 9),
]

for metal in ("M4", "M5", "M6", "M7"):
    CASES += [
        ("same_track", metal, same_track, 36, 40),
        ("adjacent_tracks", metal, adjacent_tracks, 30, 40),
        ("adjacent_tracks_joined", metal, lambda layer, gap: adjacent_tracks(layer, gap, joined=True), 30, 40),
        ("adjacent_tracks_covered", metal, lambda layer, gap: adjacent_tracks(layer, gap, covered=True), 30, 40),
        ("two_tracks_apart", metal, two_tracks_apart, 30, 30),
    ]

# The deck's sizing by 48 nm sees ends less than 48 nm apart across the track
CASES += [
    ("ends_47.75_apart", "M4", lambda layer, gap: ends_apart(layer, gap, 47.75), 30, 40),
    ("ends_48_apart", "M4", quiet(lambda layer, gap: ends_apart(layer, gap, 48)), 30, 30),
]


def to_layout(layer, origin, u, v):
    """A point in track coordinates, in nm of the layout."""
    return (origin + v, u) if layer in VERTICAL else (origin + u, v)


def write(path, good, rows):
    layout = kdb.Layout()
    # The flow's GDS has a database unit of 0.25 nm.
    layout.dbu = 0.00025
    top = layout.create_cell("metal_case")
    indices = {name: layout.layer(*spec) for name, spec in LAYERS.items()}
    for number, (name, layer, draw, bad_gap, good_gap) in enumerate(CASES):
        origin = CASE_STEP * number
        boxes, faults = draw(layer, good_gap if good else bad_gap)
        for u0, v0, u1, v1 in boxes:
            x0, y0 = to_layout(layer, origin, u0, v0)
            x1, y1 = to_layout(layer, origin, u1, v1)
            top.shapes(indices[layer]).insert(kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
        if good:
            continue
        for rule, gap, u, v in faults:
            x, y = to_layout(layer, origin, u, v)
            rows.append(f"{name},{layer}.{rule},{gap:.2f},{x / 1000:.5f},{y / 1000:.5f}")
    layout.write(path)


def compare(cases_csv, report):
    """Whether the report lists each bad case at its place and gap, and nothing else."""
    with open(cases_csv) as handle:
        cases = [line.strip().split(",") for line in handle.readlines()[1:] if line.strip()]
    # 'M2.S.4 gap 15.00 nm < 31 nm at X Y um'
    with open(report) as handle:
        found = [line.split() for line in handle if line.strip()]
    unmatched = list(found)
    missing = []
    for name, rule, gap, x, y in cases:
        match = next((words for words in unmatched if words[0] == rule and abs(float(words[2]) - float(gap)) < 0.006
                      and abs(float(words[8]) - float(x)) < 0.00006 and abs(float(words[9]) - float(y)) < 0.00006), None)
        if match is None:
            missing.append(f"metal gaps test: case {name} ({rule}, {gap} nm at {x} {y} um) is not listed")
        else:
            unmatched.remove(match)
    for line in missing:
        print(line)
    for words in unmatched:
        print(f"metal gaps test: the report lists a fault that no case has: {' '.join(words)}")
    print(f"metal gaps test: {len(cases) - len(missing)} of {len(cases)} cases listed, {len(unmatched)} other faults")
    return 1 if missing or unmatched else 0


def main():
    if sys.argv[1] == "--compare":
        return compare(sys.argv[2], sys.argv[3])
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rows = []
    write(os.path.join(out, "bad.gds"), False, rows)
    write(os.path.join(out, "good.gds"), True, [])
    with open(os.path.join(out, "cases.csv"), "w") as handle:
        handle.write("case,rule,gap_nm,x_um,y_um\n" + "".join(row + "\n" for row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
