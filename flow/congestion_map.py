import os
import re
import struct
import sys
import zlib

import numpy as np

guide_path, def_path, lef_list, report_path, png_path = sys.argv[1:6]

# layer directions and pitches, macro sizes
lefs = [line.strip() for line in open(lef_list) if line.strip() and not line.startswith("#")]
directions, pitches, sizes = {}, {}, {}
for lef in lefs:
    text = open(lef).read()
    for name, body in re.findall(r"\nLAYER (M\d)\s*\n(.*?)\nEND \1", text, re.S):
        directions[name] = re.search(r"DIRECTION (\w+)", body).group(1)
        pitches[name] = float(re.search(r"PITCH ([\d.]+)", body).group(1))
    for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
        if re.search(r"CLASS BLOCK", body):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).group(1, 2)
            sizes[name] = (float(width), float(height))

definition = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
x1, y1 = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", definition).group(1, 2))
blocks = []
for master, x, y, orient in re.findall(r"\n    - \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", definition):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    blocks.append((int(x), int(y), int(x) + width * dbu, int(y) + height * dbu))

# use of each gcell, horizontal and vertical layers apart
layers = [name for name in sorted(directions) if name not in ("M1", "M8", "M9")]
gcell = None
usage = {}
for match in re.finditer(r"^(\d+) (\d+) (\d+) (\d+) (M\d)$", open(guide_path).read(), re.M):
    left, bottom, right, top = map(int, match.group(1, 2, 3, 4))
    layer = match.group(5)
    if layer not in layers:
        continue
    if gcell is None:
        gcell = min(right - left, top - bottom)
        columns, rows = -(-x1 // gcell), -(-y1 // gcell)
        usage = {name: np.zeros((rows, columns)) for name in layers}
    row0, row1 = bottom // gcell, -(-top // gcell)
    column0, column1 = left // gcell, -(-right // gcell)
    # A guide takes a track on each gcell edge that it crosses along its layer, shared over the gcells
    # that it spans across it. A guide of one gcell only reaches a pin.
    if directions[layer] == "HORIZONTAL":
        usage[layer][row0:row1, column0:column1 - 1] += 1 / (row1 - row0)
    else:
        usage[layer][row0:row1 - 1, column0:column1] += 1 / (column1 - column0)

capacity = {}
for name in layers:
    tracks = np.full((rows, columns), gcell / (pitches[name] * dbu))
    if name in ("M2", "M3", "M4"):
        for left, bottom, right, top in blocks:
            tracks[int(bottom // gcell):int(-(-top // gcell)), int(left // gcell):int(-(-right // gcell))] = 0
    capacity[name] = tracks


def share(direction):
    used = sum(usage[name] for name in layers if directions[name] == direction)
    room = sum(capacity[name] for name in layers if directions[name] == direction)
    return np.divide(used, room, out=np.zeros_like(used), where=room > 0)


heat = np.maximum(share("HORIZONTAL"), share("VERTICAL"))

# colours, from dark blue when empty through green and yellow to red when full, overflow white
scale = np.clip(heat, 0, 1)
red = np.clip(2 * scale, 0, 1)
green = np.clip(2 - 2 * scale, 0, 1) * np.clip(3 * scale, 0, 1)
blue = np.clip(1 - 3 * scale, 0, 1) * 0.6
image = (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)
# the router writes no report when no edge is over
markers = open(report_path).read() if os.path.exists(report_path) else ""
for left, bottom, right, top in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", markers):
    column, row = int(float(left) * dbu // gcell), int(float(bottom) * dbu // gcell)
    image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = 255
image = image[::-1].repeat(3, axis=0).repeat(3, axis=1)

# png
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

print(f"congestion map: gcells of {gcell / dbu:.2f} um, busiest {heat.max():.2f} of the tracks, "
      f"{(heat > 0.75).sum()} gcells over 0.75, {(heat > 0.9).sum()} over 0.9")
