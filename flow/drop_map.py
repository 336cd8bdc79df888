#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_map.py    Static IR drop map from the sign-off's voltages
# ------------------------------------------------------------------------------

import csv
import re
import struct
import sys
import zlib

# ---- Settings -----------------------------------------------------------------

# Each tile of TILE um shows the worst drop of the cell supply pins in it,
# against the typical corner's 0.7 V. The colour runs from blue at no drop to
# red at the limit of 3%, and a tile over the limit is white. The VDD map
# stands left of the VSS map.
SUPPLY = 0.7
TILE = 2.0
SCALE = 3
LIMIT_MV = 0.03 * SUPPLY * 1000.0
GAP = 4


def read_drops(path, rail):
    rows = list(csv.DictReader(open(path)))
    volts = [float(row["Voltage"]) for row in rows]
    reference = SUPPLY if rail == "VDD" else 0.0
    points = []
    for row, volt in zip(rows, volts):
        drop = (reference - volt) if rail == "VDD" else (volt - reference)
        points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    return points


def tile_map(points, width, height):
    columns = int(width / TILE) + 1
    rows = int(height / TILE) + 1
    tiles = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column, row = int(x / TILE), int(y / TILE)
        if tiles[row][column] is None or drop > tiles[row][column]:
            tiles[row][column] = drop
    return tiles


def colour(drop):
    if drop is None:
        return (0, 0, 0)
    if drop > LIMIT_MV:
        return (255, 255, 255)
    share = max(0.0, drop / LIMIT_MV)
    return (int(255 * share), int(80 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_map.py IR_FOLDER LAYOUT.def OUT.png")
    folder, layout, out = sys.argv[1:]
    header = open(layout).read(4096)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()
    width, height = (float(box[2]) - float(box[0])) / units, (float(box[3]) - float(box[1])) / units

    maps = []
    for rail in ("VDD", "VSS"):
        points = read_drops("%s/%s.voltage.csv" % (folder, rail), rail)
        worst = max(points, key=lambda point: point[2])
        print("%s worst drop %.2f mV at %.1f, %.1f um" % (rail, worst[2], worst[0], worst[1]))
        maps.append(tile_map(points, width, height))

    # North up, each tile SCALE pixels square
    pixels = []
    for row in reversed(range(len(maps[0]))):
        line = []
        for index, tiles in enumerate(maps):
            if index:
                line += [(64, 64, 64)] * GAP
            for drop in tiles[row]:
                line += [colour(drop)] * SCALE
        pixels += [line] * SCALE
    write_png(out, pixels)


if __name__ == "__main__":
    main()
