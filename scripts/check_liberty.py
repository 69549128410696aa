#!/usr/bin/env python3
"""Timing models against the netlists, and against each other across corners."""

import argparse
import re
import sys

PORTS_REASON = ("the chip's netlist instantiates the block by its Verilog ports and is timed by the "
                "model, so the model must have every port with the same direction and bus range, "
                "and no other signal pin")
CORNERS_REASON = ("each corner's model must come from that corner alone, because with several corners "
                  "loaded the fast model takes the slow clock-to-output and hides hold misses at the "
                  "top; every output delay and clock latency must grow from fast to typical to slow")

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.DOTALL)


class ReadError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    """The library group of a Liberty file, with its groups and attributes."""
    with open(path, encoding="utf-8") as source:
        text = source.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token not in ("\\\n", "\\")]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "end of file"
            raise ReadError(f"{path}: expected '{token}', found '{found}' at token {index}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] != ",":
                values.append(unquote(tokens[index]))
            index += 1
        expect(")")
        return values

    def group(kind, args):
        nonlocal index
        node = Group(kind, args)
        expect("{")
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index >= len(tokens):
                break
            if tokens[index] == ":":
                index += 1
                node.attributes[name] = unquote(tokens[index])
                index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            elif tokens[index] == "(":
                values = arguments()
                if index < len(tokens) and tokens[index] == "{":
                    node.groups.append(group(name, values))
                else:
                    node.attributes.setdefault(name, values)
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise ReadError(f"{path}: unparsed statement at '{name} {tokens[index]}'")
        expect("}")
        return node

    if not tokens or tokens[0] != "library":
        raise ReadError(f"{path}: no library group")
    index = 1
    library = group("library", arguments())
    return library


def model_ports(library, cell_name):
    """Signal ports of the model's cell as {name: (direction, range)} and its supply pins."""
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise ReadError(f"library {library.args} has {len(cells)} cells named {cell_name}")
    cell = cells[0]
    types = {}
    for owner in (library, cell):
        for bus_type in owner.find("type"):
            attributes = bus_type.attributes
            try:
                types[bus_type.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]),
                                           int(attributes["bit_width"]))
            except (KeyError, ValueError) as error:
                raise ReadError(f"bus type {bus_type.args[0]} lacks {error}")
    ports = {}
    for pin in cell.find("pin"):
        ports[pin.args[0]] = (pin.attributes.get("direction"), None)
    for bus in cell.find("bus"):
        type_name = bus.attributes.get("bus_type")
        if type_name not in types:
            raise ReadError(f"bus {bus.args[0]} has no bus type {type_name}")
        bit_from, bit_to, width = types[type_name]
        if width != abs(bit_from - bit_to) + 1:
            raise ReadError(f"bus type {type_name} is {width} wide but runs {bit_from} to {bit_to}")
        direction = bus.attributes.get("direction")
        if direction is None:
            directions = {pin.attributes.get("direction") for pin in bus.find("pin")}
            direction = directions.pop() if len(directions) == 1 else None
        ports[bus.args[0]] = (direction, (bit_from, bit_to))
    supplies = {pin.args[0] for pin in cell.find("pg_pin")}
    return cell, ports, supplies


def netlist_ports(path, top):
    """Ports of module top as {name: (direction, range)}."""
    ports = {}
    inside = False
    statement = ""
    with open(path, encoding="utf-8") as source:
        for line in source:
            line = re.sub(r"//.*", "", line)
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            if statement or re.match(r"\s*(input|output|inout)\b", line):
                statement += " " + line.strip()
                if ";" not in statement:
                    continue
                match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                 statement)
                if not match:
                    raise ReadError(f"{path}: unparsed declaration: {statement.strip()[:120]}")
                direction, msb, lsb, names = match.groups()
                span = (int(msb), int(lsb)) if msb is not None else None
                for name in names.split(","):
                    ports[name.strip()] = (direction, span)
                statement = ""
    if not inside:
        raise ReadError(f"{path}: no module {top}")
    if not ports:
        raise ReadError(f"{path}: module {top} declares no port")
    return ports


