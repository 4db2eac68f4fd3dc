#!/usr/bin/env python3
"""Static drop map of one sign-off IR run: the worst drop of the cells in
each 10 um bin, from ir/NET.voltage.csv, drawn from 0 (dark blue) to the
level's share (red) and beyond it (white). Writes a PNG:
    python3 flow/handoff/drop_map.py RUN NET SHARE_PCT OUT.png
"""
import csv
import pathlib
import re
import struct
import sys
import zlib

import numpy

run, net, share, out = pathlib.Path(sys.argv[1]), sys.argv[2], float(sys.argv[3]), sys.argv[4]
# The ground net's log states 0 V, so drops count against the power net's supply
log = (run / "ir" / "VDD.log").read_text()
found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log, re.M)
if not found:
    sys.exit(f"{run}: VDD.log states no supply voltage")
supply = float(found[1])
rows = list(csv.DictReader(open(run / "ir" / f"{net}.voltage.csv")))
if not rows:
    sys.exit(f"{run}: {net}.voltage.csv holds no pin")
x = numpy.array([float(row["X location"]) for row in rows])
y = numpy.array([float(row["Y location"]) for row in rows])
volts = numpy.array([float(row["Voltage"]) for row in rows])
drop = 100.0 * (supply - volts if net.startswith("VDD") else volts) / supply
step = 10.0
columns, lines = int(x.max() // step) + 1, int(y.max() // step) + 1
grid = numpy.full((lines, columns), -1.0)
numpy.maximum.at(grid, ((y // step).astype(int), (x // step).astype(int)), drop)
scale = 3  # pixels per bin
image = numpy.zeros((lines, columns, 3), dtype=numpy.uint8)
level = numpy.clip(grid / share, 0.0, 1.0)
image[..., 0] = (255 * level).astype(numpy.uint8)
image[..., 2] = (255 * (1.0 - level)).astype(numpy.uint8)
image[..., 1] = (80 * (1.0 - abs(2 * level - 1))).astype(numpy.uint8)
image[grid > share] = 255
image[grid < 0] = 0
image = numpy.repeat(numpy.repeat(image[::-1], scale, axis=0), scale, axis=1)
raw = b"".join(b"\x00" + line.tobytes() for line in image)
height, width = image.shape[:2]
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
pathlib.Path(out).write_bytes(png)
print(f"{out}: {net} worst {drop.max():.3f}% against {share}%, {len(rows)} pins, {width} x {height} px")
