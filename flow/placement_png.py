#!/usr/bin/env python3
"""Render the placement in a nextpnr-ecp5 output netlist as a small PNG, one colour per unit."""

import argparse
import collections
import json
import struct
import sys
import zlib

SCALE = 4           # pixels per tile
LEGEND_WIDTH = 200
BACKGROUND = (235, 235, 235)
OTHER = (150, 150, 150)
PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (0, 0, 128),
    (128, 0, 0), (0, 110, 110),
]

# 3 x 5 glyphs, one row of three bits per digit, top row first
FONT = {
    "A": "25755", "B": "65656", "C": "74447", "D": "65556", "E": "74647", "F": "74644",
    "G": "74557", "H": "55755", "I": "72227", "J": "11157", "K": "55655", "L": "44447",
    "M": "57755", "N": "75555", "O": "75557", "P": "75744", "Q": "75571", "R": "75765",
    "S": "74717", "T": "72222", "U": "55557", "V": "55552", "W": "55775", "X": "55255",
    "Y": "55222", "Z": "71247", "0": "75557", "1": "26227", "2": "71747", "3": "71717",
    "4": "55711", "5": "74717", "6": "74757", "7": "71111", "8": "75757", "9": "75717",
    "_": "00007", ".": "00002", "[": "64446", "]": "31113", "(": "24442", ")": "42224",
    " ": "00000", "-": "00700",
}


def fail(message):
    sys.stderr.write(f"placement_png: {message}\n")
    sys.exit(1)


def unit_of(name, depth, strip):
    parts = name.split(".")[:-1]
    if strip and parts and parts[0] == strip:
        parts = parts[1:]
    return ".".join(parts[:depth]) or "(top)"


def tile_of(bel):
    fields = bel.split("/")
    if len(fields) < 3 or not fields[0].startswith("X") or not fields[1].startswith("Y"):
        raise ValueError(bel)
    return int(fields[0][1:]), int(fields[1][1:])


def draw_text(pixels, width, x, y, text, colour):
    for character in text.upper():
        glyph = FONT.get(character, FONT["-"])
        for row, bits in enumerate(glyph):
            for column in range(3):
                if int(bits) & (4 >> column):
                    for dy in range(2):
                        for dx in range(2):
                            px, py = x + 2 * column + dx, y + 2 * row + dy
                            if 0 <= px < width and 0 <= py < len(pixels) // width:
                                pixels[py * width + px] = colour
        x += 8


def write_png(path, width, height, pixels):
    raw = bytearray()
    for y in range(height):
        raw.append(0)
        for r, g, b in pixels[y * width:(y + 1) * width]:
            raw += bytes((r, g, b))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--strip", default="u_core", help="leading instance left out of unit names")
    parser.add_argument("--grid", default="127x96", help="tile grid of the device, LFE5U-85F by default")
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist, encoding="utf-8"))
        modules = design["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if len(tops) != 1:
        fail(f"{args.netlist} holds {len(tops)} top modules")

    tiles = collections.defaultdict(collections.Counter)
    units = collections.Counter()
    unplaced = 0
    for name, cell in tops[0].get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        try:
            tile = tile_of(bel)
        except ValueError:
            fail(f"cell {name} has a bel name not understood: {bel}")
        unit = unit_of(name, args.depth, args.strip)
        tiles[tile][unit] += 1
        units[unit] += 1
    if not tiles:
        fail(f"no placed cell in {args.netlist}")
    if unplaced:
        fail(f"{unplaced} cells without NEXTPNR_BEL, the netlist is not placed")

    ranked = [unit for unit, _ in units.most_common()]
    colours = {unit: PALETTE[i] for i, unit in enumerate(ranked[:len(PALETTE)])}

    columns, rows = (int(v) for v in args.grid.split("x"))
    if max(x for x, _ in tiles) >= columns or max(y for _, y in tiles) >= rows:
        fail(f"placement reaches beyond the {args.grid} grid")
    grid_width = columns * SCALE
    width = grid_width + LEGEND_WIDTH
    height = max(rows * SCALE, 12 * (min(len(ranked), len(PALETTE)) + 1) + 8)
    pixels = [BACKGROUND] * (width * height)

    # TILES
    for (x, y), counter in tiles.items():
        colour = colours.get(counter.most_common(1)[0][0], OTHER)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[(y * SCALE + dy) * width + x * SCALE + dx] = colour

    # LEGEND
    legend = [(unit, colours[unit]) for unit in ranked[:len(PALETTE)]]
    if len(ranked) > len(PALETTE):
        legend.append(("other", OTHER))
    for i, (unit, colour) in enumerate(legend):
        top = 6 + 12 * i
        for dy in range(8):
            for dx in range(8):
                pixels[(top + dy) * width + grid_width + 8 + dx] = colour
        draw_text(pixels, width, grid_width + 22, top - 1, unit[:22], (0, 0, 0))

    write_png(args.png, width, height, pixels)
    for unit in ranked:
        print(f"{unit:<40} {units[unit]:>7} cells")


if __name__ == "__main__":
    main()
