# picture of a layout for the README: layout_picture.py DEF PNG WIDTH LEF...
# power straps and wires are left out, so that the placement shows.

import re
import struct
import sys
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), "CLASS BLOCK" in body)
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


# colour of a cell: its unit where the name gives one, else its strip
SPARE = re.compile(r"^(spare_group_|spare_top_)([cn]\d+)_")
SPARE_COLOUR = (255, 0, 255)
UNIT_COLOURS = [
    (r"^(corridor_|clock_east_|clock_root)", (230, 60, 60)),
    (r"^u_merge\.", (90, 200, 90)),
    (r"^u_regs\.", (240, 220, 70)),
    (r"^(u_adc|u_ahb|u_rst)", (190, 120, 230)),
    (r"^u_chan\.", (245, 150, 50)),
    (r"^u_lane[02468]\.", (245, 150, 50)),
    (r"^u_lane[13579]\.", (240, 200, 90)),
    (r"^u_demod\.", (190, 120, 230)),
    (r"^(u_list|u_list_ctrl|u_config)\.", (240, 220, 70)),
    (r"^(u_replay|u_history|u_report|u_hist_lo|u_hist_hi)\.", (90, 200, 90)),
    (r"^clk", (255, 255, 255)),
]


def colour_of(name):
    for pattern, colour in UNIT_COLOURS:
        if re.match(pattern, name.lstrip("\\")):
            return colour
    return None


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    die, cells = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, width, 3))
    area = numpy.zeros((height, width, 3))
    pixel_area = (1.0 / scale) ** 2

    blocks = []
    strips = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        w, h, block = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if block:
            blocks.append((name, master, x, y, w, h))
            continue
        if "fill" in master or "antenna" in master or "decap" in master:
            continue
        strips.append((name, x, y, w, h))

    # partitions and SRAMs as filled boxes
    for name, master, x, y, w, h in blocks:
        colour = (70, 110, 170) if master.startswith("acq_") else (60, 190, 200)
        x0, x1 = int(x * scale), int((x + w) * scale)
        y0, y1 = height - int((y + h) * scale), height - int(y * scale)
        image[y0:y1, x0:x1] = colour
        image[y0:y1, [x0, max(x0, x1 - 1)]] = (230, 230, 230)
        image[[y0, max(y0, y1 - 1)], x0:x1] = (230, 230, 230)

    # standard cells as density, coloured by unit where the name gives one, else grey
    for name, x, y, w, h in strips:
        colour = colour_of(name)
        if colour is None:
            colour = (160, 160, 160)
        column = int((x + w / 2) * scale)
        row = height - 1 - int((y + h / 2) * scale)
        if 0 <= row < height and 0 <= column < width:
            area[row, column] += numpy.array(colour) * (w * h / pixel_area)
    # a box average over a few pixels turns single cells into the density of the logic
    radius = 3
    padded = numpy.pad(area, ((radius, radius), (radius, radius), (0, 0)))
    smooth = numpy.zeros_like(area)
    for dy in range(2 * radius + 1):
        for dx in range(2 * radius + 1):
            smooth += padded[dy:dy + height, dx:dx + width]
    area = smooth / (2 * radius + 1) ** 2
    density = area.sum(axis=2, keepdims=True) / 255.0
    cells_layer = numpy.where(density > 0, area / numpy.maximum(density, 1e-9), 0)
    strength = numpy.clip(density * 2.5, 0, 1)
    image = image * (1 - strength) + cells_layer * strength

    # spare clusters as magenta squares over the density, at the mean of their cells
    clusters = {}
    for name, x, y, w, h in strips:
        match = SPARE.match(name.lstrip("\\"))
        if match:
            clusters.setdefault(match.group(1) + match.group(2), []).append((x + w / 2, y + h / 2))
    for points in clusters.values():
        column = int(sum(p[0] for p in points) / len(points) * scale)
        row = height - 1 - int(sum(p[1] for p in points) / len(points) * scale)
        image[max(0, row - 2):row + 3, max(0, column - 2):column + 3] = SPARE_COLOUR

    # die outline
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (230, 230, 230)
    write_png(png_path, numpy.clip(image, 0, 255))
    print(f"{png_path}: {width} x {height} pixels, {len(strips)} cells, {len(blocks)} macros and partitions, "
          f"{len(clusters)} spare clusters")


if __name__ == "__main__":
    main()
