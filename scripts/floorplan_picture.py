#!/usr/bin/env python3
"""Draw the floorplan of a placed or routed DEF as a small PNG: cell density in grey, macros coloured by the
instance that holds them, pins coloured by the first word of their name on the die edge, and the cells that
MARK_LIST names (one a line) as magenta squares with a black rim.

usage: scripts/floorplan_picture.py DEF LEF_DIR OUTPUT.png "MACRO ..." [PIXELS_PER_UM] [MARK_LIST]
"""
import glob
import re
import struct
import sys
import zlib

import numpy as np


def macro_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, float(x) / units, float(y) / units, orient))
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for block in re.split(r"\n\s*- ", pins_text)[1:]:
        name = block.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if placed and "USE POWER" not in block and "USE GROUND" not in block:
            pins.append((name, float(placed.group(1)) / units, float(placed.group(2)) / units))
    if not cells or not pins:
        sys.exit(f"floorplan_picture: no placed cells or pins in {path}")
    return die, cells, pins


PALETTE = [(200, 60, 40), (230, 150, 30), (40, 110, 200), (30, 150, 80), (140, 60, 170), (20, 20, 20),
           (0, 160, 170), (170, 110, 60)]


def colour_of(key, keys):
    return PALETTE[sorted(keys).index(key) % len(PALETTE)]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, lef_dir, output = sys.argv[1:4]
    macro_masters = set(sys.argv[4].split())
    scale = float(sys.argv[5]) if len(sys.argv) > 5 else 2.0
    marked_names = set()
    if len(sys.argv) > 6:
        with open(sys.argv[6]) as handle:
            marked_names = {line.strip().replace("\\", "") for line in handle if line.strip()}
    sizes = macro_sizes(lef_dir)
    die, cells, pins = read_def(def_path)
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    border = 4

    # cell density, one bin a pixel, macros left out
    density = np.zeros((height, width))
    macros = []
    drawn = 0
    for name, master, x, y, orient in cells:
        if master in macro_masters:
            macros.append((name, master, x, y))
            continue
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        drawn += 1
        column = min(width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, int((die[3] - y) * scale)))
        density[row, column] += 1
    if macro_masters and not macros:
        sys.exit("floorplan_picture: none of the macros " + " ".join(sorted(macro_masters)) + " is placed")
    kernel = np.ones(5) / 5
    for axis in (0, 1):
        density = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, density)
    grey = 235 - 150 * np.clip(density / max(np.percentile(density, 99), 1e-9), 0, 1)
    image = np.full((height + 2 * border, width + 2 * border, 3), 255, dtype=np.uint8)
    image[border:border + height, border:border + width, :] = grey[:, :, None].astype(np.uint8)

    # macros, by the top-level instance that holds them
    groups = {name: re.split(r"[./]", name.replace("\\", ""))[0] for name, _, _, _ in macros}
    for name, master, x, y in macros:
        colour = colour_of(groups[name], set(groups.values()))
        macro_width, macro_height = sizes[master]
        left = border + int((x - die[0]) * scale)
        right = border + int((x + macro_width - die[0]) * scale)
        top = border + int((die[3] - y - macro_height) * scale)
        bottom = border + int((die[3] - y) * scale)
        image[top:bottom, left:right, :] = colour
        image[top:bottom, left:left + 1, :] = 0
        image[top:bottom, right - 1:right, :] = 0
        image[top:top + 1, left:right, :] = 0
        image[bottom - 1:bottom, left:right, :] = 0

    # pins, as short marks outside the die edge, by the first word of their name
    words = {name: name.split("_")[0] for name, _, _ in pins}
    for name, x, y in pins:
        colour = colour_of(words[name], set(words.values()))
        column = border + int((x - die[0]) * scale)
        row = border + int((die[3] - y) * scale)
        if x - die[0] < 1.0:
            image[max(0, row - 0):row + 1, 0:border, :] = colour
        else:
            image[0:border, max(0, column):column + 1, :] = colour

    # marked cells
    marked = 0
    for name, master, x, y, orient in cells:
        if name.replace("\\", "") not in marked_names:
            continue
        marked += 1
        column = border + int((x - die[0]) * scale)
        row = border + int((die[3] - y) * scale)
        image[max(0, row - 3):row + 4, max(0, column - 3):column + 4, :] = 0
        image[max(0, row - 2):row + 3, max(0, column - 2):column + 3, :] = (230, 0, 200)
    if marked != len(marked_names):
        sys.exit(f"floorplan_picture: {len(marked_names) - marked} of the cells to mark are not placed in {def_path}")

    write_png(output, image)
    print(f"floorplan_picture: {output}, {image.shape[1]} x {image.shape[0]} pixels, {len(macros)} macros, "
          f"{drawn} cells, {len(pins)} pins, {marked} marked")


if __name__ == "__main__":
    main()
