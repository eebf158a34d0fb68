#!/usr/bin/env python3
# ---------------------------------------------------------------------
# ir_map.py: static IR drop maps of one level
# ---------------------------------------------------------------------
"""Usage: ir_map.py [--supply VOLTS] LEVEL IR_DIR DEF OUT_DIR

Draws VDD.voltage.csv and VSS.voltage.csv of IR_DIR over the die of DEF
as OUT_DIR/LEVEL_VDD.png and LEVEL_VSS.png, and prints the worst drops.
"""

import csv
import os
import re
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY = 0.63
MAP_SIZE = 420
NO_DATA = (200, 200, 200)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# viridis, from low to high drop
COLOURS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

# 5 x 7 glyphs, one hex digit pair a row, bit 4 at the left
GLYPHS = {
    " ": "00000000000000", ".": "0000000000000C", ",": "000000000C0408", "%": "18190204081303",
    "(": "02040808080402", ")": "08040202020408", "-": "0000001F000000", "+": "0004041F040400",
    ":": "000C0C000C0C00", "_": "0000000000001F", "/": "00010204081000", "=": "00001F001F0000",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E11111F111111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C",
    "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04",
    "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E111E1010",
    "q": "00000D130F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "000011110F010E", "z": "00001F0204081F",
}


class MapError(Exception):
    pass


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

def read_die(path):
    """Die corners in um from the DEF's UNITS and DIEAREA lines."""
    units = None
    try:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    units = int(match[1])
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
                if match:
                    if units is None:
                        raise MapError(f"{path}: DIEAREA before UNITS")
                    return [int(value) / units for value in match.groups()]
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    raise MapError(f"{path} has no DIEAREA")


