#!/usr/bin/env python3
"""Map of the gcells that a global route left over capacity, with the macros."""

import argparse
import re
import struct
import sys
import zlib

SCALE = 4
MARK = 1.5


def read_sizes(paths):
    """Macro sizes in um from LEF files."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    """Die size in um and macro boxes from a placed or routed DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"congestion_map: FAIL: no units or die area in {path}")
    dbu = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / dbu
    height = (int(die.group(4)) - int(die.group(2))) / dbu
    macros = []
    for match in re.finditer(r"- \S+ (fake\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text):
        master, x, y, _ = match.groups()
        if master not in sizes:
            sys.exit(f"congestion_map: FAIL: no size for macro {master}")
        w, h = sizes[master]
        macros.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + w, int(y) / dbu + h))
    return width, height, macros


def read_report(path):
    """Boxes of the gcells over capacity, as the router's congestion report lists them."""
    boxes = []
    for line in open(path):
        match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if match:
            boxes.append(tuple(float(value) for value in match.groups()))
        elif line.strip() and not re.match(r"\s*(violation type|srcs|comment):", line):
            sys.exit(f"congestion_map: FAIL: unread line in {path}: {line.strip()}")
    return boxes


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = bytearray()
    for line in pixels:
        raw.append(0)
        for rgb in line:
            raw.extend(bytes(rgb))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the routed design")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    args = parser.parse_args()

    width, height, macros = read_def(args.def_file, read_sizes(args.lef))
    boxes = read_report(args.report)
    columns = int(width * SCALE) + 1
    rows = int(height * SCALE) + 1
    pixels = [[(225, 225, 225)] * columns for _ in range(rows)]

    # Paint a box in um, y upwards
    def paint(box, rgb, grow=0.0):
        x0, y0, x1, y1 = box
        for row in range(max(0, int((y0 - grow) * SCALE)), min(rows, int((y1 + grow) * SCALE) + 1)):
            for column in range(max(0, int((x0 - grow) * SCALE)), min(columns, int((x1 + grow) * SCALE) + 1)):
                pixels[rows - 1 - row][column] = rgb

    for macro in macros:
        paint(macro, (90, 90, 110))
    for box in boxes:
        paint(box, (220, 0, 0), MARK)
    write_png(args.png, pixels)
    print(f"congestion_map: {len(boxes)} gcell edges over capacity, {len(macros)} macros, wrote {args.png}")


if __name__ == "__main__":
    main()
