#!/usr/bin/env python3
import argparse
import collections
import json
import re
import struct
import sys
import zlib

BEL_PATTERN = re.compile(r"^X(\d+)/Y(\d+)/")

TYPE_COLOURS = {
    "TRELLIS_COMB": (70, 130, 180),
    "TRELLIS_FF": (60, 179, 113),
    "TRELLIS_RAMW": (147, 112, 219),
    "DP16KD": (220, 120, 40),
    "MULT18X18D": (200, 40, 40),
    "ALU54B": (160, 20, 20),
    "TRELLIS_IO": (90, 90, 90),
    "IOLOGIC": (130, 130, 130),
    "SIOLOGIC": (130, 130, 130),
    "EHXPLLL": (230, 200, 0),
    "DCCA": (230, 200, 0),
}
UNIT_PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
]
BACKGROUND = (255, 255, 255)
OTHER = (200, 200, 200)


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def unit_of(name, depth):
    parts = name.split(".")[:-1]
    return ".".join(parts[:depth]) or "(top)"


def main():
    parser = argparse.ArgumentParser(description="draw the placement of a routed nextpnr-ecp5 design")
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--by-unit", type=int, metavar="DEPTH",
                        help="colour by hierarchy prefix of this depth instead of cell type")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        print(f"placement_png: expected one module in {args.routed}", file=sys.stderr)
        return 1

    tiles = collections.defaultdict(collections.Counter)
    units = collections.Counter()
    placed = 0
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = BEL_PATTERN.match(bel)
        if not match:
            print(f"placement_png: cannot parse bel {bel} of {name}", file=sys.stderr)
            return 1
        key = unit_of(name, args.by_unit) if args.by_unit else cell["type"]
        tiles[(int(match.group(1)), int(match.group(2)))][key] += 1
        units[key] += 1
        placed += 1
    if placed == 0:
        print(f"placement_png: no placed cells in {args.routed}", file=sys.stderr)
        return 1

    if args.by_unit:
        order = [unit for unit, _ in units.most_common()]
        colours = {unit: UNIT_PALETTE[i] if i < len(UNIT_PALETTE) else OTHER for i, unit in enumerate(order)}
    else:
        colours = TYPE_COLOURS

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * args.scale, rows * args.scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), counts in tiles.items():
        colour = colours.get(counts.most_common(1)[0][0], OTHER)
        for dy in range(args.scale - 1):
            row = pixels[y * args.scale + dy]
            for dx in range(args.scale - 1):
                row[x * args.scale + dx] = colour
    png(args.output, width, height, pixels)

    for key, count in units.most_common():
        colour = colours.get(key, OTHER)
        print(f"{key:<40}{count:>8}  #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
