"""Placed block as a PNG: cell density coloured by unit, macros outlined."""
import sys

import numpy

from png import write_png

boxes_path = sys.argv[1] if len(sys.argv) > 1 else "build/acq/reports/place_boxes.txt"
picture_path = sys.argv[2] if len(sys.argv) > 2 else "build/acq/place.png"

# unit colours, by instance name prefix
units = [
    ("u_dsss.u_farrow", (40, 90, 200)),
    ("u_dsss.gen_hyp", (90, 160, 240)),
    ("u_dsss", (20, 50, 140)),
    ("u_ofdm", (40, 160, 70)),
    ("u_history", (230, 140, 30)),
    ("u_ingress", (240, 190, 60)),
    ("u_agc", (200, 110, 20)),
    ("u_fifo", (250, 220, 120)),
    ("u_adc_if", (250, 220, 120)),
    ("u_regs", (140, 70, 170)),
    ("u_ahb", (140, 70, 170)),
    ("u_arbiter", (200, 50, 50)),
    ("u_cordic", (230, 100, 100)),
]
other = (185, 185, 185)

width = 1600
with open(boxes_path) as source:
    lines = [line.split() for line in source]
core = [float(value) for value in lines[0][1:5]]
scale = width / (core[2] - core[0])
height = int(round((core[3] - core[1]) * scale))

weight = numpy.zeros((height, width))
colour = numpy.zeros((height, width, 3))
macros = []
for fields in lines[1:]:
    kind, name = fields[0], fields[1]
    x0, y0, x1, y1 = (float(value) for value in fields[2:6])
    if kind == "macro":
        macros.append((x0, y0, x1, y1))
        continue
    # Only registers keep their unit's name through flat synthesis, so the
    # gates between them are drawn grey.
    rgb = next((rgb for prefix, rgb in units if name.startswith(prefix)), other) if name.endswith("_reg") else other
    column = min(width - 1, int(((x0 + x1) / 2 - core[0]) * scale))
    row = min(height - 1, int((core[3] - (y0 + y1) / 2) * scale))
    area = (x1 - x0) * (y1 - y0)
    weight[row, column] += area
    colour[row, column] += area * numpy.array(rgb)

# Each pixel takes the mean colour of its cells, faded by how full it is.
pixel_area = (1.0 / scale) ** 2
fill = numpy.clip(weight / pixel_area, 0.0, 1.0)[..., None]
mean = colour / numpy.maximum(weight, 1e-9)[..., None]
image = 255.0 * (1.0 - fill) + mean * fill

for x0, y0, x1, y1 in macros:
    c0, c1 = int((x0 - core[0]) * scale), int((x1 - core[0]) * scale)
    r0, r1 = int((core[3] - y1) * scale), int((core[3] - y0) * scale)
    image[r0:r1, c0:c1] = (225, 225, 225)
    for row in (r0, r1 - 1):
        image[row, c0:c1] = (0, 0, 0)
    for column in (c0, c1 - 1):
        image[r0:r1, column] = (0, 0, 0)

write_png(picture_path, image)
