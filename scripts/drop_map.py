#!/usr/bin/env python3
"""Static drop map of both rails."""

import argparse
import csv
import struct
import sys
import zlib

TILE = 1.0
SCALE = 4


def read_drop(path, supply, is_power):
    """Worst drop per tile in volts, keyed by (column, row)."""
    drop = {}
    with open(path) as source:
        for row in csv.DictReader(source):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            value = supply - volts if is_power else volts
            key = (int(x / TILE), int(y / TILE))
            if value > drop.get(key, -1.0):
                drop[key] = value
    if not drop:
        sys.exit(f"drop_map: FAIL: no nodes in {path}")
    return drop


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the full scale."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (0, 64, 255)), (0.35, (0, 200, 120)), (0.7, (255, 230, 0)), (1.0, (255, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def panel(drop, columns, rows, full_scale):
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = drop.get((column, row))
            line.append((40, 40, 40) if value is None else colour(value / full_scale))
        pixels.append(line)
    return pixels


def write_png(path, pixels):
    height = len(pixels) * SCALE
    width = len(pixels[0]) * SCALE
    raw = bytearray()
    for line in pixels:
        wide = bytearray()
        for rgb in line:
            wide.extend(bytes(rgb) * SCALE)
        for _ in range(SCALE):
            raw.append(0)
            raw.extend(wide)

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
    parser.add_argument("vdd_csv", help="node voltages of VDD from the drop analysis")
    parser.add_argument("vss_csv", help="node voltages of VSS from the drop analysis")
    parser.add_argument("png", help="picture to write: VDD above, VSS below")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--full-scale", type=float, default=0.02,
                        help="drop shown red, as a fraction of the supply")
    args = parser.parse_args()

    columns = int(args.die[0] / TILE) + 1
    rows = int(args.die[1] / TILE) + 1
    full_scale = args.full_scale * args.supply
    pixels = []
    for net, path, is_power in (("VDD", args.vdd_csv, True), ("VSS", args.vss_csv, False)):
        drop = read_drop(path, args.supply, is_power)
        worst = max(drop.values())
        print(f"drop_map: {net} worst {worst * 1e3:.1f} mV, red at {full_scale * 1e3:.1f} mV")
        if pixels:
            pixels.append([(255, 255, 255)] * columns)
        pixels.extend(panel(drop, columns, rows, full_scale))
    write_png(args.png, pixels)
    print(f"drop_map: wrote {args.png}")


if __name__ == "__main__":
    main()
