#!/usr/bin/env python3
"""Render nextpnr's placement SVG as a small PNG, shaded by the share of bels used.

Usage: placement_png.py PLACED_SVG OUT_PNG [WIDTH]
"""

import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"')
USED = (200, 40, 40)
FREE = (225, 225, 225)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    text = open(sys.argv[1]).read()
    view = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not view:
        sys.exit("placement_png: no viewBox in %s" % sys.argv[1])
    scale = width / float(view.group(1))
    height = int(float(view.group(2)) * scale) + 1
    # occupancy per block of CELL x CELL pixels, from the bel outlines
    cell = 4
    columns = width // cell + 1
    rows = height // cell + 1
    used_count = [[0] * columns for _ in range(rows)]
    total_count = [[0] * columns for _ in range(rows)]
    used = 0
    for x, y, w, h, stroke, fill in RECT.findall(text):
        if stroke == "#fff":
            continue
        column = int((float(x) + float(w) / 2) * scale) // cell
        row = int((float(y) + float(h) / 2) * scale) // cell
        total_count[row][column] += 1
        if fill != "none":
            used_count[row][column] += 1
            used += 1
    if used == 0:
        sys.exit("placement_png: no placed cells found in %s" % sys.argv[1])

    pixels = []
    for py in range(height):
        line = []
        for px in range(width):
            total = total_count[py // cell][px // cell]
            if total == 0:
                line.append(BACKGROUND)
                continue
            share = used_count[py // cell][px // cell] / total
            line.append(tuple(int(FREE[k] + (USED[k] - FREE[k]) * min(1.0, share * 2)) for k in range(3)))
        pixels.append(line)
    free = sum(map(sum, total_count)) - used
    write_png(sys.argv[2], width, height, pixels)
    print("placement_png: %d used and %d free bel outlines drawn, %dx%d" % (used, free, width, height))


if __name__ == "__main__":
    main()
