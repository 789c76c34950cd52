#!/usr/bin/env python3
import argparse
import math
import sys

import klayout.db as kdb

# LAYERS
# M1 is left out because the flow routes from M2 up and the kit's own cells break these rules on M1.
LAYERS = {
    "M2": (20, 0),
    "M3": (30, 0),
    "M4": (40, 0),
    "M5": (50, 0),
    "M6": (60, 0),
    "M7": (70, 0),
}
# Pin shapes are metal too, and some port pins lie outside the drawn wires.
PIN_DATATYPE = 251
HORIZONTAL = {"M2", "M4", "M6"}
EDGE_LENGTH_LAYERS = {"M2", "M3"}

# M2 AND M3 RULES
# From the kit's design rule manual, Table 3.12.1. Edges of the merged layer
# are classed by their whole length in nm: long above 36, mid from 24 to 36,
# short below 24, and a tip is mid or short.
LONG_ABOVE = 36
MID_FROM = 24
EDGE_RULES = [
    ("S.1", "long", "long", 18),
    ("S.2", "tip", "long", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "short", "short", 31),
    ("S.5", "mid", "short", 31),
]
CORNER_RULE = ("S.6", 20)

# M4 TO M7 RULES
# From the manual's Table 3.14.1 and its M6 and M7 counterpart
TIP_RULES = [("S.2", 40), ("S.3", 40), ("S.4", 40)]
TRACK_REACH = 48


def parse_layer(text):
    name, _, spec = text.partition("=")
    layer, _, datatype = spec.partition("/")
    if name not in LAYERS or not layer.isdigit() or not datatype.isdigit():
        raise argparse.ArgumentTypeError(f"layer '{text}' is not NAME=LAYER/DATATYPE with NAME one of {', '.join(LAYERS)}")
    return name, int(layer), int(datatype)


def rules_of(name):
    if name in EDGE_LENGTH_LAYERS:
        return [(rule, limit) for rule, _, _, limit in EDGE_RULES] + [CORNER_RULE]
    return list(TIP_RULES)


def overlap_centre(a0, a1, b0, b1):
    """Middle of the overlap of two intervals, or of the gap between them."""
    return (max(min(a0, a1), min(b0, b1)) + min(max(a0, a1), max(b0, b1))) / 2


def pair_centre(pair):
    first, second = pair.first, pair.second
    return ((first.x1 + first.x2 + second.x1 + second.x2) / 4,
            (first.y1 + first.y2 + second.y1 + second.y2) / 4)


# EDGE LENGTH RULES
def edge_rule_gaps(region, nm):
    edges = region.edges()
    edges.merged_semantics = False
    mid_from = round(MID_FROM * nm)
    long_from = round(LONG_ABOVE * nm) + 1

    # Every argument of with_length is given, because with two the Python
    # binding takes the overload (length, inverse). The same holds for sized.
    classes = {
        "long": edges.with_length(long_from, None, False),
        "tip": edges.with_length(0, long_from, False),
        "mid": edges.with_length(mid_from, long_from, False),
        "short": edges.with_length(0, mid_from, False),
    }
    found = []
    for rule, first, second, limit in EDGE_RULES:
        space = round(limit * nm)
        if first == second:
            pairs = classes[first].space_check(space, False, kdb.Metrics.Projection, None, None, None)
        else:
            pairs = classes[first].separation_check(classes[second], space, False, kdb.Metrics.Projection,
                                                    None, None, None)
        for pair in pairs.each():
            found.append((rule, pair.distance(), *pair_centre(pair)))
    return found


def intervals_overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0) > 0


def corner_gaps(region, nm):
    rule, limit = CORNER_RULE
    pairs = region.isolated_check(round(limit * nm), False, kdb.Metrics.Euclidian)
    gaps = {}
    for pair in pairs.each():
        e1, e2 = pair.first, pair.second
        x_overlap = intervals_overlap(min(e1.x1, e1.x2), max(e1.x1, e1.x2), min(e2.x1, e2.x2), max(e2.x1, e2.x2))
        y_overlap = intervals_overlap(min(e1.y1, e1.y2), max(e1.y1, e1.y2), min(e2.y1, e2.y2), max(e2.y1, e2.y2))
        if x_overlap or y_overlap:
            continue
        # The nearest points of two such edges are one end of each.
        ends1 = [(e1.x1, e1.y1), (e1.x2, e1.y2)]
        ends2 = [(e2.x1, e2.y1), (e2.x2, e2.y2)]
        gap, a, b = min((math.hypot(p[0] - q[0], p[1] - q[1]), p, q) for p in ends1 for q in ends2)
        # Both edges at a corner report the same gap, so keep one entry per pair of corners.
        gaps[tuple(sorted((a, b)))] = gap
    return [(rule, gap, (a[0] + b[0]) / 2, (a[1] + b[1]) / 2) for (a, b), gap in sorted(gaps.items())]


# TIP RULES
def span(edge, horizontal):
    return (edge.y1, edge.y2) if horizontal else (edge.x1, edge.x2)


def position(edge, horizontal):
    return edge.x1 if horizontal else edge.y1


