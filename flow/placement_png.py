#!/usr/bin/env python3
# ===========================================================================
# placement_png.py
# Placement density picture from a nextpnr placed SVG
# ===========================================================================
"""Usage: placement_png.py PLACED.svg OUT.png [COLUMNS]

Counts the used cells (the filled rectangles of nextpnr's --placed-svg) in
square bins and writes a small PNG: white for an empty bin, then yellow to
dark red with the share of used cells."""

import re
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(share):
    if share <= 0.0:
        return (255, 255, 255)
    share = min(1.0, share)
    return (255 - int(90 * share), int(230 * (1.0 - share)), int(60 * (1.0 - share)))


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 1
    columns = int(sys.argv[3]) if len(sys.argv) > 3 else 128
    text = open(sys.argv[1]).read()
    box = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
    if not box:
        print("placement_png: no viewBox in the SVG")
        return 1
    width, height = float(box.group(1)), float(box.group(2))
    rows_count = max(1, int(columns * height / width))
    used = [[0] * columns for _ in range(rows_count)]
    total = [[0] * columns for _ in range(rows_count)]
    pattern = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)"[^>]*fill="([^"]+)"')
    for match in pattern.finditer(text):
        x, y, fill = float(match.group(1)), float(match.group(2)), match.group(3)
        if fill == "#fff":
            continue
        column = min(columns - 1, int(x / width * columns))
        row = min(rows_count - 1, int(y / height * rows_count))
        total[row][column] += 1
        if fill != "none":
            used[row][column] += 1
    scale = 4
    pixels = []
    for row in range(rows_count):
        line = []
        for column in range(columns):
            share = used[row][column] / total[row][column] if total[row][column] else 0.0
            line.extend(colour(share) * scale)
        for _ in range(scale):
            pixels.append(line)
    write_png(sys.argv[2], columns * scale, rows_count * scale, pixels)
    cells = sum(map(sum, used))
    print(f"placement_png: {cells} used cells in {columns} x {rows_count} bins, {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
