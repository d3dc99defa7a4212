#!/usr/bin/env python3
"""usage: congestion_map.py ROUTED.def ROUTE.guide GRT.log CONGESTION.rpt MAP.png

Draws the use of each gcell after global routing and marks the gcells that the
router reports over capacity. The use comes from the route guides, scaled on
each layer to the router's own demand and resources, so the map shows where
the wires lie and the log and report say how much is too much. It prints the
peak use by layer and the overflow for the whole die and for the middle band.
"""

import os
import re
import struct
import sys
import zlib

import numpy as np

# routing direction, from the technology LEF
LAYERS = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H", "TopMetal1": "V"}
# the banks leave Metal2 to Metal4 next to no room
BLOCKED_OVER_MACROS = {"Metal2", "Metal3", "Metal4"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        macros.append((name, master, int(x) / units, int(y) / units, orient))
    return units, die, macros


def macro_sizes(masters):
    sizes = {}
    lef_dir = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    for master in masters:
        text = open(f"{lef_dir}/{master}.lef").read()
        width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups()
        sizes[master] = (float(width), float(height))
    return sizes


def read_totals(path):
    # resources and demand of each layer from the router's last congestion table
    text = open(path).read()
    tables = text.split("Final congestion report:")
    if len(tables) < 2:
        raise SystemExit(f"{path} has no final congestion report")
    totals = {}
    for match in re.finditer(r"^(\w+)\s+(\d+)\s+(\d+)\s+[0-9.]+%", tables[-1], re.M):
        totals[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return totals


def read_guides(path, units):
    boxes = {layer: [] for layer in LAYERS}
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as guides:
        for line in guides:
            match = pattern.match(line)
            if match and match.group(5) in boxes:
                boxes[match.group(5)].append([int(v) for v in match.groups()[:4]])
    return {layer: np.array(rows, dtype=np.float64).reshape(-1, 4) / units for layer, rows in boxes.items()}


def gcell_size(boxes):
    sizes = []
    for rows in boxes.values():
        if len(rows):
            sizes.append(np.min(np.minimum(rows[:, 2] - rows[:, 0], rows[:, 3] - rows[:, 1])))
    return float(min(sizes))


def usage(rows, direction, die, size, shape):
    # a guide that runs over several gcells along the layer's direction is a
    # wire and takes one track in each; the one-gcell guides at pins and vias
    # take none
    grid = np.zeros((shape[0] + 1, shape[1] + 1))
    if not len(rows):
        return grid[:-1, :-1]
    along = rows[:, 3] - rows[:, 1] if direction == "V" else rows[:, 2] - rows[:, 0]
    rows = rows[along > 1.5 * size]
    x1 = np.clip(((rows[:, 0] - die[0]) / size + 0.01).astype(int), 0, shape[1] - 1)
    y1 = np.clip(((rows[:, 1] - die[1]) / size + 0.01).astype(int), 0, shape[0] - 1)
    x2 = np.clip(((rows[:, 2] - die[0]) / size - 0.01).astype(int), 0, shape[1] - 1) + 1
    y2 = np.clip(((rows[:, 3] - die[1]) / size - 0.01).astype(int), 0, shape[0] - 1) + 1
    np.add.at(grid, (y1, x1), 1)
    np.add.at(grid, (y1, x2), -1)
    np.add.at(grid, (y2, x1), -1)
    np.add.at(grid, (y2, x2), 1)
    return grid.cumsum(0).cumsum(1)[:-1, :-1]


def colour(ratio):
    # blue through green and yellow to red at full
    stops = np.array([[0.0, 20, 20, 90], [0.4, 30, 120, 200], [0.7, 60, 190, 60],
                      [0.85, 240, 220, 40], [1.0, 230, 40, 30]])
    rgb = np.stack([np.interp(ratio, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], axis=-1)
    return rgb.astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        png.write(chunk(b"IEND", b""))


def read_overflow(path, die, size, shape):
    marked = np.zeros(shape, dtype=bool)
    text = open(path).read()
    for match in re.finditer(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", text):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        i = min(shape[0] - 1, int(((y1 + y2) / 2 - die[1]) / size))
        j = min(shape[1] - 1, int(((x1 + x2) / 2 - die[0]) / size))
        marked[i, j] = True
    return marked


def main(argv):
    if len(argv) != 6:
        print(__doc__.strip())
        return 2
    def_path, guide_path, log_path, report_path, png_path = argv[1:]
    units, die, macros = read_def(def_path)
    sizes = macro_sizes({master for _, master, *_ in macros})
    totals = read_totals(log_path)
    boxes = read_guides(guide_path, units)
    size = gcell_size(boxes)
    shape = (int(np.ceil((die[3] - die[1]) / size)), int(np.ceil((die[2] - die[0]) / size)))

    # macro cover of each gcell
    covered = np.zeros(shape, dtype=bool)
    outlines = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((x, y, x + width, y + height))
        covered[int((y - die[1]) / size):int(np.ceil((y + height - die[1]) / size)),
                int((x - die[0]) / size):int(np.ceil((x + width - die[0]) / size))] = True

    # the middle band lies between the buffer rows
    row_tops = [box[3] for box, (name, *_) in zip(outlines, macros) if name.startswith("u_pbuf") and box[1] < die[3] / 2]
    row_bottoms = [box[1] for box, (name, *_) in zip(outlines, macros) if name.startswith("u_pbuf") and box[1] > die[3] / 2]
    band = slice(int(np.ceil((max(row_tops) - die[1]) / size)), int((min(row_bottoms) - die[1]) / size))

    worst = np.zeros(shape)
    print(f"gcell {size:.2f} um, {shape[1]} x {shape[0]}, middle band {max(row_tops):.1f} to {min(row_bottoms):.1f} um")
    print("layer resource demand peak_pct band_peak_pct")
    for layer, direction in LAYERS.items():
        resource, demand = totals[layer]
        free = ~covered if layer in BLOCKED_OVER_MACROS else np.ones(shape, dtype=bool)
        used = usage(boxes[layer], direction, die, size, shape)
        used *= demand / max(used.sum(), 1.0)
        ratio = np.where(free, used / (resource / free.sum()), 0.0)
        worst = np.maximum(worst, ratio)
        print(f"{layer} {resource} {demand} {100 * ratio.max():.0f} {100 * ratio[band].max():.0f}")

    # no report means no overflow only where the log's last total reads zero
    if os.path.isfile(report_path):
        overflow = read_overflow(report_path, die, size, shape)
    else:
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", open(log_path).read(), re.M)
        if not totals or totals[-1] != ("0", "0", "0"):
            print(f"{report_path} is missing and the router's log reports overflow")
            return 1
        overflow = np.zeros(shape, dtype=bool)
    rgb = colour(np.minimum(worst, 1.0))
    rgb[overflow] = (230, 40, 230)
    for x1, y1, x2, y2 in outlines:
        i1, i2 = int((y1 - die[1]) / size), int(np.ceil((y2 - die[1]) / size)) - 1
        j1, j2 = int((x1 - die[0]) / size), int(np.ceil((x2 - die[0]) / size)) - 1
        rgb[i1:i2 + 1, [j1, j2]] = 255
        rgb[[i1, i2], j1:j2 + 1] = 255
    rgb[[band.start, band.stop], :] = (255, 255, 255)
    scale = max(1, int(1600 / shape[1]))
    rgb = np.repeat(np.repeat(rgb[::-1], scale, axis=0), scale, axis=1)
    write_png(png_path, rgb)
    print(f"wire use: worst gcell {100 * worst.max():.0f}%, middle band {100 * worst[band].max():.0f}%")
    print(f"router overflow: {int(overflow.sum())} gcells, {int(overflow[band].sum())} of them in the middle band")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
