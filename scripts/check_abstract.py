#!/usr/bin/env python3
"""Abstract against the routed block: pins and size."""

import argparse
import re
import sys

REASON = ("the chip is floorplanned and routed against the abstract, so it must be exactly the "
          "routed block's size and offer every port with the block's direction and use, on the "
          "layer and at the place where the block's own wires end")

# Point (x, y) turned by a DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


def read_def(path):
    """Design name, units, die box and pins of a DEF, read up to the end of its PINS section."""
    design = None
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path, encoding="utf-8") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise ReadError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = (min(points[0], points[2]), min(points[1], points[3]),
                           max(points[0], points[2]), max(points[1], points[3]))
                elif words[0] == "PINS":
                    in_pins = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                name, pin = parse_def_pin(statement, path)
                pins[name] = pin
                statement = []
        else:
            raise ReadError(f"{path}: no complete PINS section")
    if design is None or units is None or die is None:
        raise ReadError(f"{path}: DESIGN, UNITS or DIEAREA missing before PINS")
    if not pins or len(pins) != declared:
        raise ReadError(f"{path}: read {len(pins)} pins of the {declared} that PINS declares")
    return design, units, die, pins


def parse_def_pin(words, path):
    """One PINS statement: direction, use and placed shapes in database units."""
    if words[0] != "-":
        raise ReadError(f"{path}: unparsed pin statement: {' '.join(words[:8])}")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = [[]]
    places = [None]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "PORT":
                if ports[-1] or places[-1]:
                    ports.append([])
                    places.append(None)
            elif key == "LAYER":
                layer = words[index + 2]
                numbers = []
                cursor = index + 3
                while len(numbers) < 4 and cursor < len(words):
                    if re.fullmatch(r"-?\d+", words[cursor]):
                        numbers.append(int(words[cursor]))
                    elif words[cursor] in ("+", ";"):
                        break
                    cursor += 1
                if len(numbers) != 4:
                    raise ReadError(f"{path}: pin {name}: unparsed LAYER shape")
                ports[-1].append((layer, numbers))
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[index + 3]), int(words[index + 4])
                places[-1] = (x, y, words[index + 6])
            elif key in ("POLYGON", "VIA"):
                raise ReadError(f"{path}: pin {name}: {key} shapes are not read by this check")
        index += 1
    for shapes, place in zip(ports, places):
        if not shapes:
            continue
        if place is None:
            raise ReadError(f"{path}: pin {name} has a shape but no placement")
        x, y, orient = place
        turn = ORIENT[orient]
        for layer, (x1, y1, x2, y2) in shapes:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].add((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
    return name, pin


def read_lef(path, units):
    """Macros of a LEF: size and pins, shapes in the DEF's database units."""
    with open(path, encoding="utf-8") as source:
        tokens = re.sub(r"#[^\n]*", "", source.read()).replace(";", " ; ").split()
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    index = 0

    def statement():
        """Words from the current token to the next semicolon."""
        nonlocal index
        end = tokens.index(";", index)
        words = tokens[index + 1:end]
        index = end + 1
        return words

    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if word == "END":
            if pin is not None and following == pin["name"]:
                pin = None
                index += 2
            elif section is not None:
                section = None
                layer = None
                index += 1
            else:
                if macro is not None and following == macro["name"]:
                    macro = None
                index += 2
        elif word == "MACRO":
            macro = {"name": following, "size": None, "pins": {}}
            macros[following] = macro
            index += 2
        elif word == "PIN" and macro is not None and section is None:
            pin = {"name": following, "direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][following] = pin
            index += 2
        elif word in ("PORT", "OBS") and macro is not None:
            section = word
            index += 1
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index += 1
        elif word == "SIZE" and macro is not None and pin is None:
            words = statement()
            macro["size"] = (to_units(words[0], units), to_units(words[2], units))
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = statement()[0]
        elif word == "USE" and pin is not None and section is None:
            pin["use"] = statement()[0]
        elif word == "LAYER" and section is not None:
            layer = statement()[0]
        elif word == "RECT" and section == "PORT":
            words = statement()
            if words[0] == "MASK":
                words = words[2:]
            x1, y1, x2, y2 = (to_units(value, units) for value in words[:4])
            pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("POLYGON", "VIA") and section == "PORT":
            raise ReadError(f"{path}: pin {pin['name']}: {word} shapes are not read by this check")
        else:
            statement()
    if not macros:
        raise ReadError(f"{path}: no MACRO")
    return macros


def to_units(value, units):
    return round(float(value) * units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed block")
    args = parser.parse_args()

    print(f"Abstract check of {args.lef} against {args.def_file}")
    print(f"Reason: {REASON}")
    try:
        design, units, die, def_pins = read_def(args.def_file)
        macros = read_lef(args.lef, units)
    except (OSError, UnicodeDecodeError, ReadError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)

    failures = []

    def fail(section, message):
        failures.append(section)
        print(f"FAIL {section}: {message}")

    if design not in macros:
        fail("macro", f"the LEF has no macro {design}, only {sorted(macros)}")
        print(f"Abstract check: {len(failures)} failures")
        sys.exit(1)
    macro = macros[design]

    # Compare the size with the die
    die_size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != die_size:
        fail("size", f"LEF SIZE {fmt(macro['size'], units)} against the DEF die {fmt(die_size, units)} um")

    # Match the ports both ways
    lef_pins = macro["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        fail("pins", f"{len(missing)} DEF pins missing in the LEF: {' '.join(missing[:20])}")
    if extra:
        fail("pins", f"{len(extra)} LEF pins not in the DEF: {' '.join(extra[:20])}")

    # Compare direction, use and shapes of each pin, the LEF counted from the die's corner
    for name in sorted(set(def_pins) & set(lef_pins)):
        want = def_pins[name]
        have = lef_pins[name]
        if want["direction"] is None or have["direction"] is None:
            fail("direction", f"{name} has no direction in the {'DEF' if want['direction'] is None else 'LEF'}")
        elif want["direction"] != have["direction"]:
            fail("direction", f"{name} is {have['direction']} in the LEF and {want['direction']} in the DEF")
        if want["use"] != have["use"]:
            fail("use", f"{name} is {have['use']} in the LEF and {want['use']} in the DEF")
        placed = {(layer, x1 + die[0], y1 + die[1], x2 + die[0], y2 + die[1])
                  for layer, x1, y1, x2, y2 in have["shapes"]}
        if placed != want["shapes"]:
            want_layers = sorted({shape[0] for shape in want["shapes"]})
            have_layers = sorted({shape[0] for shape in placed})
            fail("shapes", f"{name}: {len(placed)} LEF shapes on {','.join(have_layers) or 'no layer'} against "
                           f"{len(want['shapes'])} DEF shapes on {','.join(want_layers)}, "
                           f"{len(placed - want['shapes'])} not in the DEF")

    layers = sorted({shape[0] for pin in def_pins.values() for shape in pin["shapes"]})
    for section, message in (
            ("size", f"{fmt(die_size, units)} um"),
            ("pins", f"{len(def_pins)} pins in both"),
            ("direction", "every pin's direction matches"),
            ("use", "every pin's use matches"),
            ("shapes", f"every pin's shapes match, on {', '.join(layers)}")):
        if section not in failures:
            print(f"pass {section}: {message}")
    if failures:
        print(f"Abstract check: {len(failures)} failures")
        sys.exit(1)
    print("Abstract check: passed")


def fmt(size, units):
    if size is None:
        return "none"
    return f"{size[0] / units:g} x {size[1] / units:g}"


if __name__ == "__main__":
    main()
