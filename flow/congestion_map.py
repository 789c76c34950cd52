import csv
import os
import struct
import sys
import zlib

import numpy

build = os.environ["FLOW_BUILD"]
reports = os.path.join(build, "reports")
width = 1000

# GCELL TABLE
table = os.path.join(reports, "placed_congestion.csv")
with open(table) as stream:
    header = stream.readline().strip().split(",")
    layers = [name[:-len("_capacity")] for name in header if name.endswith("_capacity")]
    expected = ["x0", "y0", "x1", "y1"]
    for layer in layers:
        expected += [layer + "_capacity", layer + "_blocked", layer + "_usage"]
    if not layers or header != expected:
        sys.exit("%s: unexpected header %s" % (table, ",".join(header)))
    try:
        data = numpy.loadtxt(stream, delimiter=",", ndmin=2)
    except ValueError as error:
        sys.exit("%s: %s" % (table, error))

edges_x = numpy.unique(data[:, 0])
edges_y = numpy.unique(data[:, 1])
if len(data) != len(edges_x) * len(edges_y):
    sys.exit("%s: %d gcells do not fill a %d x %d grid" % (table, len(data), len(edges_x), len(edges_y)))
column = numpy.searchsorted(edges_x, data[:, 0])
row = numpy.searchsorted(edges_y, data[:, 1])

# USAGE
# Demand is the routed usage less the tracks lost to blockages and to the
# layer adjustment, over the tracks left. A few gcells come out below zero
# where the two routes differ in pin access, and count as empty.
capacity = data[:, 4::3]
blocked = data[:, 5::3]
usage = data[:, 6::3]
available = capacity - blocked
demand = usage - blocked
clipped = (demand < 0).sum(axis=0)
demand = numpy.maximum(demand, 0)
ratio = numpy.full(demand.shape, numpy.nan)
open_tracks = available > 0
ratio[open_tracks] = demand[open_tracks] / available[open_tracks]
ratio[~open_tracks & (demand > 0)] = numpy.inf
routable = ~numpy.isnan(ratio)
worst = numpy.where(routable, ratio, -1.0).max(axis=1)
worst[worst < 0] = numpy.nan

# TILES
# A gcell has only 6 to 12 free tracks on most layers, so the map shows tiles
# of 4 x 4 gcells: per layer the demand over the tracks left, then the worst
# layer.
tile = 4
tile_columns = (len(edges_x) + tile - 1) // tile
tile_index = (row // tile) * tile_columns + column // tile
tile_count = tile_columns * ((len(edges_y) + tile - 1) // tile)
tile_demand = numpy.zeros((tile_count, len(layers)))
tile_available = numpy.zeros((tile_count, len(layers)))
numpy.add.at(tile_demand, tile_index, demand)
numpy.add.at(tile_available, tile_index, numpy.maximum(available, 0))
tile_ratio = numpy.full(tile_demand.shape, -1.0)
tile_open = tile_available > 0
tile_ratio[tile_open] = tile_demand[tile_open] / tile_available[tile_open]
tile_ratio[~tile_open & (tile_demand > 0)] = numpy.inf
tile_worst = tile_ratio.max(axis=1)
tile_worst[tile_worst < 0] = numpy.nan

# SUMMARY
lines = ["%-6s %8s %8s %8s %8s %8s %8s" % ("layer", "mean", "max", "p99", ">90%", ">100%", "clipped")]
for index, layer in enumerate(layers):
    values = ratio[routable[:, index], index]
    mean = demand[:, index].sum() / max(available[open_tracks[:, index], index].sum(), 1)
    lines.append("%-6s %7.1f%% %7.1f%% %7.1f%% %8d %8d %8d" % (
        layer, 100 * mean, 100 * values.max(), 100 * numpy.percentile(values, 99),
        (values > 0.9).sum(), (values > 1.0).sum(), clipped[index]))
for name, worst_values in (("gcell", worst), ("tile", tile_worst)):
    values = worst_values[~numpy.isnan(worst_values)]
    lines.append("%-6s %8s %7.1f%% %7.1f%% %8d %8d %8s" % (
        name, "-", 100 * values.max(), 100 * numpy.percentile(values, 99),
        (values > 0.9).sum(), (values > 1.0).sum(), "-"))
lines.append("%d x %d gcells of %.2f um, tiles of %d x %d gcells, layers %s" % (
    len(edges_x), len(edges_y), edges_x[1] - edges_x[0], tile, tile, " ".join(layers)))
with open(os.path.join(reports, "placed_congestion.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))

# COLOURS
# Ten steps of 10% each, then overflow, then gcells without a track.
steps = [0x2b3a8c, 0x3565b0, 0x4a90c8, 0x7dbcd6, 0xb8e0c8,
         0xf0e68c, 0xf8c050, 0xf39033, 0xe0542a, 0xb51f1f,
         0xd01cd0, 0xb0b0b0]
level = numpy.full(tile_count, len(steps) - 1, dtype=int)
known = ~numpy.isnan(tile_worst)
level[known] = numpy.minimum((tile_worst[known] * 10).astype(int), 9)
level[known & (tile_worst > 1.0)] = 10
grid = numpy.full((len(edges_y), len(edges_x)), len(steps) - 1, dtype=int)
grid[row, column] = level[tile_index]

# MAP
boxes = list(csv.DictReader(open(os.path.join(reports, "placed_congestion_boxes.csv"))))
die = next(box for box in boxes if box["kind"] == "die")
scale = width / float(die["x1"])
map_height = int(float(die["y1"]) * scale) + 1
legend_top = map_height + 8
height = legend_top + 20
palette = numpy.array([[colour >> 16, (colour >> 8) & 0xff, colour & 0xff] for colour in steps], dtype=numpy.uint8)
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

pixel_column = numpy.searchsorted(edges_x, (numpy.arange(width) + 0.5) / scale, side="right") - 1
pixel_row = numpy.searchsorted(edges_y, (numpy.arange(map_height) + 0.5) / scale, side="right") - 1
pixels = grid[numpy.clip(pixel_row, 0, len(edges_y) - 1)][:, numpy.clip(pixel_column, 0, len(edges_x) - 1)]
image[:map_height] = palette[pixels[::-1]]


def outline(box, colour, thickness):
    x0 = int(float(box["x0"]) * scale)
    x1 = min(int(float(box["x1"]) * scale), width - 1)
    top = max(map_height - 1 - int(float(box["y1"]) * scale), 0)
    bottom = map_height - 1 - int(float(box["y0"]) * scale)
    image[top:top + thickness, x0:x1 + 1] = colour
    image[bottom - thickness + 1:bottom + 1, x0:x1 + 1] = colour
    image[top:bottom + 1, x0:x0 + thickness] = colour
    image[top:bottom + 1, x1 - thickness + 1:x1 + 1] = colour


for box in boxes:
    if box["kind"] == "core":
        outline(box, (96, 96, 96), 1)
    elif box["kind"] == "macro":
        outline(box, (0, 0, 0), 2)

# LEGEND
swatch = width // len(steps)
for index in range(len(steps)):
    image[legend_top:legend_top + 14, index * swatch + 2:(index + 1) * swatch - 2] = palette[index]

# PNG
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
with open(os.path.join(reports, "placed_congestion.png"), "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
