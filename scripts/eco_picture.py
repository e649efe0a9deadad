# picture of a metal-only change: eco_picture.py DEF TABLE NETS PNG X0 Y0 X1 Y1 WIDTH LEF...
# cells of the window in grey, the spares that the change uses in cyan, the clusters' other
# spares in magenta, and the wires of the changed nets by layer.

import re
import sys

import numpy

from layout_picture import lef_sizes, read_def, write_png

LAYER_COLOURS = {
    "Metal1": (120, 120, 255),
    "Metal2": (80, 200, 255),
    "Metal3": (80, 230, 120),
    "Metal4": (250, 210, 60),
    "Metal5": (255, 90, 90),
    "TopMetal1": (255, 255, 255),
}


def net_wires(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    wires = []
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0]
        if name not in names:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", entry):
            last = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                if last is None:
                    point = (int(x) / units, int(y) / units)
                else:
                    point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                if last is not None:
                    wires.append((layer, last, point))
                last = point
    return wires


def main():
    def_path, table_path, nets_path, png_path = sys.argv[1:5]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[5:9])
    width = int(sys.argv[9])
    sizes = lef_sizes(sys.argv[10:])
    used = set()
    for line in open(table_path):
        name = line.split("\t")[0]
        if name.startswith("spare_"):
            used.add(name)
    changed = {line.strip() for line in open(nets_path) if line.strip()}
    _, cells = read_def(def_path)
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, width, 3))

    def box(x, y, w, h, colour):
        c0, c1 = int((x - x0) * scale), int((x + w - x0) * scale) + 1
        r0, r1 = height - int((y + h - y0) * scale) - 1, height - int((y - y0) * scale)
        c0, c1 = max(c0, 0), min(c1, width)
        r0, r1 = max(r0, 0), min(r1, height)
        if c0 < c1 and r0 < r1:
            image[r0:r1, c0:c1] = colour

    for name, master, x, y, orient in cells:
        if master not in sizes or sizes[master][2] or "fill" in master or "decap" in master:
            continue
        w, h, _ = sizes[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        bare = name.lstrip("\\")
        if bare in used:
            colour = (0, 255, 255)
        elif bare.startswith("spare_"):
            colour = (255, 0, 255)
        else:
            colour = (70, 70, 70)
        box(x, y, w, h, colour)

    for layer, (ax, ay), (bx, by) in net_wires(def_path, changed):
        colour = LAYER_COLOURS.get(layer, (200, 200, 200))
        line = 0.6
        box(min(ax, bx) - line / 2, min(ay, by) - line / 2, abs(bx - ax) + line, abs(by - ay) + line, colour)
    write_png(png_path, image.astype(numpy.uint8))


main()
