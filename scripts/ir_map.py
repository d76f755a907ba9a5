#!/usr/bin/env python3
import argparse
import csv
import math
import re
import struct
import sys
import zlib

DIE_UM = (340.2, 68.04)


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


# READING
def read_drops(path, rail, supply):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: header not understood: {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields, not 6")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: location or voltage not a number: {row}")
            if row[1] != rail:
                fail(f"{path}:{number}: terminal {row[1]} on the {rail} map")
            drop = supply - volts if rail == "VDD" else volts
            points.append((row[0], x, y, drop * 1e3))
    if not points:
        fail(f"{path}: no rows")
    return points


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_macro_boxes(path, sizes):
    boxes = {}
    unit = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placed.match(line)
            if match and match.group(2) in sizes:
                if unit is None:
                    fail(f"{path}: no UNITS line before the components")
                name = match.group(1).replace("\\", "")
                width, height = sizes[match.group(2)]
                if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                left, bottom = int(match.group(3)) / unit, int(match.group(4)) / unit
                boxes[name] = (left, bottom, left + width, bottom + height)
    return boxes


# COLOURS
STOPS = [(0.0, (20, 20, 60)), (0.2, (40, 60, 170)), (0.4, (30, 150, 200)), (0.6, (80, 200, 90)),
         (0.8, (250, 200, 40)), (0.9, (240, 110, 30)), (1.0, (200, 20, 20))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


# TEXT
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000", ",": "00000 00000 00000 00000 01100 00100 01000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "D": "11110 10001 10001 10001 10001 10001 11110",
    "M": "10001 11011 10101 10101 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "V": "10001 10001 10001 10001 10001 01010 00100", "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000", "L": "10000 10000 10000 10000 10000 10000 11111",
    "C": "01111 10000 10000 10000 10000 10000 01111", "U": "10001 10001 10001 10001 10001 10001 01110",
    "B": "11110 10001 10001 11110 10001 10001 11110", "G": "01111 10000 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "Q": "01110 10001 10001 10001 10101 10010 01101",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "m": "00000 00000 11010 10101 10101 10101 10101",
}


