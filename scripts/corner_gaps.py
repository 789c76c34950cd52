#!/usr/bin/env python3
"""Corner-to-corner gaps of the routing metals over the whole die of a GDS.

The kit's rules M2.S.6 and M3.S.6 ask for 20 nm between the corners of two
shapes of one routing metal that face each other diagonally, as where a line
end on one track faces another net's end on the next track. Sign-off's drc
runs the flow's deck on a sample of windows of a large die only. This check
reads every shape of each measured layer, flattened over the whole top cell,
and measures each gap between two separate shapes whose extents overlap
neither along x nor along y: a corner gap. A gap under the rule's spacing is
a fault, listed with its width and the midpoint of the two corners. M1 is
not measured by default: it is the cells' own layer, and the kit's cells
break M1.S.6 themselves (sign-off does not judge that rule either).

Usage: corner_gaps.py GDS [--layer NAME=LAYER/DATATYPE ...] [--space NM]
                          [--report FILE]

It prints one line per fault and ends with 'corner gaps: PASS' or
'corner gaps: FAIL'. A file that cannot be read, a missing top cell or a
measured layer with no shape ends it with 'corner gaps: ERROR' and exit 2,
never with a pass.
"""

import argparse
import math
import sys

import klayout.db as kdb

DEFAULT_LAYERS = ["M2=20/0", "M3=30/0"]


def parse_layer(text):
    name, _, spec = text.partition("=")
    layer, _, datatype = spec.partition("/")
    if not name or not layer.isdigit() or not datatype.isdigit():
        raise argparse.ArgumentTypeError(f"layer '{text}' is not NAME=LAYER/DATATYPE")
    return name, int(layer), int(datatype)


def intervals_overlap(a0, a1, b0, b1):
    """Whether two closed intervals share more than a point."""
    return min(a1, b1) - max(a0, b0) > 0


def corner_gaps(region, space_dbu):
    """Corner gaps under the spacing between separate shapes, as
    {(corner, corner): gap in database units}."""
    pairs = region.isolated_check(space_dbu, False, kdb.Metrics.Euclidian)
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
        # Both edges at a corner report the same gap: one entry per corner pair.
        gaps[tuple(sorted((a, b)))] = gap
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--layer", action="append", type=parse_layer,
                        help="a layer to measure, NAME=LAYER/DATATYPE (default M2 and M3 of the kit's map)")
    parser.add_argument("--space", type=float, default=20.0, help="the corner spacing in nm (default 20)")
    parser.add_argument("--report", help="also write the fault lines to this file")
    args = parser.parse_args()
    layers = args.layer or [parse_layer(text) for text in DEFAULT_LAYERS]

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # any read failure ends the check as an error
        print(f"corner gaps: cannot read {args.gds}: {error}")
        print("corner gaps: ERROR")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"corner gaps: {args.gds} has {len(tops)} top cells, not one")
        print("corner gaps: ERROR")
        return 2
    top = tops[0]
    space_dbu = int(round(args.space / 1000.0 / layout.dbu))

    lines = []
    errors = []
    for name, layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            errors.append(f"{name} ({layer}/{datatype}) is not in {args.gds}")
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            errors.append(f"{name} ({layer}/{datatype}) has no shape under {top.name}")
            continue
        region.merge()
        gaps = corner_gaps(region, space_dbu)
        for (a, b), gap in sorted(gaps.items()):
            gap_nm = gap * layout.dbu * 1000.0
            lines.append(f"{name}.S.6 corner gap {gap_nm:.1f} nm < {args.space:g} nm at "
                         f"{(a[0] + b[0]) / 2 * layout.dbu:.4f} {(a[1] + b[1]) / 2 * layout.dbu:.4f} um")
        print(f"corner gaps: {name} ({layer}/{datatype}): {region.count()} shapes, "
              f"{len(gaps)} corner gaps under {args.space:g} nm")

    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    for error in errors:
        print(f"corner gaps: {error}")
    if errors:
        print("corner gaps: ERROR")
        return 2
    print(f"corner gaps: {len(lines)} faults in {top.name}")
    print("corner gaps: FAIL" if lines else "corner gaps: PASS")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
