#!/usr/bin/env python3
"""Layout picture of a placed or routed level: cell density, macros and blocks, die outline, as a PNG."""
import glob
import os
import re
import struct
import sys
import zlib

import numpy as np


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units, die, cells = 1000.0, [], []
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)[1]
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block):
        master, x, y, orient = match[2], int(match[3]) / units, int(match[4]) / units, match[5]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((master, x, y, width, height))
    return die, cells


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    def_path, image = sys.argv[1], sys.argv[2]
    lefs = sys.argv[3:] + glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef"))
    sizes = lef_sizes(lefs)
    die, cells = read_def(def_path, sizes)
    xs, ys = [x for x, _ in die], [y for _, y in die]
    span = max(max(xs) - min(xs), max(ys) - min(ys))
    scale = 900.0 / span
    width, height = int((max(xs) - min(xs)) * scale) + 1, int((max(ys) - min(ys)) * scale) + 1
    density = np.zeros((height, width))
    picture = np.full((height, width, 3), 255, dtype=np.uint8)

    # die: inside light grey, outside white
    if len(die) > 2:
        column = np.arange(width)[None, :] / scale + min(xs)
        row = (height - 1 - np.arange(height))[:, None] / scale + min(ys)
        inside = np.zeros((height, width), dtype=bool)
        for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
            if y1 != y2:
                crossing = ((row >= min(y1, y2)) & (row < max(y1, y2))) & (column < x1 + (row - y1) * (x2 - x1) / (y2 - y1))
                inside ^= crossing
    else:
        inside = np.ones((height, width), dtype=bool)
    picture[inside] = (236, 236, 236)

    macros = []
    for master, x, y, cell_width, cell_height in cells:
        if cell_width * cell_height > 50.0:
            macros.append((master, x, y, cell_width, cell_height))
            continue
        column, row = int((x - min(xs)) * scale), int((y - min(ys)) * scale)
        if 0 <= column < width and 0 <= row < height:
            density[height - 1 - row, column] += cell_width * cell_height
    pixel_area = 1.0 / (scale * scale)
    share = np.clip(density / pixel_area, 0.0, 1.0)
    cell_color = np.array((40, 90, 170))
    painted = share > 0
    picture[painted] = (picture[painted] * (1 - share[painted, None]) + cell_color * share[painted, None]).astype(np.uint8)

    for master, x, y, cell_width, cell_height in macros:
        left, right = int((x - min(xs)) * scale), int((x + cell_width - min(xs)) * scale)
        bottom, top = int((y - min(ys)) * scale), int((y + cell_height - min(ys)) * scale)
        rows = slice(max(height - 1 - top, 0), max(height - bottom, 0))
        fill = (200, 120, 40) if "fake" in master else (170, 190, 215)
        picture[rows, max(left, 0):right] = fill
        picture[rows, max(left, 0):right][[0, -1], :] = (60, 60, 60)
        picture[rows, [max(left, 0), max(right - 1, 0)]] = (60, 60, 60)
    write_png(image, picture)


if __name__ == "__main__":
    main()