def check_ports(args):
    print(f"Model port check: {len(args.liberty)} models against {len(args.netlist)} netlists")
    print(f"Reason: {PORTS_REASON}")
    failures = []

    def fail(section, message):
        failures.append(section)
        print(f"FAIL {section}: {message}")

    try:
        netlists = {path: netlist_ports(path, args.top) for path in args.netlist}
        models = {}
        for path in args.liberty:
            library = read_liberty(path)
            models[path] = model_ports(library, args.top)[1:]
    except (OSError, UnicodeDecodeError, ReadError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)

    for model_path, (pins, supplies) in models.items():
        for netlist_path, ports in netlists.items():
            pair = f"{model_path} against {netlist_path}"
            signal = {name: port for name, port in ports.items()
                      if not (name in supplies and port == ("inout", None))}
            missing = sorted(set(signal) - set(pins))
            extra = sorted(set(pins) - set(signal))
            if missing:
                fail("pins", f"{pair}: {len(missing)} ports missing in the model: {' '.join(missing[:20])}")
            if extra:
                fail("pins", f"{pair}: {len(extra)} model pins not in the netlist: {' '.join(extra[:20])}")
            for name in sorted(set(signal) & set(pins)):
                direction, span = signal[name]
                model_direction, model_span = pins[name]
                if model_direction != direction:
                    fail("direction", f"{pair}: {name} is {model_direction} in the model and {direction} in the netlist")
                if model_span != span:
                    fail("width", f"{pair}: {name} is {describe(model_span)} in the model and {describe(span)} "
                                  f"in the netlist")
            supplied = sorted(name for name in ports if name in supplies)
            print(f"{pair}: {len(signal)} signal ports, {sum(1 for port in signal.values() if port[1])} buses"
                  + (f", supply ports {' '.join(supplied)} are the model's pg_pins" if supplied else ""))
    for section, message in (
            ("pins", "every port in every model, and no other"),
            ("direction", "every direction matches"),
            ("width", "every bus has the netlist's range")):
        if section not in failures:
            print(f"pass {section}: {message}")
    if failures:
        print(f"Model port check: {len(failures)} failures")
        sys.exit(1)
    print("Model port check: passed")


def describe(span):
    return "a single bit" if span is None else f"[{span[0]}:{span[1]}]"


def arc_figures(library, top):
    """Least delay of each clock-to-output arc and each clock tree latency, by (pin, kind)."""
    cell = model_ports(library, top)[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))
    figures = {}
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                values = [float(value) for row in table.attributes.get("values", [])
                          for value in row.replace(",", " ").split()]
                if values:
                    key = (pin.args[0], kind, timing.attributes.get("related_pin"), table.kind)
                    figures[key] = min(values + [figures.get(key, float("inf"))])
    return figures


def check_corners(args):
    if len(args.liberty) != 3:
        print("FAIL read: give the slow, typical and fast models, in this order")
        sys.exit(1)
    names = ("slow", "typical", "fast")
    print(f"Model corner check: {', '.join(f'{name} {path}' for name, path in zip(names, args.liberty))}")
    print(f"Reason: {CORNERS_REASON}")
    try:
        figures = [arc_figures(read_liberty(path), args.top) for path in args.liberty]
    except (OSError, UnicodeDecodeError, ReadError, ValueError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)
    failures = []
    keys = set(figures[0])
    if not keys:
        print("FAIL corners: the slow model has no clock-to-output arc or clock latency")
        sys.exit(1)
    for name, found in zip(names[1:], figures[1:]):
        if set(found) != keys:
            failures.append(f"the {name} model has {len(found)} arcs against the slow model's {len(keys)}")
    out_of_order = []
    for key in sorted(keys & set(figures[1]) & set(figures[2])):
        slow, typical, fast = (found[key] for found in figures)
        if not fast < typical < slow:
            out_of_order.append((key, slow, typical, fast))
    if out_of_order:
        key, slow, typical, fast = out_of_order[0]
        failures.append(f"{len(out_of_order)} of {len(keys)} arcs do not shrink from slow to fast, "
                        f"first {key[0]} {key[1]} {key[3]}: {slow:.1f}, {typical:.1f}, {fast:.1f} ps")
    for failure in failures:
        print(f"FAIL corners: {failure}")
    latencies = {key: [found[key] for found in figures] for key in keys if key[1] == "max_clock_tree_path"}
    for key, values in sorted(latencies.items()):
        print(f"{key[0]} {key[3]} clock tree latency, slow, typical, fast: "
              + ", ".join(f"{value:.1f}" for value in values) + " ps")
    if failures:
        print(f"Model corner check: {len(failures)} failures")
        sys.exit(1)
    print(f"pass corners: {len(keys)} arcs and latencies shrink from slow to typical to fast")
    print("Model corner check: passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("ports", "corners"))
    parser.add_argument("--liberty", action="append", required=True, help="timing model; repeat for more")
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist; repeat for more")
    parser.add_argument("--top", default="bti")
    args = parser.parse_args()
    if args.check == "ports":
        if not args.netlist:
            parser.error("ports needs at least one --netlist")
        check_ports(args)
    else:
        check_corners(args)


if __name__ == "__main__":
    main()
