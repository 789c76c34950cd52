#!/usr/bin/env python3
"""Draws corner gaps into a copy of a flow GDS, to see scripts/corner_gaps.py
fail on a full die (a test input, not a design change).

Usage: draw_gaps.py IN_GDS OUT_GDS [COUNT]

Beside each of the first COUNT (default 2) M2 line ends of 18 nm wires
between 60 and 120 um along x and 60 and 100 um along y, with no M2 within
300 nm ahead of the end on the next track above, an M2 wire of 195 nm is
drawn on that track, starting 5 nm past the end: a corner gap of 18.7 nm.
Prints the midpoint of each gap in um, as the check lists it.
"""

import sys

import klayout.db as kdb


def main():
    source, target = sys.argv[1], sys.argv[2]
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    nm = int(round(0.001 / layout.dbu))
    layer = layout.find_layer(20, 0)
    region = kdb.Region(top.begin_shapes_rec(layer))
    region.merge()
    drawn = 0
    for polygon in region.each():
        box = polygon.bbox()
        if box.height() != 18 * nm or box.width() <= 200 * nm:
            continue
        if not (60000 * nm < box.left < 120000 * nm and 60000 * nm < box.bottom < 100000 * nm):
            continue
        probe = kdb.Region(kdb.Box(box.right - 50 * nm, box.top, box.right + 300 * nm, box.top + 60 * nm))
        if not (region & probe).is_empty():
            continue
        top.shapes(layer).insert(kdb.Box(box.right + 5 * nm, box.top + 18 * nm, box.right + 200 * nm, box.top + 36 * nm))
        print(f"drawn: 18.7 nm corner gap at {(box.right + 2.5 * nm) * layout.dbu:.4f} {(box.top + 9 * nm) * layout.dbu:.4f} um")
        drawn += 1
        if drawn == count:
            break
    if drawn < count:
        print(f"only {drawn} of {count} places found")
        return 1
    layout.write(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
