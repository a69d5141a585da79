#!/usr/bin/env python3
# Congestion picture from the global router's report

import re
import struct
import sys
import zlib

import numpy as np

report_path, def_path, lef_path, picture_path = sys.argv[1:5]
WIDTH = 1600

# Read the die and the macro size
layout = open(def_path).read()
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
die_width = int(die.group(3)) / units
die_height = int(die.group(4)) / units
macro_width, macro_height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read()).groups())
scale = WIDTH / die_width
height = int(die_height * scale) + 1
print(f"Congestion picture: die {die_width:.0f} x {die_height:.0f} um, macros {macro_width} x {macro_height} um")

# Sum the overflow of each gcell edge over its box
overflow = np.zeros((height, WIDTH))
edges = 0
for match in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         open(report_path).read()):
    x0, y0, x1, y1 = (float(match.group(i)) for i in range(2, 6))
    overflow[int(y0 * scale):int(y1 * scale) + 1, int(x0 * scale):int(x1 * scale) + 1] += int(match.group(1))
    edges += 1
print(f"Congestion picture: {edges} congested gcell edges")

# Draw the macros in grey and the overflow from green to red
picture = np.full((height, WIDTH, 3), 20, np.uint8)
for match in re.finditer(r"sky130_sram\S+ \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", layout):
    x = int(match.group(1)) / units
    y = int(match.group(2)) / units
    picture[int(y * scale):int((y + macro_height) * scale), int(x * scale):int((x + macro_width) * scale)] = (70, 70, 100)
level = np.clip(overflow / 8.0, 0, 1)
crowded = overflow > 0
picture[crowded, 0] = (255 * level[crowded]).astype(np.uint8)
picture[crowded, 1] = (200 * (1 - level[crowded])).astype(np.uint8)
picture[crowded, 2] = 0
picture = picture[::-1]

# Write the picture as an RGB PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))
png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
open(picture_path, "wb").write(png)
print(f"Congestion picture: wrote {picture_path} ({len(png)} bytes)")
