#!/usr/bin/env python3
"""Placement picture

Renders the placed-cell rectangles of a nextpnr --placed-svg file into a
small PNG: white where there are no sites, grey where no site is used, and red
that darkens with the share of used sites in each 5x5-pixel bin.
"""
import re
import struct
import sys
import zlib

WIDTH = 640
BIN = 5


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py PLACED.svg OUT.png")
    source, target = sys.argv[1:]
    rect = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="([0-9.]+)" height="([0-9.]+)" stroke="[^"]*" fill="([^"]*)"')

    # read the view box and the rectangles
    with open(source) as handle:
        text = handle.read()
    box = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
    if not box:
        sys.exit("placement_png: no view box in " + source)
    view_width, view_height = float(box[1]), float(box[2])
    height = int(WIDTH * view_height / view_width)
    scale = WIDTH / view_width / BIN
    bins_x, bins_y = WIDTH // BIN + 1, height // BIN + 1
    sites = [[0] * bins_x for _ in range(bins_y)]
    used = [[0] * bins_x for _ in range(bins_y)]
    count = 0
    for match in rect.finditer(text):
        x, y, w, h, fill = float(match[1]), float(match[2]), float(match[3]), float(match[4]), match[5]
        if w > view_width / 2:
            continue
        px, py = min(bins_x - 1, int((x + w / 2) * scale)), min(bins_y - 1, int((y + h / 2) * scale))
        sites[py][px] += 1
        if fill != "none":
            used[py][px] += 1
            count += 1
    if count == 0:
        sys.exit("placement_png: no placed cells in " + source)

    # shade each bin by its share of used sites
    rows = []
    for y in range(height):
        row = bytearray([0])
        for x in range(WIDTH):
            px, py = x // BIN, y // BIN
            if sites[py][px] == 0:
                row += bytes((255, 255, 255))
            elif used[py][px] == 0:
                row += bytes((220, 220, 220))
            else:
                share = used[py][px] / sites[py][px]
                row += bytes((255, int(200 - 170 * share), int(200 - 170 * share)))
        rows.append(bytes(row))

    # write the PNG
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
        out.write(chunk(b"IEND", b""))
    print(f"placement_png: {count} placed cells drawn into {target} ({WIDTH}x{height})")


if __name__ == "__main__":
    main()
