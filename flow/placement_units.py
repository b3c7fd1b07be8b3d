#!/usr/bin/env python3
# Placement picture by unit

import json
import re
import statistics
import struct
import sys
import zlib

TILE = 6
COLUMNS, ROWS = 127, 96
SWATCH = 18

# unit, cell name pattern after the channel prefix, colour of channel A
UNITS = [
    ("SRAM controller and FIFOs", r"(sram_ctrl|write_fifo|request_fifo|response_fifo)\b", (30, 80, 200), "blue"),
    ("capture", r"capture\b", (140, 80, 30), "brown"),
    ("pyramid builder", r"pyramid_builder\b", (240, 130, 0), "orange"),
    ("corner detector", r"(corner_detector|candidate_table)\b", (170, 160, 0), "olive"),
    ("engines", r"engines\[\d+\]", (210, 20, 20), "red"),
    ("solver", r"solver\b", (200, 0, 170), "magenta"),
    ("point table", r"point_table\b", (110, 40, 170), "purple"),
    ("patch fetch", r"patch_fetch\b", (0, 150, 150), "teal"),
    ("buffer manager", r"buffer_manager\b", (20, 130, 40), "green"),
    ("forwarder", r"forwarder\b", (120, 200, 0), "lime"),
    ("record buffer", r"record_buffer\b", (250, 110, 160), "pink"),
]
HOST = ("host port", r"(reg_block|qspi_slave|monitor_[ab]|reset_ctrl|clock_gen)\b", (40, 40, 40), "black")
OTHER_COLOUR = (150, 150, 150)
EMPTY_COLOUR = (225, 225, 225)
FABRIC = re.compile(r"^X(\d+)/Y(\d+)/(SLICE[A-D]|EBR\d|MULT18_\w+)")
CHANNEL = re.compile(r"^channel_([ab])\.(.*)$")


def pale(colour):
    return tuple(int(255 - 0.45 * (255 - value)) for value in colour)


def classify(name):
    """Return (unit index, channel) of a cell name, unit None when no unit claims it."""
    match = CHANNEL.match(name)
    if match:
        channel, rest = match[1].upper(), match[2]
        for index, (_, pattern, _, _) in enumerate(UNITS):
            if re.match(pattern, rest):
                return index, channel
        return None, channel
    if re.match(HOST[1], name):
        return len(UNITS), ""
    return None, ""


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_units.py ROUTED.json OUT.png")
    source, target = sys.argv[1:]

    # read the placed cells
    print(f"placement_units: reading {source}")
    with open(source) as handle:
        design = json.load(handle)
    modules = [module for module in design["modules"].values() if module.get("cells")]
    if len(modules) != 1:
        sys.exit(f"placement_units: FAIL {source} holds {len(modules)} modules with cells")
    module = modules[0]

    # sort every fabric cell into its unit and channel
    slices = {}
    unnamed = []
    for name, cell in module["cells"].items():
        site = FABRIC.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not site:
            continue
        location = (int(site[1]), int(site[2]))
        if name.startswith("$"):
            unnamed.append((location, site[3]))
            continue
        slices.setdefault((location, site[3]), []).append(classify(name))

    # give a cell that nextpnr created (carry chain ends) the unit of its slice or tile
    named = {}
    for (location, _), keys in slices.items():
        named.setdefault(location, []).extend(key for key in keys if key[0] is not None)
    for location, site in unnamed:
        neighbours = [key for key in slices.get((location, site), []) if key[0] is not None] or named.get(location, [])
        key = max(set(neighbours), key=neighbours.count) if neighbours else (None, "")
        slices.setdefault((location, site), []).append(key)

    tiles = {}
    places = {}
    for (location, _), keys in slices.items():
        for key in keys:
            places.setdefault(key, []).append(location)
            tiles.setdefault(location, {}).setdefault(key, 0)
            tiles[location][key] += 1
    if not places:
        sys.exit(f"placement_units: FAIL no placed fabric cells in {source}")
    print(f"placement_units: {sum(len(cells) for cells in places.values())} fabric cells, "
          f"{len(unnamed)} of them unnamed and given the unit of their slice or tile")

    # colour of each unit and channel
    def colour(key):
        unit, channel = key
        if unit is None:
            return OTHER_COLOUR
        base = HOST[2] if unit == len(UNITS) else UNITS[unit][2]
        return pale(base) if channel == "B" else base

    # paint each tile by the unit with most cells in it
    width, height = COLUMNS * TILE, ROWS * TILE + 2 * SWATCH
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
    for (x, y), counts in tiles.items():
        key = max(counts.items(), key=lambda item: (item[1], str(item[0])))[0]
        paint = bytes(colour(key))
        for row in range(y * TILE, y * TILE + TILE - 1):
            pixels[row][3 * x * TILE:3 * (x * TILE + TILE - 1)] = paint * (TILE - 1)

    # draw the swatches, channel A above channel B, in legend order
    legend = UNITS + [HOST]
    for index, (_, _, base, _) in enumerate(legend):
        for channel_row, shade in enumerate((base, pale(base))):
            if index == len(UNITS) and channel_row == 1:
                continue
            top = ROWS * TILE + channel_row * SWATCH
            for row in range(top + 3, top + SWATCH - 3):
                left = 10 + index * 3 * SWATCH
                pixels[row][3 * left:3 * (left + 2 * SWATCH)] = bytes(shade) * (2 * SWATCH)

    # write the PNG
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"placement_units: {len(tiles)} tiles drawn into {target} ({width}x{height})")

    # print the legend
    names = ", ".join(f"{unit} {name}" for unit, _, _, name in legend)
    print(f"legend: {names}, other logic grey; channel A full colour, channel B pale, "
          f"swatches left to right in this order, channel A above channel B")

    # print the unit table
    print(f"{'unit':28} {'channel':8} {'cells':>6} {'median x,y':>11} {'x 5-95%':>9} {'y 5-95%':>9}")
    order = sorted(places, key=lambda key: (len(legend) if key[0] is None else key[0], key[1]))
    for key in order:
        unit, channel = key
        label = "other" if unit is None else legend[unit][0]
        xs = [x for x, _ in places[key]]
        ys = [y for _, y in places[key]]
        median = f"{int(statistics.median(xs))},{int(statistics.median(ys))}"
        print(f"{label:28} {channel or '-':8} {len(places[key]):6d} {median:>11} "
              f"{percentile(xs, 0.05):>4}-{percentile(xs, 0.95):<4} {percentile(ys, 0.05):>4}-{percentile(ys, 0.95):<4}")
    missing = [f"{unit} {channel}" for index, (unit, _, _, _) in enumerate(UNITS) for channel in "AB"
               if (index, channel) not in places]
    if missing:
        sys.exit("placement_units: FAIL no placed cells for " + ", ".join(missing))


if __name__ == "__main__":
    main()
