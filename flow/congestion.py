"""Global-route congestion of the block as a PNG: horizontal layers above, vertical below."""
import sys

import numpy

from png import write_png

map_path = sys.argv[1] if len(sys.argv) > 1 else "build/acq/reports/congestion_map.txt"
macros_path = sys.argv[2] if len(sys.argv) > 2 else "build/acq/reports/congestion_macros.txt"
picture_path = sys.argv[3] if len(sys.argv) > 3 else "build/acq/congestion.png"

values = numpy.loadtxt(map_path, comments="#")
columns = int(values[:, 0].max()) + 1
rows = int(values[:, 1].max()) + 1
usage = numpy.zeros((rows, columns, 4))
usage[values[:, 1].astype(int), values[:, 0].astype(int)] = values[:, 2:6]

# met1 and met3 run across, met2 and met4 up
horizontal = numpy.maximum(usage[..., 0], usage[..., 2])
vertical = numpy.maximum(usage[..., 1], usage[..., 3])


# White at zero, yellow at half the open tracks, red when full, black over
def colour(share):
    share = share[::-1]
    image = numpy.ones(share.shape + (3,)) * 255.0
    low = numpy.clip(share / 0.5, 0.0, 1.0)[..., None]
    high = numpy.clip((share - 0.5) / 0.5, 0.0, 1.0)[..., None]
    image = image * (1 - low) + numpy.array([250, 220, 60]) * low
    image = image * (1 - high) + numpy.array([220, 30, 30]) * high
    image[share > 1.0] = (0, 0, 0)
    return image


scale = 2
panels = []
for share in (horizontal, vertical):
    image = colour(share)
    with open(macros_path) as source:
        for line in source:
            name, x0, y0, x1, y1 = line.split()
            c0, c1 = int(float(x0)), int(float(x1))
            r0, r1 = rows - int(float(y1)), rows - int(float(y0))
            image[r0:r1, c0] = (0, 0, 0)
            image[r0:r1, min(c1, columns - 1)] = (0, 0, 0)
            image[r0, c0:c1] = (0, 0, 0)
            image[min(r1, rows - 1), c0:c1] = (0, 0, 0)
    panels.append(numpy.kron(image, numpy.ones((scale, scale, 1))))
    panels.append(numpy.full((6, columns * scale, 3), 128.0))
write_png(picture_path, numpy.concatenate(panels[:-1]))
print("peak horizontal %.2f, vertical %.2f, gcells over their open tracks %d" % (
    horizontal.max(), vertical.max(), int((horizontal > 1.0).sum() + (vertical > 1.0).sum())))
