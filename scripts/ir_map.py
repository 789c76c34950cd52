#!/usr/bin/env python3
import argparse
import csv
import os
import struct
import sys
import tomllib
import zlib

import numpy

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(description="Worst static drop per rail and a drop map from a sign-off out folder.")
parser.add_argument("out", help="sign-off out folder, holding ir/NET.voltage.csv and ir/NET.current.csv")
parser.add_argument("--config", default=os.path.join(root, "signoff", "vireo_tr.toml"), help="configuration with power.sources")
parser.add_argument("--limits", default=os.path.join(root, "signoff", "vireo_tr.limits.toml"), help="limits with ir_drop_pct")
parser.add_argument("--supply", type=float, default=0.63, help="VDD of the solver run in volts (default: SS, 0.63)")
parser.add_argument("--png", help="drop map (default: OUT/ir/drop_map.png)")
arguments = parser.parse_args()

rails = {"VDD": "power", "VSS": "ground"}
voltage_header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
current_header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
failures = []


def stop(message):
    print("ir map: FAIL (%s)" % message)
    sys.exit(1)


# LIMIT AND FEED POINTS
with open(arguments.limits, "rb") as stream:
    limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
if not isinstance(limit, (int, float)):
    stop("%s has no limits.ir_drop_pct" % arguments.limits)
with open(arguments.config, "rb") as stream:
    sources = tomllib.load(stream).get("power", {}).get("sources", {})
for net in rails:
    points = sources.get(net)
    if not points or not all(len(point) == 3 and all(isinstance(value, (int, float)) for value in point[1:]) for point in points):
        stop("%s gives no power.sources for %s" % (arguments.config, net))


# TABLES
# Every line must parse, because a line skipped could hold the worst drop.
def read_table(path, header, numeric):
    if not os.path.isfile(path):
        stop("%s is missing" % path)
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != header:
            stop("%s does not start with the header %s" % (path, ",".join(header)))
        for row in reader:
            try:
                if len(row) != len(header):
                    raise ValueError
                rows.append([float(row[index]) if index in numeric else row[index] for index in range(len(row))])
            except ValueError:
                stop("%s line %d does not parse: %s" % (path, reader.line_num, ",".join(row)))
    if not rows:
        stop("%s holds no rows" % path)
    return rows


results = {}
for net, kind in rails.items():
    nodes = read_table(os.path.join(arguments.out, "ir", net + ".voltage.csv"), voltage_header, {3, 4, 5})
    segments = read_table(os.path.join(arguments.out, "ir", net + ".current.csv"), current_header, {1, 2, 4, 5, 6})
    volts = numpy.array([row[5] for row in nodes])
    drop = arguments.supply - volts if kind == "power" else volts

    # A drop below zero means the solver held the rail at another supply.
    if drop.min() < -1e-6:
        stop("%s reaches %.4f V, beyond its %s reference of %.3f V, so the solver ran at another supply (see --supply)"
             % (net, volts.max() if kind == "power" else volts.min(), kind, arguments.supply if kind == "power" else 0.0))
    worst = int(drop.argmax())
    strongest = max(segments, key=lambda row: abs(row[6]))
    results[net] = {
        "x": numpy.array([row[3] for row in nodes]),
        "y": numpy.array([row[4] for row in nodes]),
        "drop": drop,
        "worst": nodes[worst],
        "drop_mv": 1e3 * drop[worst],
        "drop_pct": 100 * drop[worst] / arguments.supply,
        "segment": strongest,
    }

# REPORT
print("supply %.3f V, limit %g%% (%.2f mV), ir_drop_pct of %s" % (
    arguments.supply, limit, 10 * limit * arguments.supply, os.path.relpath(arguments.limits, root)))
for net, result in results.items():
    instance, terminal, layer, x, y, _ = result["worst"]
    segment = result["segment"]
    verdict = "PASS" if result["drop_pct"] <= limit else "FAIL"
    print("%s %s: worst drop %.2f mV, %.2f%% of the supply, at %s/%s on %s (%.3f, %.3f) um; mean %.2f mV over %d pins"
          % (net, verdict, result["drop_mv"], result["drop_pct"], instance, terminal, layer, x, y,
             1e3 * result["drop"].mean(), len(result["drop"])))
    print("%s largest segment current %.3f mA, %s (%.3f, %.3f) to %s (%.3f, %.3f) um"
          % (net, 1e3 * abs(segment[6]), segment[0], segment[1], segment[2], segment[3], segment[4], segment[5]))
    if verdict == "FAIL":
        failures.append("%s drops %.2f%%, over %g%%" % (net, result["drop_pct"], limit))

# MAP
# One panel per rail, coloured in tenths of the limit, with magenta over it
# and black crosses on the feed points.
steps = [0x2b3a8c, 0x3565b0, 0x4a90c8, 0x7dbcd6, 0xb8e0c8,
         0xf0e68c, 0xf8c050, 0xf39033, 0xe0542a, 0xb51f1f, 0xd01cd0]
palette = numpy.array([[colour >> 16, (colour >> 8) & 0xff, colour & 0xff] for colour in steps], dtype=numpy.uint8)
width = 1000
right = max(max(result["x"].max() for result in results.values()),
            max(point[1] for net in rails for point in sources[net]))
top = max(max(result["y"].max() for result in results.values()),
          max(point[2] for net in rails for point in sources[net]))
scale = (width - 1) / (1.02 * right)
panel = int(1.02 * top * scale) + 1
gap = 10
legend = 14
height = len(rails) * (panel + gap) + legend
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

for index, (net, result) in enumerate(results.items()):
    offset = index * (panel + gap)
    worst = numpy.full((panel, width), -1.0)
    column = numpy.clip((result["x"] * scale).astype(int), 0, width - 1)
    row = numpy.clip(panel - 1 - (result["y"] * scale).astype(int), 0, panel - 1)
    numpy.maximum.at(worst, (row, column), result["drop"])

    # Pins are sparser than pixels in places, so an empty pixel takes the
    # worst of its neighbours.
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    around = numpy.max([padded[1 + dy:1 + dy + panel, 1 + dx:1 + dx + width]
                        for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = numpy.where(worst < 0, around, worst)
    share = 100 * worst / arguments.supply / limit
    level = numpy.minimum((share * 10).astype(int), 9)
    level[share > 1.0] = 10
    filled = worst >= 0
    image[offset:offset + panel][filled] = palette[level[filled]]

    for _, x, y in sources[net]:
        column = int(x * scale)
        row = offset + panel - 1 - int(y * scale)
        image[max(row - 4, offset):min(row + 5, offset + panel), max(column - 1, 0):column + 1] = 0
        image[max(row - 1, offset):min(row + 1, offset + panel), max(column - 4, 0):column + 5] = 0

swatch = width // len(steps)
for index in range(len(steps)):
    image[height - legend:height, index * swatch + 2:(index + 1) * swatch - 2] = palette[index]


# PNG
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


picture = arguments.png or os.path.join(arguments.out, "ir", "drop_map.png")
os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
with open(picture, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print("map: %s, %s from the top" % (picture, " then ".join(rails)))

if failures:
    stop("; ".join(failures))
print("ir map: PASS")