def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    points = []
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise MapError(f"{path}: header {header} is not {','.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise MapError(f"{path} line {number}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError(f"{path} line {number}: unparsed values {row[3:]}")
            points.append((x, y, volts))
    if not points:
        raise MapError(f"{path} holds no pin")
    return points


# ---------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        for y in range(max(y0, 0), min(y1, self.height)):
            for x in range(max(x0, 0), min(x1, self.width)):
                self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def frame(self, x0, y0, x1, y1, colour):
        self.box(x0, y0, x1, y0 + 1, colour)
        self.box(x0, y1 - 1, x1, y1, colour)
        self.box(x0, y0, x0 + 1, y1, colour)
        self.box(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, words, scale=1):
        for character in words:
            glyph = GLYPHS.get(character)
            if glyph is None:
                raise MapError(f"no glyph for {character!r}")
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.box(x + column * scale, y + row * scale,
                                 x + (column + 1) * scale, y + (row + 1) * scale, INK)
            x += 6 * scale

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_width(words, scale=1):
    return 6 * scale * len(words)


def colour_at(share):
    share = min(max(share, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(share), len(COLOURS) - 2)
    part = share - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def nice_step(length):
    """A scale bar of 1, 2 or 5 times a power of ten, up to a third of the length."""
    target = length / 3
    step = 1.0
    while step * 10 <= target:
        step *= 10
    while step > target:
        step /= 10
    for factor in (5, 2, 1):
        if step * factor <= target:
            return step * factor
    return step


def draw_map(level, net, points, die, supply, path):
    x0, y0, x1, y1 = die
    width_um, height_um = x1 - x0, y1 - y0
    scale = max(width_um, height_um) / MAP_SIZE
    columns = max(1, round(width_um / scale))
    rows = max(1, round(height_um / scale))

    drops = []
    grid = [[None] * columns for _ in range(rows)]
    for x, y, volts in points:
        if not (x0 - 0.5 <= x <= x1 + 0.5 and y0 - 0.5 <= y <= y1 + 0.5):
            raise MapError(f"{net} pin at ({x}, {y}) lies outside the die {die}")
        drop = supply - volts if net == "VDD" else volts
        drops.append(drop)
        column = min(columns - 1, max(0, int((x - x0) / scale)))
        row = min(rows - 1, max(0, int((y1 - y) / scale)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    worst = max(drops)
    span = worst if worst > 0 else 1.0

    # Pixels between pins take the worst neighbour, up to three steps out.
    for _ in range(3):
        grown = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is not None:
                    continue
                near = [grid[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                        if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                if near:
                    grown[row][column] = max(near)
        grid = grown

    percent = 100 * worst / supply
    titles = [f"{level} {net}", f"worst {percent:.2f}% of {supply:.2f} V"]
    notes = [f"static IR drop, {1000 * worst:.2f} mV worst",
             f"power virus, {len(points)} pins",
             f"die {width_um:.1f} x {height_um:.1f} um, grey where no pin lies"]
    margin = 12
    bar_width = 16
    label_width = text_width(f"{percent:.2f}%")
    map_left = margin
    map_top = margin + len(titles) * 18 + len(notes) * 10 + 6
    width = max([map_left + columns + 2 + 14 + bar_width + 6 + label_width + margin]
                + [2 * margin + text_width(line, 2) for line in titles]
                + [2 * margin + text_width(line) for line in notes])
    height = map_top + rows + 2 + 12 + 7 + 7 + margin
    canvas = Canvas(width, height)

    y = margin
    for line in titles:
        canvas.text(margin, y, line, 2)
        y += 18
    for line in notes:
        canvas.text(margin, y, line)
        y += 10

    # die
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            colour = NO_DATA if value is None else colour_at(value / span)
            canvas.dot(map_left + 1 + column, map_top + 1 + row, colour)
    canvas.frame(map_left, map_top, map_left + columns + 2, map_top + rows + 2, INK)

    # colour scale, in % of the supply
    bar_left = map_left + columns + 2 + 14
    for row in range(rows):
        colour = colour_at(1 - row / max(rows - 1, 1))
        canvas.box(bar_left, map_top + 1 + row, bar_left + bar_width, map_top + 2 + row, colour)
    canvas.frame(bar_left - 1, map_top, bar_left + bar_width + 1, map_top + rows + 2, INK)
    for share in (1.0, 0.5, 0.0):
        y = map_top + 1 + round((1 - share) * (rows - 1))
        canvas.box(bar_left + bar_width, y, bar_left + bar_width + 4, y + 1, INK)
        label_y = min(max(y - 3, map_top), map_top + rows - 5)
        canvas.text(bar_left + bar_width + 6, label_y, f"{share * percent:.2f}%")

    # length scale
    step = nice_step(width_um)
    length = round(step / scale)
    bar_y = map_top + rows + 2 + 8
    canvas.box(map_left + 1, bar_y, map_left + 1 + length, bar_y + 3, INK)
    canvas.box(map_left + 1, bar_y - 3, map_left + 2, bar_y + 6, INK)
    canvas.box(map_left + length, bar_y - 3, map_left + 1 + length, bar_y + 6, INK)
    canvas.text(map_left + length + 6, bar_y - 2, f"{step:g} um")

    canvas.write_png(path)
    return worst, percent


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main(argv):
    supply = SUPPLY
    if argv[:1] == ["--supply"]:
        supply = float(argv[1])
        argv = argv[2:]
    if len(argv) != 4:
        print(__doc__)
        return 2
    level, ir_dir, def_file, out_dir = argv
    try:
        die = read_die(def_file)
        nets = {net: read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv")) for net in ("VDD", "VSS")}
        os.makedirs(out_dir, exist_ok=True)
        for net, points in nets.items():
            path = os.path.join(out_dir, f"{level}_{net}.png")
            worst, percent = draw_map(level, net, points, die, supply, path)
            print(f"{level} {net}: worst static drop {1000 * worst:.2f} mV, {percent:.2f}% of {supply:.2f} V,"
                  f" {len(points)} pins, {path}")
    except MapError as error:
        print(f"IR MAP FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