def inside_point(edge):
    """A point one database unit inside the shape, at the middle of its edge."""
    inward = kdb.Vector(edge.dy(), -edge.dx())
    step = kdb.Vector((inward.x > 0) - (inward.x < 0), (inward.y > 0) - (inward.y < 0))
    return kdb.Point((edge.x1 + edge.x2) // 2, (edge.y1 + edge.y2) // 2) + step


def tip_rule_gaps(region, nm, horizontal):
    edges = region.edges()
    edges.merged_semantics = False
    tips = edges.with_angle(90 if horizontal else 0, False)
    found = []

    # Tips on one track
    same_rule, same_limit = TIP_RULES[0]
    for pair in tips.space_check(round(same_limit * nm), False, kdb.Metrics.Projection, None, None, None).each():
        found.append((same_rule, pair.distance(), *pair_centre(pair)))

    # Tips on adjacent tracks
    # The flow's deck sizes the wires across the track by 48 nm, so it sees two
    # ends that lie less than 48 nm apart across the track. Each tip is
    # extended by half of that instead, so that an end stays paired where a
    # third wire's sizing would cover it. The ends then lie in separate sized
    # polygons (S.3) or in one (S.4, with a parallel run), as the deck splits them.
    reach = round(TRACK_REACH * nm)
    extended = kdb.Edges()
    extended.merged_semantics = False
    tip_of = {}
    for tip in tips.each():
        longer = tip.extended(reach // 2)
        extended.insert(longer)
        tip_of[longer] = tip
    ends = []
    adjacent_limit = TIP_RULES[1][1]
    for pair in extended.space_check(round(adjacent_limit * nm), True, kdb.Metrics.Projection, None, None, None).each():
        first, second = tip_of[pair.first], tip_of[pair.second]
        # A pair on one track belongs to S.2 above.
        if intervals_overlap(*sorted(span(first, horizontal)), *sorted(span(second, horizontal))):
            continue
        ends.append((first, second, pair.distance()))
    if not ends:
        return found

    sized = region.sized(0, reach, 2) if horizontal else region.sized(reach, 0, 2)
    sized.merge()
    inside = {tip: inside_point(tip) for pair in ends for tip in pair[:2]}
    probes = kdb.Region()
    for point in inside.values():
        probes.insert(kdb.Box(point, point + kdb.Vector(1, 1)))
    polygons = list(sized.interacting(probes).each())

    def polygon_of(point):
        return next(number for number, polygon in enumerate(polygons)
                    if polygon.bbox().contains(point) and polygon.inside(point))

    for first, second, gap in ends:
        rule = TIP_RULES[2][0] if polygon_of(inside[first]) == polygon_of(inside[second]) else TIP_RULES[1][0]
        along = (position(first, horizontal) + position(second, horizontal)) / 2
        across = overlap_centre(*span(first, horizontal), *span(second, horizontal))
        found.append((rule, gap, *((along, across) if horizontal else (across, along))))
    return found


def measure(region, name, nm):
    if name in EDGE_LENGTH_LAYERS:
        return edge_rule_gaps(region, nm) + corner_gaps(region, nm)
    return tip_rule_gaps(region, nm, name in HORIZONTAL)


def main():
    parser = argparse.ArgumentParser(description="Spacing rules of the routing metals over the whole die of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--layer", action="append", type=parse_layer,
                        help="measure only this layer, NAME=LAYER/DATATYPE (default M2 to M7 of the kit's map)")
    parser.add_argument("--report", help="also write the fault lines to this file")
    args = parser.parse_args()
    layers = args.layer or [(name, *spec) for name, spec in LAYERS.items()]

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"metal gaps: cannot read {args.gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"metal gaps: {args.gds} has {len(tops)} top cells, not one")
        return 2
    top = tops[0]

    lines = []
    counts = []
    errors = []
    for name, layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            errors.append(f"{name} ({layer}/{datatype}) is not in {args.gds}")
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is not None and datatype != PIN_DATATYPE:
            region.insert(top.begin_shapes_rec(pins))
        if region.is_empty():
            errors.append(f"{name} ({layer}/{datatype}) has no shape under {top.name}")
            continue
        region.merge()
        found = measure(region, name, 0.001 / layout.dbu)
        print(f"metal gaps: {name} ({layer}/{datatype}) has {region.count()} merged shapes")
        for rule, limit in rules_of(name):
            faults = sorted((x, y, gap) for label, gap, x, y in found if label == rule)
            counts.append(f"metal gaps: {name}.{rule} < {limit} nm: {len(faults)}")
            for x, y, gap in faults:
                lines.append(f"{name}.{rule} gap {gap * layout.dbu * 1000.0:.2f} nm < {limit} nm at "
                             f"{x * layout.dbu:.4f} {y * layout.dbu:.4f} um")

    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    for line in counts:
        print(line)
    for error in errors:
        print(f"metal gaps: {error}")
    if errors:
        return 2
    print(f"metal gaps: {len(lines)} faults in {top.name}")
    return 1 if lines else 0


if __name__ == "__main__":
    # A check that cannot run must never pass, so any exception ends as an error.
    try:
        status = main()
    except SystemExit as error:
        if not error.code:
            raise
        status = 2
    except Exception as error:
        print(f"metal gaps: {type(error).__name__}: {error}")
        status = 2
    print(["metal gaps: PASS", "metal gaps: FAIL", "metal gaps: ERROR"][status])
    sys.exit(status)
