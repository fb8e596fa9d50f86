#!/usr/bin/env python3
"""Draws the congestion of a global route as a PNG, from its route guides and its DEF.

Grey gcells lie over macros, where no horizontal or vertical layer of the route is free."""
import argparse
import re
import struct
import sys
import zlib

# Colour scale of track use: blue at none, green at half, yellow at 80%, red at 100% and over.
SCALE = ((0.0, (20, 30, 90)), (0.5, (40, 160, 60)), (0.8, (230, 210, 40)), (1.0, (210, 30, 30)))
BLOCKED = (110, 110, 110)


def read_tech(path):
    layers = {}
    layer = None
    for line in open(path, encoding="utf-8", errors="replace"):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["DIRECTION"]:
            layers.setdefault(layer, {})["direction"] = words[1]
        elif layer and words[:1] == ["PITCH"]:
            layers.setdefault(layer, {})["pitch"] = float(words[1])
    return layers


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(path):
    guides = []
    net_rects = []
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if words == ["("]:
            net_rects = []
        elif words == [")"]:
            guides.append(net_rects)
        elif len(words) == 5:
            net_rects.append((*(int(value) for value in words[:4]), words[4]))
    return guides


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the macros' sizes")
    parser.add_argument("--layers", required=True, help="routing layers, such as M2-M6")
    parser.add_argument("--blocked", default="M1-M4", help="layers that a macro blocks")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per gcell")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_path, encoding="utf-8").read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    tech = read_tech(args.tech_lef)
    sizes = read_sizes(args.lef)

    def layer_range(text_range):
        low, high = (int(name[1:]) for name in text_range.split("-"))
        return [f"M{number}" for number in range(low, high + 1)]

    layers = layer_range(args.layers)
    blocked = set(layer_range(args.blocked))
    for layer in layers:
        if "pitch" not in tech.get(layer, {}) or "direction" not in tech[layer]:
            sys.exit(f"congestion_map: no pitch or direction for {layer} in {args.tech_lef}")

    columns = int(die[2] / args.gcell) + 1
    rows = int(die[3] / args.gcell) + 1
    capacity = {layer: [args.gcell / tech[layer]["pitch"]] * (columns * rows) for layer in layers}

    # macros take the tracks of the layers that they block
    macros = []
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if master in sizes and not re.match(r".*_ASAP7_", master) and sizes[master][1] > 2.0:
            width, height = sizes[master]
            macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    for x0, y0, x1, y1 in macros:
        for row in range(int(y0 / args.gcell), min(rows, int(y1 / args.gcell) + 1)):
            for column in range(int(x0 / args.gcell), min(columns, int(x1 / args.gcell) + 1)):
                for layer in blocked & set(layers):
                    capacity[layer][row * columns + column] = 0.0

    # A net takes one track of a layer in every gcell that its guide segments on that layer
    # cover. Guides of a single gcell stand for vias and pin access, which take no track.
    demand = {layer: [0] * (columns * rows) for layer in layers}
    for rects in read_guides(args.guides):
        covered = set()
        for x0, y0, x1, y1, layer in rects:
            if layer not in demand:
                continue
            first_row, last_row = int(y0 / units / args.gcell), min(rows - 1, int((y1 - 1) / units / args.gcell))
            first_column, last_column = int(x0 / units / args.gcell), min(columns - 1, int((x1 - 1) / units / args.gcell))
            along = last_column - first_column if tech[layer]["direction"] == "HORIZONTAL" else last_row - first_row
            if along < 1:
                continue
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    covered.add((layer, row * columns + column))
        for layer, index in covered:
            demand[layer][index] += 1

    # use of each gcell: the busier of its horizontal and its vertical tracks
    use = []
    full = 0
    for index in range(columns * rows):
        shares = []
        for direction in ("HORIZONTAL", "VERTICAL"):
            named = [layer for layer in layers if tech[layer]["direction"] == direction]
            tracks = sum(capacity[layer][index] for layer in named)
            wanted = sum(demand[layer][index] for layer in named)
            if tracks:
                shares.append(wanted / tracks)
        use.append(max(shares) if shares else None)
        full += bool(shares) and max(shares) > 1.0

    width = columns * args.pixels
    height = rows * args.pixels
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            value = use[row * columns + column]
            red, green, blue = BLOCKED if value is None else colour(value)
            for y in range(args.pixels):
                line = (height - 1 - (row * args.pixels + y)) * width
                for x in range(args.pixels):
                    offset = (line + column * args.pixels + x) * 3
                    pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(args.output, pixels, width, height)
    known = [value for value in use if value is not None]
    print(f"congestion_map: {columns} x {rows} gcells, {full} over their tracks, busiest {100 * max(known):.0f}%,"
          f" mean {100 * sum(known) / len(known):.0f}%")


if __name__ == "__main__":
    main()
