#!/usr/bin/env python3
"""Picture of a rail's static drop from sign-off's pin voltages, with the bumps."""

import argparse
import csv
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of a sign-off IR run")
parser.add_argument("output", help="PNG file")
parser.add_argument("--net", required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--bumps", help="sign-off bump file, to mark the net's feed points")
parser.add_argument("--width-um", type=float, default=321.57)
parser.add_argument("--height-um", type=float, default=258.12)
parser.add_argument("--scale-mv", type=float, default=35.0)
parser.add_argument("--tile-um", type=float, default=1.0)
arguments = parser.parse_args()

columns = int(arguments.width_um / arguments.tile_um) + 1
rows = int(arguments.height_um / arguments.tile_um) + 1
worst = [[-1.0] * columns for _ in range(rows)]

# Worst drop in each tile
with open(arguments.voltages) as table:
    for entry in csv.DictReader(table):
        volts = float(entry["Voltage"])
        drop = arguments.supply - volts if volts > arguments.supply / 2 else volts
        column = int(float(entry["X location"]) / arguments.tile_um)
        row = int(float(entry["Y location"]) / arguments.tile_um)
        if 0 <= row < rows and 0 <= column < columns:
            worst[row][column] = max(worst[row][column], 1000.0 * drop)


def colour(millivolts):
    if millivolts < 0:
        return (255, 255, 255)
    level = min(millivolts / arguments.scale_mv, 1.0)
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


pixels = [[colour(worst[row][column]) for column in range(columns)] for row in reversed(range(rows))]

# Bumps as black squares
if arguments.bumps:
    text = open(arguments.bumps).read()
    block = text[text.index("power.sources." + arguments.net):]
    block = block[:block.index("]\n", block.index("[\n") + 2) + 1]
    for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block):
        column = int(float(x) / arguments.tile_um)
        row = rows - 1 - int(float(y) / arguments.tile_um)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= row + dy < rows and 0 <= column + dx < columns:
                    pixels[row + dy][column + dx] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(arguments.output, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"drop_map: {arguments.net}, worst {max(max(line) for line in worst):.1f} mV, wrote {arguments.output}")
