import csv
import os

import pya

build = os.environ["FLOW_BUILD"]
stage = os.environ.get("PICTURE_STAGE", "placed")
width = 1000

# COLOURS
# Cells take the colour of their unit, macros are dark grey, ports black.
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939]
rows = list(csv.DictReader(open(os.path.join(build, "reports", f"{stage}_boxes.csv"))))
die = next(row for row in rows if row["kind"] == "die")
scale = width / float(die["x1"])
height = int(float(die["y1"]) * scale) + 1
units = sorted({row["unit"] for row in rows if row["kind"] == "cell" and row["unit"] != "top"})
colours = {unit: palette[index % len(palette)] for index, unit in enumerate(units)}
colours["top"] = 0xc8c8c8

# DRAWING
image = pya.PixelBuffer(width, height)
image.fill(0xffffffff)


def draw(row, colour):
    x0 = int(float(row["x0"]) * scale)
    x1 = max(x0 + 1, int(float(row["x1"]) * scale))
    y0 = int(float(row["y0"]) * scale)
    y1 = max(y0 + 1, int(float(row["y1"]) * scale))
    for x in range(max(x0, 0), min(x1, width)):
        for y in range(max(y0, 0), min(y1, height)):
            image.set_pixel(x, height - 1 - y, 0xff000000 | colour)


for row in rows:
    if row["kind"] == "cell":
        draw(row, colours[row["unit"]])
for row in rows:
    if row["kind"] == "macro":
        draw(row, 0x505050)
    elif row["kind"] == "pin":
        draw(row, 0x000000)
image.write_png(os.path.join(build, "reports", f"{stage}.png"))
print("units:", ", ".join("%s #%06x" % (unit, colours[unit]) for unit in units))
