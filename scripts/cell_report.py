#!/usr/bin/env python3
"""Cell counts and threshold-voltage shares of a gate netlist."""

import argparse
import json
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^(?P<function>\w+?)_ASAP7_75t_(?P<flavor>L|R|SL|SRAM)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam|defparam)\b")
INSTANCE = re.compile(
    r"^(?P<cell>[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?"
    r"(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((?P<pins>.*)\)$",
    re.DOTALL,
)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)


def read_modules(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = strip_comments(handle.read())
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")

    modules = {}
    position = 0
    header = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)")
    while True:
        match = header.search(text, position)
        if not match:
            break
        end = re.compile(r"\bendmodule\b").search(text, match.end())
        if not end:
            raise NetlistError(f"module {match.group(1)} has no endmodule")
        name = match.group(1)
        body = text[match.end():end.start()]
        statements = body.split(";")
        if statements[-1].strip():
            raise NetlistError(f"module {name} ends without a semicolon")
        cells = Counter()
        for statement in statements[1:-1]:
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"module {name}: cannot read '{statement[:80]}'")
            if instance.group("pins").count("(") != instance.group("pins").count(")"):
                raise NetlistError(f"module {name}: unbalanced pins in {instance.group('name')}")
            cells[instance.group("cell")] += 1
        modules[name] = cells
        position = end.end()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def flatten(modules, top):
    leaves = Counter()

    def visit(module, count, path):
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        for cell, number in modules[module].items():
            if cell in modules:
                visit(cell, count * number, path + [module])
            else:
                leaves[cell] += count * number

    visit(top, 1, [])
    return leaves


def classify(leaves):
    figures = Counter()
    flavors = Counter()
    unknown = []
    for cell, number in sorted(leaves.items()):
        standard = STANDARD_CELL.match(cell)
        if MACRO.match(cell):
            figures["macros"] += number
            continue
        if not standard:
            unknown.append(cell)
            continue
        function = standard.group("function")
        if PHYSICAL_ONLY.match(function):
            figures["physical_only"] += number
            continue
        figures["cells"] += number
        flavors[FLAVOR_NAMES[standard.group("flavor")]] += number
        if FLIP_FLOP.match(function):
            figures["flip_flops"] += number
        elif BUFFER.match(function):
            figures["buffers"] += number
        elif INVERTER.match(function):
            figures["inverters"] += number
    if unknown:
        raise NetlistError("cells of no known library: " + ", ".join(unknown[:10]))
    if not figures["cells"]:
        raise NetlistError("the netlist holds no standard cell")
    return figures, flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bti")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--json", help="also write the figures to this file")
    arguments = parser.parse_args()

    print(f"cell_report: reading {arguments.netlist}", flush=True)
    try:
        modules = read_modules(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"top module {arguments.top} not found")
        figures, flavors = classify(flatten(modules, arguments.top))
    except NetlistError as error:
        print(f"cell_report: FAIL: {error}")
        return 1

    slvt_pct = 100.0 * flavors["SLVT"] / figures["cells"]
    rows = [
        ("standard cells", figures["cells"]),
        ("flip-flops", figures["flip_flops"]),
        ("buffers", figures["buffers"]),
        ("inverters", figures["inverters"]),
        ("macros", figures["macros"]),
        ("tap, fill and decap cells (not counted)", figures["physical_only"]),
    ]
    rows += [(f"{name} cells", flavors[name]) for name in ("LVT", "RVT", "SLVT", "SRAM") if flavors[name]]
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"  {label:<{width}}  {value:>8}")
    print(f"  {'SLVT share':<{width}}  {slvt_pct:>7.1f}%")

    if arguments.json:
        record = dict(figures)
        record.update({f"{name.lower()}_cells": number for name, number in flavors.items()})
        record["slvt_pct"] = round(slvt_pct, 2)
        with open(arguments.json, "w", encoding="utf-8") as handle:
            json.dump(record, handle, indent=2, sort_keys=True)
            handle.write("\n")

    if slvt_pct > arguments.max_slvt_pct:
        print(f"cell_report: FAIL: SLVT share {slvt_pct:.1f}% is over {arguments.max_slvt_pct:g}%")
        return 1
    print(f"cell_report: PASS: SLVT share {slvt_pct:.1f}% is within {arguments.max_slvt_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
