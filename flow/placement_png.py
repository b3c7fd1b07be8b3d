#!/usr/bin/env python3
"""Placement picture

Renders the placed-cell rectangles of a nextpnr --placed-svg file into a
small PNG: white where there are no sites, grey where no site is used, and red
that darkens with the share of used sites in each 5x5-pixel bin. Given the
floorplan table, it outlines every region that the table applies.
"""
import os
import re
import struct
import sys
import zlib

WIDTH = 640
BIN = 5

# nextpnr draws every tile 50 units wide and high
TILE_PITCH = 50
OUTLINES = [(0, 70, 200), (0, 140, 60), (150, 90, 0), (120, 0, 160), (0, 150, 160), (90, 90, 90)]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: placement_png.py PLACED.svg OUT.png [FLOORPLAN_TABLE]")
    source, target = sys.argv[1:3]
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
        rows.append(row)

    # outline the floorplan regions
    if len(sys.argv) == 4:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import floorplan
        regions, _, groups = floorplan.read_table(sys.argv[3])
        pixel = WIDTH / view_width * TILE_PITCH
        drawn = 0
        for number, (name, entry) in enumerate(regions.items()):
            if not floorplan.active(entry, groups):
                continue
            colour = bytes(OUTLINES[number % len(OUTLINES)])
            for x0, y0, x1, y1 in entry["boxes"]:
                left, right = int(x0 * pixel), min(WIDTH - 1, int((x1 + 1) * pixel) - 1)
                top, bottom = int(y0 * pixel), min(height - 1, int((y1 + 1) * pixel) - 1)
                for x in range(left, right + 1):
                    for y in (top, bottom):
                        rows[y][1 + 3 * x:4 + 3 * x] = colour
                for y in range(top, bottom + 1):
                    for x in (left, right):
                        rows[y][1 + 3 * x:4 + 3 * x] = colour
                drawn += 1
        print(f"placement_png: {drawn} region outlines from {sys.argv[3]}")

    # write the PNG
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(b"".join(bytes(row) for row in rows), 9)))
        out.write(chunk(b"IEND", b""))
    print(f"placement_png: {count} placed cells drawn into {target} ({WIDTH}x{height})")


if __name__ == "__main__":
    main()
