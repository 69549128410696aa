#!/usr/bin/env python3
"""Supply bumps on the M9 straps."""

import argparse
import re
import sys

# Bumps stand in an array of 25 um pitch centred on the die, VDD and VSS
# alternating like a chessboard, so each rail has a bump every 50 um along
# every row and column of the array. A bump's pad is 16 um wide, and every
# strap of its net under the pad gets feed points along the pad.
# The queue macros are placed by the same array (BTI_BUMP_PITCH and
# BTI_BUMP_PAD in flow/config.mk).
PITCH = 25.0
PAD = 16.0
ALONG = (-6.0, 0.0, 6.0)


def read_straps(def_path):
    """M9 straps by net: x of the centre line, y from and to, and width, in um."""
    units = None
    straps = {}
    net = None
    in_special = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                for width, x0, y0, x1, y1 in re.findall(
                        r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 == x1:
                        straps.setdefault(net, []).append(
                            (int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units,
                             int(width) / units))
    if units is None:
        sys.exit(f"power_sources: FAIL: {def_path} has no UNITS line")
    return straps


def bump_sites(width, height):
    """Bump centres by net: the array fills the die with every pad inside it."""
    columns = int((width - PAD) // PITCH) + 1
    rows = int((height - PAD) // PITCH) + 1
    x0 = (width - (columns - 1) * PITCH) / 2
    y0 = (height - (rows - 1) * PITCH) / 2
    sites = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            sites[net].append((x0 + column * PITCH, y0 + row * PITCH))
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--toml", metavar="FILE",
                        help="replace the source lists under [power] in this sign-off configuration")
    parser.add_argument("--vsrc", metavar="FOLDER",
                        help="also write NET.vsrc there: each feed point as a source square as wide as its strap")
    args = parser.parse_args()

    straps = read_straps(args.def_file)
    lists = []
    all_sites = bump_sites(args.die[0], args.die[1])
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"power_sources: FAIL: no M9 straps of {net} in {args.def_file}")
        points = []
        sites = all_sites[net]
        for bump_x, bump_y in sites:
            under = [s for s in straps[net] if abs(s[0] - bump_x) <= PAD / 2]
            if not under:
                sys.exit(f"power_sources: FAIL: no {net} strap under the bump at {bump_x} {bump_y}")
            for x, low, high, width in under:
                for step in ALONG:
                    if low <= bump_y + step <= high:
                        points.append((x, bump_y + step, width))
        if args.vsrc:
            volts = 0.0 if net == "VSS" else 1.0
            with open(f"{args.vsrc}/{net}.vsrc", "w") as vsrc:
                for x, y, width in points:
                    vsrc.write(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts}\n")
        print(f"# {net}: {len(sites)} bumps, {len(points)} feed points", file=sys.stderr)
        lists.append(f"sources.{net} = [\n" + "".join(f'  ["M9", {x:.3f}, {y:.3f}],\n' for x, y, _ in points) + "]\n")
    if args.toml:
        replace_sources(args.toml, lists)
    else:
        sys.stdout.write("".join(lists))


def replace_sources(path, lists):
    """Swap the source lists that follow [power] for new ones."""
    with open(path) as source:
        lines = source.readlines()
    try:
        start = lines.index("[power]\n") + 1
    except ValueError:
        sys.exit(f"power_sources: FAIL: {path} has no [power] table")
    end = start
    for net in ("VDD", "VSS"):
        if not lines[end].startswith(f"sources.{net} = ["):
            sys.exit(f"power_sources: FAIL: {path} line {end + 1} is not the start of sources.{net}")
        while lines[end] != "]\n":
            end += 1
            if end == len(lines):
                sys.exit(f"power_sources: FAIL: sources.{net} in {path} never ends")
        end += 1
    with open(path, "w") as target:
        target.writelines(lines[:start] + lists + lines[end:])
    print(f"power_sources: rewrote the sources under [power] in {path}", file=sys.stderr)


if __name__ == "__main__":
    main()
