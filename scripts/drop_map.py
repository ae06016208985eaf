#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static drop map from the sign-off voltages
# ============================================================================
"""Draw the static drop of both rails from sign-off's ir/NET.voltage.csv.

Usage: drop_map.py IR_FOLDER IMAGE [--limit PCT] [--supply VOLTS] [--run NAME]

Each square of the die (1 um on a side) shows the largest drop of any cell
pin in it, as a share of the supply. VDD is drawn above VSS. The colour runs
from blue (no drop) through green and yellow to red at the limit, and grey
marks squares without cell pins. Each tile's load point is an outlined
square. The image is generated, and its text chunk names this script, the
run and the folder that it was drawn from.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

BIN = 1.0          # um of die per square
SCALE = 2          # pixels per square
MARGIN = 12        # pixels around and between the panels
BAR = 14           # height of the colour bar in pixels
TILE_MARK = 5.0    # um, side of a tile's load point

# ============================================================================
# Glyphs for the labels, 3 x 5 pixels
# ============================================================================

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    " ": "000000000000000",
}


def draw_text(image, text, left, top, size=2):
    for index, char in enumerate(text):
        bits = GLYPHS[char]
        for row in range(5):
            for column in range(3):
                if bits[row * 3 + column] == "1":
                    y = top + row * size
                    x = left + (index * 4 + column) * size
                    image[y:y + size, x:x + size] = 0


# ============================================================================
# Colours
# ============================================================================

RAMP = numpy.array([
    [0.00, 40, 60, 200],
    [0.35, 30, 170, 220],
    [0.60, 60, 190, 60],
    [0.80, 240, 220, 40],
    [1.00, 220, 30, 30],
])


def colour(share):
    share = numpy.clip(share, 0.0, 1.0)
    channels = [numpy.interp(share, RAMP[:, 0], RAMP[:, i]) for i in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


# ============================================================================
# Voltages
# ============================================================================

def read_drop(path, supply, ground):
    cells = ([], [], [])
    tiles = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (volts if ground else supply - volts) / supply * 100.0
            x = float(row["X location"])
            y = float(row["Y location"])
            if row["Instance"].endswith("u_tile"):
                tiles.append((x, y, drop))
                continue
            for values, value in zip(cells, (x, y, drop)):
                values.append(value)
    if not cells[2]:
        sys.exit(f"drop_map: no cell pins in {path}")
    return tuple(numpy.array(values) for values in cells) + (tiles,)


def panel(xs, ys, drops, tiles, width, height, limit):
    columns = int(numpy.ceil(width / BIN))
    rows = int(numpy.ceil(height / BIN))
    worst = numpy.full((rows, columns), -1.0)
    column = numpy.clip((xs / BIN).astype(int), 0, columns - 1)
    row = numpy.clip(((height - ys) / BIN).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), drops)
    image = colour(worst / limit)
    image[worst < 0] = (200, 200, 200)
    image = image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)

    # A tile's load point, where sign-off draws its current, as an outlined square
    half = int(TILE_MARK / BIN * SCALE / 2)
    for x, y, drop in tiles:
        column = int(x / BIN * SCALE)
        row = int((height - y) / BIN * SCALE)
        image[row - half - 1:row + half + 2, column - half - 1:column + half + 2] = 0
        image[row - half:row + half + 1, column - half:column + half + 1] = colour(drop / limit)
    return image


# ============================================================================
# PNG
# ============================================================================

def write_png(path, image, note):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode("ascii")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir", type=Path, help="sign-off's ir folder")
    parser.add_argument("image", type=Path)
    parser.add_argument("--limit", type=float, default=1.4, help="drop at full red, percent")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner, V")
    parser.add_argument("--run", default="", help="run name for the text chunk")
    args = parser.parse_args()

    rails = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        rails[net] = read_drop(args.ir / f"{net}.voltage.csv", args.supply, ground)

    width = max(rail[0].max() for rail in rails.values()) + 1.0
    height = max(rail[1].max() for rail in rails.values()) + 1.0
    panels = []
    for net in ("VDD", "VSS"):
        xs, ys, drops, tiles = rails[net]
        panels.append(panel(xs, ys, drops, tiles, width, height, args.limit))
        tile_worst = max((drop for _, _, drop in tiles), default=0.0)
        print(f"drop_map: {net} worst {max(drops.max(), tile_worst):.3f} % of {args.supply} V,"
              f" cells {drops.max():.3f} %, tile load points {tile_worst:.3f} %")

    panel_height, panel_width, _ = panels[0].shape
    total_height = 3 * MARGIN + 2 * panel_height + 2 * MARGIN + BAR + 14
    image = numpy.full((total_height, panel_width + 2 * MARGIN + 60, 3), 255, dtype=numpy.uint8)
    for index, (net, drawn) in enumerate(zip(("VDD", "VSS"), panels)):
        top = MARGIN + index * (panel_height + MARGIN)
        image[top:top + panel_height, MARGIN:MARGIN + panel_width] = drawn
        draw_text(image, net, MARGIN + panel_width + 8, top)

    # Colour bar from zero to the limit, labelled at both ends and midway
    top = 3 * MARGIN + 2 * panel_height
    shares = numpy.linspace(0.0, 1.0, panel_width)
    image[top:top + BAR, MARGIN:MARGIN + panel_width] = colour(shares)[numpy.newaxis, :, :]
    for share in (0.0, 0.5, 1.0):
        label = f"{share * args.limit:.1f}" if share < 1.0 else f"{args.limit:.1f}%"
        left = MARGIN + int(share * (panel_width - 1)) - (len(label) * 8 if share == 1.0 else 0)
        draw_text(image, label, max(left, MARGIN), top + BAR + 3)

    # The note names the sign-off folder by its last parts, never a machine path
    source = "/".join(Path(args.ir).parts[-3:])
    note = f"generated by scripts/drop_map.py from {source} {args.run}".strip()
    args.image.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.image, image, note)
    print(f"drop_map: wrote {args.image}")


if __name__ == "__main__":
    main()
