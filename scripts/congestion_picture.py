#!/usr/bin/env python3
"""Picture of the global router's overflowing gcells over the die, its SRAMs and pads."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type:\s*(Horizontal|Vertical) congestion.*?"
    r"comment:\s*capacity:(-?\d+)\s+usage:(-?\d+)\s+congestion:(-?\d+).*?"
    r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)",
    re.S,
)

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
CORE_LINE = (150, 150, 150)
PAD_FILL = (200, 200, 200)
SRAM_FILL = (205, 222, 245)
SRAM_LINE = (40, 70, 150)

# Characters of three by five dots, for the legend
CHARACTERS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    "+": ["000", "010", "111", "010", "000"],
    " ": ["000", "000", "000", "000", "000"],
    "C": ["111", "100", "100", "100", "111"],
    "E": ["111", "100", "110", "100", "111"],
    "F": ["111", "100", "110", "100", "100"],
    "G": ["111", "100", "101", "101", "111"],
    "H": ["101", "101", "111", "101", "101"],
    "L": ["100", "100", "100", "100", "111"],
    "O": ["111", "101", "101", "101", "111"],
    "R": ["110", "101", "110", "101", "101"],
    "V": ["101", "101", "101", "101", "010"],
    "W": ["101", "101", "101", "111", "101"],
}


def fail(message):
    print(f"congestion_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_congestion(path):
    """Overflow of each gcell, both directions added, keyed by its box in microns."""
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        fail(f"cannot read the congestion report: {error}")
    gcells = {}
    entries = 0
    for match in ENTRY.finditer(text):
        overflow = int(match.group(4))
        box = tuple(float(match.group(index)) for index in range(5, 9))
        gcells[box] = gcells.get(box, 0) + overflow
        entries += 1
    # Every entry must have been read, or the report's format has changed
    if entries != text.count("violation type:"):
        fail(f"{path}: read {entries} of {text.count('violation type:')} entries")
    return gcells, entries


def read_lef_sizes(lef_dir):
    """Size and class of every macro and site in the kit's LEFs."""
    macros = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        fail(f"no LEF files in {lef_dir}")
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                # A site is defined on a line of its own, and named with a semicolon inside a macro
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return macros


def read_def(path, macros):
    """Die, core rows, and the placed SRAMs and pads of a DEF, in microns."""
    units = None
    die = None
    rows = None
    placed = []
    in_components = False
    statement = ""
    try:
        with open(path) as design:
            for line in design:
                if not in_components:
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[:1] == ["ROW"] and len(words) >= 13:
                        if macros.get(words[2], {}).get("class") != "CORE":
                            continue
                        site = macros[words[2]]["size"]
                        if site is None:
                            fail(f"no LEF size for the site {words[2]}")
                        x0, y0 = float(words[3]), float(words[4])
                        x1 = x0 + float(words[7]) * float(words[11])
                        y1 = y0 + (float(words[9]) - 1) * float(words[12]) + site[1] * units
                        rows = (x0, y0, x1, y1) if rows is None else (
                            min(rows[0], x0), min(rows[1], y0), max(rows[2], x1), max(rows[3], y1))
                    elif words[:1] == ["COMPONENTS"]:
                        in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    continue
                master = words[2]
                if not (master.startswith("RM_IHPSG13_") or
                        macros.get(master, {}).get("class", "").startswith("PAD") and "IOPad" in master):
                    continue
                place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", " ".join(words))
                if not place:
                    fail(f"{words[1]} is not placed")
                if master not in macros or macros[master]["size"] is None:
                    fail(f"no LEF size for {master}")
                width, height = macros[master]["size"]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(place.group(1)) / units
                y = float(place.group(2)) / units
                kind = "sram" if master.startswith("RM_IHPSG13_") else "pad"
                placed.append((kind, (x, y, x + width, y + height)))
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    die = tuple(value / units for value in die)
    if rows is not None:
        rows = tuple(value / units for value in rows)
    if not any(kind == "sram" for kind, _ in placed):
        fail(f"{path}: no SRAM (RM_IHPSG13_*) among the components")
    return die, rows, placed


