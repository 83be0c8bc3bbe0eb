#!/usr/bin/env python3
"""Draw the overflow of a global-route congestion report as a PNG: congestion_map.py REPORT DIE_W DIE_H OUT.

Each pixel is one um square. Overflow per square is summed over the layers and shown from dark
(none) through red to white (the report's largest), with the partitions' outlines in blue from
the lines 'block x0 y0 x1 y1' that the caller appends to the report's name with .blocks.
"""
import re
import struct
import sys
import zlib

report, width, height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
columns, rows = int(width) + 1, int(height) + 1
overflow = [[0] * columns for _ in range(rows)]
pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
for match in pattern.finditer(open(report).read()):
    amount = int(match.group(1))
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    overflow[int((y0 + y1) / 2)][int((x0 + x1) / 2)] += amount
peak = max(max(row) for row in overflow) or 1

pixels = [[(12, 12, 12)] * columns for _ in range(rows)]
for y in range(rows):
    for x in range(columns):
        level = min(1.0, overflow[y][x] / (0.25 * peak))
        if level > 0:
            pixels[y][x] = (255, int(255 * level), int(255 * level * level))
try:
    for line in open(report + ".blocks"):
        x0, y0, x1, y1 = (int(float(value)) for value in line.split()[1:5])
        for x in range(x0, min(x1, columns - 1) + 1):
            for y in (y0, min(y1, rows - 1)):
                pixels[y][x] = (60, 110, 255)
        for y in range(y0, min(y1, rows - 1) + 1):
            for x in (x0, min(x1, columns - 1)):
                pixels[y][x] = (60, 110, 255)
except FileNotFoundError:
    pass

raw = b"".join(b"\x00" + b"".join(struct.pack("BBB", *pixel) for pixel in row) for row in reversed(pixels))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(out, "wb").write(png)
print(f"{out}: peak overflow {peak} per um square")
