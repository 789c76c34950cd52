#!/usr/bin/env python3
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: draw_gaps.py IN_GDS OUT_GDS [COUNT]")
        return 2
    source, target = sys.argv[1], sys.argv[2]
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    nm = int(round(0.001 / layout.dbu))
    layer = layout.find_layer(20, 0)
    region = kdb.Region(top.begin_shapes_rec(layer))
    region.merge()

    # Places
    # An M2 line end of an 18 nm wire with nothing within 300 nm ahead of it,
    # on its own track or on the next track up.
    drawn = 0
    for polygon in region.each():
        box = polygon.bbox()
        if box.height() != 18 * nm or box.width() <= 200 * nm:
            continue
        if not (60000 * nm < box.left < 120000 * nm and 60000 * nm < box.bottom < 100000 * nm):
            continue
        probe = kdb.Region(kdb.Box(box.right + 1, box.bottom, box.right + 300 * nm, box.top + 60 * nm))
        probe += kdb.Region(kdb.Box(box.right - 50 * nm, box.top, box.right, box.top + 60 * nm))
        if not (region & probe).is_empty():
            continue

        # Gaps
        # A wire on the next track up that starts 5 nm past the end makes an
        # 18.7 nm corner gap, and one on the same track that starts 15 nm past
        # it makes a 15 nm gap between two line ends.
        top.shapes(layer).insert(kdb.Box(box.right + 5 * nm, box.top + 18 * nm, box.right + 200 * nm, box.top + 36 * nm))
        top.shapes(layer).insert(kdb.Box(box.right + 15 * nm, box.bottom, box.right + 200 * nm, box.top))
        print(f"drawn: 18.7 nm corner gap at {(box.right + 2.5 * nm) * layout.dbu:.4f} {(box.top + 9 * nm) * layout.dbu:.4f} um")
        print(f"drawn: 15 nm end gap at {(box.right + 7.5 * nm) * layout.dbu:.4f} {(box.bottom + 9 * nm) * layout.dbu:.4f} um")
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