def overflow_colour(overflow, largest):
    """Yellow for an overflow of one, through red to dark red at the largest."""
    if largest <= 1:
        share = 1.0
    else:
        share = (overflow - 1) / (largest - 1)
    stops = [(0.0, (255, 220, 0)), (0.5, (235, 40, 0)), (1.0, (110, 0, 40))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(first, second))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def point(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def outline(self, x0, y0, x1, y1, colour):
        for x in range(x0, x1 + 1):
            self.point(x, y0, colour)
            self.point(x, y1, colour)
        for y in range(y0, y1 + 1):
            self.point(x0, y, colour)
            self.point(x1, y, colour)

    def text(self, x, y, characters, colour, scale=2):
        for character in characters:
            for row, pattern in enumerate(CHARACTERS[character]):
                for column, dot in enumerate(pattern):
                    if dot == "1":
                        self.fill(x + column * scale, y + row * scale,
                                  x + column * scale + scale - 1, y + row * scale + scale - 1, colour)
            x += 4 * scale

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as picture:
            picture.write(b"\x89PNG\r\n\x1a\n")
            picture.write(chunk(b"IHDR", header))
            picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the same layout")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--size", type=int, default=600, help="side of the die in pixels")
    arguments = parser.parse_args()

    gcells, entries = read_congestion(arguments.report)
    macros = read_lef_sizes(arguments.lef_dir)
    die, core, placed = read_def(arguments.design, macros)

    # Die to pixels, y upwards, with a strip below for the legend
    side = arguments.size
    legend_height = 36
    scale = (side - 1) / max(die[2] - die[0], die[3] - die[1])
    canvas = Canvas(side, side + legend_height)

    def to_pixels(box):
        x0 = round((box[0] - die[0]) * scale)
        x1 = round((box[2] - die[0]) * scale)
        y0 = side - 1 - round((box[3] - die[1]) * scale)
        y1 = side - 1 - round((box[1] - die[1]) * scale)
        return x0, y0, x1, y1

    for kind, box in placed:
        x0, y0, x1, y1 = to_pixels(box)
        if kind == "pad":
            canvas.fill(x0, y0, x1, y1, PAD_FILL)
    if core is not None:
        canvas.outline(*to_pixels(core), CORE_LINE)
    for kind, box in placed:
        x0, y0, x1, y1 = to_pixels(box)
        if kind == "sram":
            canvas.fill(x0, y0, x1, y1, SRAM_FILL)
            canvas.outline(x0, y0, x1, y1, SRAM_LINE)

    # Gcells, drawn at least four pixels wide since one is under two pixels at this scale, the
    # largest overflow last so that it stays on top
    largest = max(gcells.values(), default=0)
    for box, overflow in sorted(gcells.items(), key=lambda item: item[1]):
        if overflow <= 0:
            continue
        x0, y0, x1, y1 = to_pixels(box)
        centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
        half = max(2, (x1 - x0) // 2)
        canvas.fill(centre_x - half, centre_y - half, centre_x + half - 1, centre_y + half - 1,
                    overflow_colour(overflow, largest))
    canvas.outline(*to_pixels(die), BLACK)

    # Legend: one swatch per overflow value, labelled
    canvas.text(side - 10 - 8 * len("GCELL OVERFLOW H+V"), side + 8, "GCELL OVERFLOW H+V", BLACK)
    if largest > 0:
        swatch = max(1, min(30, (side - 200) // largest))
        label_step = -(-(8 * len(str(largest)) + 4) // swatch)
        for overflow in range(1, largest + 1):
            x = 10 + (overflow - 1) * swatch
            canvas.fill(x, side + 6, x + max(0, swatch - 2), side + 16, overflow_colour(overflow, largest))
            if (overflow - 1) % label_step == 0:
                canvas.text(x, side + 20, str(overflow), BLACK)
    canvas.write_png(arguments.out)

    total = sum(value for value in gcells.values() if value > 0)
    print(f"congestion picture: {len(gcells)} gcells from {entries} entries, total overflow {total}, "
          f"largest {largest}, {sum(kind == 'sram' for kind, _ in placed)} SRAMs, written to {arguments.out}")


if __name__ == "__main__":
    main()
