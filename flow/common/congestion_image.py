#!/usr/bin/env python3
# ============================================================================
# congestion_image.py : global-route demand map from the route guides
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

# Track pitch of each routing layer (um), from the platform's track file
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_guides(path, tile, width, height, dbu):
    columns = int(width / tile) + 1
    rows = int(height / tile) + 1
    demand = {layer: numpy.zeros((rows, columns)) for layer in PITCH}
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    boxes = 0
    with open(path) as handle:
        for line in handle:
            match = box.match(line.strip())
            if not match:
                continue
            x0, y0, x1, y1 = (int(value) / dbu for value in match.groups()[:4])
            layer = match.group(5)
            if layer not in demand:
                continue
            boxes += 1
            # Each guide adds the length it runs through a tile in the layer's
            # own direction, counted in tile lengths, as tracks of demand.
            if layer in HORIZONTAL:
                row = min(rows - 1, int((y0 + y1) / 2 / tile))
                for column in range(int(x0 / tile), min(columns, int(x1 / tile) + 1)):
                    covered = min(x1, (column + 1) * tile) - max(x0, column * tile)
                    demand[layer][row, column] += max(0.0, covered) / tile
            else:
                column = min(columns - 1, int((x0 + x1) / 2 / tile))
                for row in range(int(y0 / tile), min(rows, int(y1 / tile) + 1)):
                    covered = min(y1, (row + 1) * tile) - max(y0, row * tile)
                    demand[layer][row, column] += max(0.0, covered) / tile
    if boxes == 0:
        sys.exit(f"congestion_image: no guide boxes read from {path}")
    return demand, boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("guides")
parser.add_argument("png")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--tile", type=float, default=2.7, help="gcell size in um")
parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
parser.add_argument("--dbu", type=float, default=1000.0, help="database units per um")
arguments = parser.parse_args()

demand, boxes = read_guides(arguments.guides, arguments.tile, *arguments.die, arguments.dbu)

# Demand of the worst layer in each tile, as a share of that layer's tracks
share = numpy.zeros_like(demand["M2"])
for layer, counts in demand.items():
    share = numpy.maximum(share, counts / (arguments.tile / PITCH[layer]))
share = numpy.clip(share, 0.0, 1.0)

# White at no demand through yellow to red at full
red = numpy.full_like(share, 255.0)
green = 255.0 * (1.0 - numpy.clip(share - 0.5, 0.0, 0.5) * 2.0)
blue = 255.0 * (1.0 - numpy.clip(share, 0.0, 0.5) * 2.0)
pixels = numpy.stack([red, green, blue], axis=2)[::-1]
pixels = pixels.repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)
write_png(arguments.png, pixels)
for layer, counts in demand.items():
    layer_share = counts / (arguments.tile / PITCH[layer])
    print(f"{layer}: mean {100 * layer_share.mean():.1f}%, peak {100 * layer_share.max():.1f}% of tracks")
print(f"{arguments.png}: {boxes} guide boxes, peak tile demand {100 * share.max():.0f}% of tracks, "
      f"{100 * (share > 0.8).mean():.2f}% of tiles above 80%")
