#!/usr/bin/env python3
"""usage: ir_map.py RAIL.voltage.csv OUT.png [BIN_UM]"""
import csv
import os
import struct
import sys
import zlib


def png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# white to yellow over the lower half of the rail's worst drop, yellow to red over the upper half
def colour(share):
    share = min(max(share, 0.0), 1.0)
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    source, out = sys.argv[1], sys.argv[2]
    bin_um = float(sys.argv[3]) if len(sys.argv) == 4 else 2.0

    # the supply voltage comes from the VDD analysis log beside the node voltages, also for VSS
    log = os.path.join(os.path.dirname(source), "VDD.log")
    supply = None
    with open(log) as handle:
        for line in handle:
            if line.startswith("Supply voltage"):
                supply = float(line.split(":")[1].split()[0])
    if not supply:
        sys.exit(f"ir_map: no supply voltage in {log}")

    # drop on VDD is the supply less the node voltage, on VSS the node voltage itself
    ground = "VSS" in source.split("/")[-1]
    drops = {}
    worst = (-1.0, 0.0, 0.0)
    width_um = height_um = 0.0
    count = 0
    with open(source) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(x / bin_um), int(y / bin_um))
            drops[key] = max(drops.get(key, 0.0), drop)
            width_um, height_um = max(width_um, x), max(height_um, y)
            if drop > worst[0]:
                worst = (drop, x, y)
            count += 1
    if count == 0:
        sys.exit(f"ir_map: no node in {source}")
    # each bin is 3 pixels square, with the scale bar to the east
    scale = 3
    columns, rows = int(width_um / bin_um) + 1, int(height_um / bin_um) + 1
    bar = 6
    width, height = (columns + bar) * scale, rows * scale
    pixels = bytearray([200] * (width * height * 3))
    for (column, row), drop in drops.items():
        red, green, blue = colour(drop / worst[0])
        for dy in range(scale):
            y = (rows - 1 - row) * scale + dy
            for dx in range(scale):
                offset = (y * width + column * scale + dx) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    for row in range(rows):
        red, green, blue = colour(row / max(rows - 1, 1))
        for dy in range(scale):
            y = (rows - 1 - row) * scale + dy
            for dx in range((columns + 2) * scale, width):
                offset = (y * width + dx) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    png(out, pixels, width, height)
    print(f"{source}: {count} nodes, worst drop {1000 * worst[0]:.2f} mV ({100 * worst[0] / supply:.2f}%) "
          f"at ({worst[1]:.1f}, {worst[2]:.1f}) um, map {out} in {bin_um:g} um bins")


main()