def draw_text(image, x, y, text, scale=2, rgb=(0, 0, 0)):
    for char in text:
        rows = GLYPHS.get(char, GLYPHS.get(char.upper()))
        if rows is None:
            fail(f"no glyph for {char!r}")
        for row, bits in enumerate(rows.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image.fill(x + column * scale, y + row * scale, scale, scale, rgb)
        x += 6 * scale
    return x


# IMAGE
class Image:
    def __init__(self, width, height, rgb=(255, 255, 255)):
        self.width, self.height = width, height
        self.rows = [bytearray(bytes(rgb) * width) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def fill(self, x, y, width, height, rgb):
        for row in range(max(y, 0), min(y + height, self.height)):
            left, right = max(x, 0), min(x + width, self.width)
            if right > left:
                self.rows[row][3 * left:3 * right] = bytes(rgb) * (right - left)

    def frame(self, x, y, width, height, rgb):
        self.fill(x, y, width, 1, rgb)
        self.fill(x, y + height - 1, width, 1, rgb)
        self.fill(x, y, 1, height, rgb)
        self.fill(x + width - 1, y, 1, height, rgb)

    def write_png(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


# MAP
def drop_grid(points, boxes, columns, rows, um_per_pixel):
    grid = [[None] * columns for _ in range(rows)]
    for name, x, y, drop in points:
        if name in boxes:
            continue
        column, row = int(x / um_per_pixel), rows - 1 - int(y / um_per_pixel)
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"{name} at ({x}, {y}) lies outside the die")
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Cells are sparser than the pixels, so each empty pixel takes the worst
    # of its filled neighbours, ring by ring, up to four pixels away.
    for _ in range(4):
        filled = [row[:] for row in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is not None:
                    continue
                near = [grid[r][c] for r in range(max(row - 1, 0), min(row + 2, rows))
                        for c in range(max(column - 1, 0), min(column + 2, columns)) if grid[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
        grid = filled
    return grid


def main():
    parser = argparse.ArgumentParser(description="Heat map of the static drop of one rail over the die.")
    parser.add_argument("--run", help="a sign-off run folder; its ir/RAIL.voltage.csv is read")
    parser.add_argument("--csv", help="a voltage file, in place of --run")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD at the analysed corner, in volts")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale (default: the worst drop)")
    parser.add_argument("--width", type=int, default=1000, help="map width in pixels")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, to draw the macros as boxes")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes (with --def)")
    parser.add_argument("--title", default="", help="text beside the rail name")
    args = parser.parse_args()

    if bool(args.run) == bool(args.csv):
        fail("give exactly one of --run and --csv")
    path = args.csv or f"{args.run}/ir/{args.rail}.voltage.csv"
    points = read_drops(path, args.rail, args.supply)
    boxes = {}
    if args.def_file:
        sizes = read_macro_sizes(args.lef)
        if not sizes:
            fail("--def needs --lef files with the macros' SIZE lines")
        boxes = read_macro_boxes(args.def_file, sizes)
    drops = {name: drop for name, _, _, drop in points}
    for name in boxes:
        if name not in drops:
            fail(f"macro {name} has no voltage in {path}")

    worst_name, _, _, worst = max(points, key=lambda point: point[3])
    scale = args.scale_mv or worst
    if scale <= 0:
        fail(f"colour scale of {scale} mV")
    um_per_pixel = DIE_UM[0] / args.width
    columns, rows = args.width, math.ceil(DIE_UM[1] / um_per_pixel)
    grid = drop_grid(points, boxes, columns, rows, um_per_pixel)

    margin, legend = 10, 62
    image = Image(columns + 2 * margin, rows + 2 * margin + legend)
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            image.put(margin + column, margin + row, (235, 235, 235) if value is None else colour(value / scale))
    for name, (left, bottom, right, top) in sorted(boxes.items()):
        x, y = margin + round(left / um_per_pixel), margin + rows - round(top / um_per_pixel)
        width, height = round((right - left) / um_per_pixel), round((top - bottom) / um_per_pixel)
        image.fill(x, y, width, height, colour(drops[name] / scale))
        image.frame(x, y, width, height, (0, 0, 0))
    image.frame(margin - 1, margin - 1, columns + 2, rows + 2, (0, 0, 0))

    # LEGEND
    bar_top, bar_left, bar_width, bar_height = margin + rows + 14, margin, columns // 2, 16
    for column in range(bar_width):
        image.fill(bar_left + column, bar_top, 1, bar_height, colour(column / (bar_width - 1)))
    image.frame(bar_left - 1, bar_top - 1, bar_width + 2, bar_height + 2, (0, 0, 0))
    ticks = 5
    for tick in range(ticks + 1):
        x = bar_left + round(tick * (bar_width - 1) / ticks)
        image.fill(x, bar_top + bar_height, 1, 5, (0, 0, 0))
        draw_text(image, x - 8, bar_top + bar_height + 8, f"{scale * tick / ticks:.1f}")
    text_left = bar_left + bar_width + 50
    draw_text(image, text_left, bar_top, f"{args.rail} DROP, mV {args.title}".rstrip())
    draw_text(image, text_left, bar_top + 24, f"WORST {worst:.1f}, SCALE TO {scale:.1f}")
    image.write_png(args.out)

    print(f"{path}: {len(points)} points, {args.rail} worst {worst:.2f} mV at {worst_name}")
    print(f"{args.out}: {image.width} x {image.height} pixels, {um_per_pixel:.3f} um a pixel, "
          f"colour scale 0 to {scale:.2f} mV")
    print(f"{'mV':>7s}  colour")
    for tick in range(ticks + 1):
        rgb = colour(tick / ticks)
        print(f"{scale * tick / ticks:7.2f}  #{rgb[0]:02x}{rgb[1]:02x}{rgb[2]:02x}")
    if boxes:
        print(f"{'macro':40s} {'mV':>6s}")
        for name in sorted(boxes):
            print(f"{name:40s} {drops[name]:6.1f}")


if __name__ == "__main__":
    main()
