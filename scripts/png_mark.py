#!/usr/bin/env python3
import argparse
import fnmatch
import re
import struct
import sys
import zlib


class Failure(Exception):
    pass


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise Failure(f"{path} is no PNG")
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
    if depth != 8 or colour not in (2, 6) or interlace:
        raise Failure(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                pick = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
                line[x] = (line[x] + pick) & 255
            elif kind != 0:
                raise Failure(f"{path}: unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, colour, channels, rows


def write_png(path, width, height, colour, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# placed components of a DEF whose names match, as centres in microns
def components(path, patterns):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    centres = []
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        plain = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
            centres.append((int(x) / scale, int(y) / scale))
    return [int(value) / scale for value in die.groups()], centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", action="append", required=True)
    parser.add_argument("--size", type=int, default=2, help="half width of a mark, in pixels")
    arguments = parser.parse_args()
    try:
        (left, bottom, right, top), centres = components(arguments.def_path, arguments.pattern)
        width, height, colour, channels, rows = read_png(arguments.picture)
    except (Failure, OSError, zlib.error) as error:
        print(f"png_mark: FAIL, {error}")
        return 1
    if not centres:
        print(f"png_mark: FAIL, no component of {arguments.def_path} matches {arguments.pattern}")
        return 1
    mark = (255, 0, 255, 255)[:channels]
    for x, y in centres:
        column = int((x - left) / (right - left) * (width - 1))
        row = int((top - y) / (top - bottom) * (height - 1))
        for py in range(max(0, row - arguments.size), min(height, row + arguments.size + 1)):
            for px in range(max(0, column - arguments.size), min(width, column + arguments.size + 1)):
                rows[py][px * channels:(px + 1) * channels] = bytes(mark)
    write_png(arguments.out, width, height, colour, rows)
    print(f"png_mark: {len(centres)} components marked in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
