#!/usr/bin/env python3
# ======================================================================
# ir_map.py  Static IR drop map of one supply net as PNG
# ======================================================================

import argparse
import csv
import json
import struct
import sys
import zlib

import numpy as np

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
}

# Colour scale from low to high drop
ANCHORS = np.array([
    [48, 18, 59], [70, 107, 227], [40, 188, 235], [50, 241, 152],
    [164, 252, 60], [237, 208, 58], [251, 128, 34], [210, 49, 5], [122, 4, 3],
], dtype=float)

BACKGROUND = (64, 64, 64)
PAPER = (255, 255, 255)
INK = (0, 0, 0)


def colour(values):
    """RGB of values in 0..1."""
    position = np.clip(values, 0.0, 1.0) * (len(ANCHORS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(ANCHORS) - 1)
    part = (position - low)[..., None]
    return (ANCHORS[low] * (1 - part) + ANCHORS[high] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(image, x, y, text, scale=2):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "])).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = INK
        x += 6 * scale


def read_names(path):
    with open(path, newline="") as handle:
        return [row.get("Instance", "") for row in csv.DictReader(handle)]


def read_points(path):
    points = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                points.append((float(row["X location"]), float(row["Y location"]),
                               float(row["Voltage"])))
    except FileNotFoundError:
        sys.exit(f"ir_map: {path} is missing")
    except (KeyError, ValueError) as error:
        sys.exit(f"ir_map: {path} is not a voltage table ({error})")
    if not points:
        sys.exit(f"ir_map: {path} has no points")
    return np.array(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="NET.voltage.csv of the IR analysis")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="drop is the voltage itself")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um; default: the points' extent")
    parser.add_argument("--die-plan", help="floorplan JSON whose die box gives the size")
    parser.add_argument("--width", type=int, default=800, help="map width in pixels")
    parser.add_argument("--plan", help="top floorplan JSON: each partition's point fills its outline")
    args = parser.parse_args()

    points = read_points(args.csv)
    names = read_names(args.csv)
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drop = volts if args.ground else args.supply - volts
    drop_mv = drop * 1e3
    worst = drop_mv.max()
    scale_top = max(worst, 1e-3)

    # ------------------------------------------------------------------
    # Map
    # ------------------------------------------------------------------

    # Every pixel shows the worst drop of the points in it. Pixels with
    # no point take the worst of their neighbours within a few pixels,
    # and stay grey beyond that (partitions, channels without cells).
    width_um, height_um = args.die if args.die else (x.max(), y.max())
    if args.die_plan:
        with open(args.die_plan) as handle:
            die = json.load(handle)["die"]
        width_um, height_um = die[2] - die[0], die[3] - die[1]
    pixels_per_um = args.width / width_um
    map_width = args.width
    map_height = max(1, int(round(height_um * pixels_per_um)))
    grid = np.full((map_height, map_width), -1.0)
    columns = np.clip((x * pixels_per_um).astype(int), 0, map_width - 1)
    rows = np.clip(((height_um - y) * pixels_per_um).astype(int), 0, map_height - 1)
    np.maximum.at(grid, (rows, columns), drop_mv)
    if args.plan:
        with open(args.plan) as handle:
            outlines = {part["name"]: part for part in json.load(handle)["partitions"]}
        for name, drop_value in zip(names, drop_mv):
            part = outlines.get(name)
            if part is None:
                continue
            x0 = int(part["x"] * pixels_per_um)
            x1 = int((part["x"] + part["width"]) * pixels_per_um)
            y0 = int((height_um - part["y"] - part["height"]) * pixels_per_um)
            y1 = int((height_um - part["y"]) * pixels_per_um)
            grid[y0:y1, x0:x1] = np.maximum(grid[y0:y1, x0:x1], drop_value)
    for _ in range(3):
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, neighbours, grid)

    # ------------------------------------------------------------------
    # Page: title, map and colour bar
    # ------------------------------------------------------------------

    margin, title_height, bar_width, label_width = 10, 30, 20, 110
    page = np.full((title_height + map_height + 2 * margin,
                    margin + map_width + margin + bar_width + label_width, 3), PAPER, dtype=np.uint8)
    top = title_height + margin
    page[top:top + map_height, margin:margin + map_width] = BACKGROUND
    shown = grid >= 0
    page[top:top + map_height, margin:margin + map_width][shown] = colour(grid[shown] / scale_top)

    bar_x = margin + map_width + margin
    ramp = np.linspace(1.0, 0.0, map_height)[:, None].repeat(bar_width, axis=1)
    page[top:top + map_height, bar_x:bar_x + bar_width] = colour(ramp)
    for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
        label_y = top + int((1 - fraction) * (map_height - 14))
        draw_text(page, bar_x + bar_width + 6, label_y, f"{fraction * scale_top:.2f} mV")

    percent = 0.1 * worst / args.supply
    draw_text(page, margin, 8, f"{args.net} STATIC IR DROP, WORST {worst:.2f} mV ({percent:.2f} %)")
    write_png(args.png, page)
    print(f"ir_map: {args.net} {len(points)} points, worst drop {worst:.3f} mV "
          f"({percent:.3f} % of {args.supply} V), wrote {args.png}")


if __name__ == "__main__":
    main()
