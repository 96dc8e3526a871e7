#!/usr/bin/env python3
"""Routing demand map of a layout from its global route guides."""

import argparse
import re
import struct
import sys
import zlib

# Tracks a gcell edge of 7.2 um offers on each layer, and the layer's direction
# The thin layers have a 0.48 um pitch across vertical wires and 0.42 um across
# horizontal ones; the derating is the flow's layer adjustment.
# TopMetal1 has the kit's track pitch of 2.28 um, and counts only where --layers names it.
PITCH = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42),
         "TopMetal1": ("V", 2.28)}


def read_def(path):
    """Die box, DBU and the placed blocks with their masters."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    return dbu, die, components


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_guides(path, gcell, layers):
    """Each guide box on the counted layers that spans more than one gcell along its layer's direction."""
    wires = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in layers:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            direction = PITCH[fields[4]][0]
            length = (y1 - y0) if direction == "V" else (x1 - x0)
            if length > gcell * 1.5:
                wires.append((x0, y0, x1, y1, fields[4]))
    return wires


def colour(ratio):
    """Blue through green and yellow to red at full use."""
    stops = [(0.0, (10, 10, 60)), (0.5, (0, 150, 60)), (0.8, (230, 220, 0)), (1.0, (230, 0, 0))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their outlines")
    parser.add_argument("--adjust", default="Metal2 0.15 Metal3 0.1 Metal4 0.0 Metal5 0.05")
    parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5", help="routing layers counted")
    parser.add_argument("--gcell-um", type=float, default=7.2)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layout and its guides
    dbu, die, components = read_def(args.def_file)
    sizes = read_macro_sizes(args.lef)
    gcell = int(round(args.gcell_um * dbu))
    layers = args.layers.split()
    unknown = [layer for layer in layers if layer not in PITCH]
    if unknown:
        print(f"FAIL guide map: no pitch for {' '.join(unknown)}")
        return 1
    wires = read_guides(args.guide, gcell, layers)
    if not wires:
        print(f"FAIL guide map: no wires in {args.guide}")
        return 1
    adjust = dict(zip(args.adjust.split()[::2], (float(v) for v in args.adjust.split()[1::2])))
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    print(f"Guide map: {len(wires)} wire guides over {columns} x {rows} gcells")

    # Count the wires that cross each gcell edge by direction
    capacity = {"V": 0.0, "H": 0.0}
    for layer in layers:
        direction, pitch = PITCH[layer]
        capacity[direction] += args.gcell_um / pitch * (1 - adjust.get(layer, 0.0))
    demand = {"V": [0] * (columns * rows), "H": [0] * (columns * rows)}
    for x0, y0, x1, y1, layer in wires:
        direction = PITCH[layer][0]
        c0, c1 = (x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell
        r0, r1 = (y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell
        for row in range(max(r0, 0), min(r1, rows - 1) + 1):
            for column in range(max(c0, 0), min(c1, columns - 1) + 1):
                demand[direction][row * columns + column] += 1

    # Colour each gcell by the fuller direction, and draw the blocks' outlines in white
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    full = 0
    for row in range(rows):
        for column in range(columns):
            index = row * columns + column
            ratio = max(demand["V"][index] / capacity["V"], demand["H"][index] / capacity["H"])
            full += ratio >= 0.9
            rgb = colour(ratio)
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                for dx in range(scale):
                    offset = (y * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = (int(x) - die[0]) * scale // gcell
        bottom = (int(y) - die[1]) * scale // gcell
        right = min((int(x) + int(w * dbu) - die[0]) * scale // gcell, width - 1)
        top = min((int(y) + int(h * dbu) - die[1]) * scale // gcell, height - 1)
        for px in range(left, right + 1):
            for py in (bottom, top):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
        for py in range(bottom, top + 1):
            for px in (left, right):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
    write_png(args.output, width, height, pixels)
    print(f"Guide map: {full} gcells at 90% or more of their derated tracks; saved {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
