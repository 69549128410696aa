#!/usr/bin/env python3
"""Cell models from Liberty for gate-level simulation"""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Collect the cell names that the netlists instantiate
def used_cells(netlists):
    cells = set()
    defined = set()
    for path in netlists:
        with open_text(path) as netlist:
            for line in netlist:
                found = MODULE.match(line)
                if found:
                    defined.add(found.group(1))
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    cells.add(found.group(1))
    return cells - defined


def defined_modules(paths):
    names = set()
    for path in paths:
        with open_text(path) as source:
            for line in source:
                found = MODULE.match(line)
                if found:
                    names.add(found.group(1))
    return names


def attribute(line, name):
    found = re.match(r'\s*%s\s*:\s*"?([^";]*)"?\s*;' % name, line)
    return found.group(1).strip() if found else None


# Read cells, pins, functions and flip-flops from one Liberty file
def read_liberty(path, wanted, cells):
    cell = None
    pin = None
    group = None
    depth = 0
    with open_text(path) as liberty:
        for line in liberty:
            text = line.split("/*")[0]
            opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                if kind == "cell" and depth == 1:
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"pins": {}, "order": [], "ff": None, "other": None}
                        cells[name] = cell
                elif cell is not None and depth == 2:
                    if kind == "pin":
                        pin = {"direction": None, "function": None}
                        cell["pins"][name] = pin
                        cell["order"].append(name)
                    elif kind == "ff":
                        cell["ff"] = {"names": [n.strip() for n in name.split(",")]}
                        group = cell["ff"]
                    elif kind in ("latch", "statetable", "bus", "bundle"):
                        cell["other"] = kind
            elif cell is not None and depth == 3 and pin is not None and group is None:
                for key in ("direction", "function"):
                    value = attribute(text, key)
                    if value is not None:
                        pin[key] = value
            elif cell is not None and depth == 3 and group is not None:
                for key in ("clocked_on", "next_state", "clear", "preset"):
                    value = attribute(text, key)
                    if value is not None:
                        group[key] = value
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
                group = None


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"!\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def write_model(name, cell, out):
    pins = cell["order"]
    inputs = [p for p in pins if cell["pins"][p]["direction"] == "input"]
    outputs = [p for p in pins if cell["pins"][p]["direction"] == "output"]
    out.write("module %s (%s);\n" % (name, ", ".join(pins)))
    if inputs:
        out.write("  input %s;\n" % ", ".join(inputs))
    if outputs:
        out.write("  output %s;\n" % ", ".join(outputs))
    ff = cell["ff"]
    if ff is not None:
        state, state_bar = ff["names"]
        clock = ff["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        out.write("  reg %s;\n" % state)
        out.write("  wire %s = ~%s;\n" % (state_bar, state))
        # Update through a nonblocking assignment, so that a zero-delay clock
        # tree of any depth cannot race the data into the next register.
        out.write("  always @(%s %s) %s <= %s;\n" % (edge, clock, state, expression(ff["next_state"])))
    for pin in outputs:
        function = cell["pins"][pin]["function"]
        if function:
            out.write("  assign %s = %s;\n" % (pin, expression(function)))
    out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--have", nargs="*", default=[], help="models that exist already")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the cells still to be modelled
    wanted = used_cells(args.netlist) - defined_modules(args.have)
    print("Cell models: %d cell types in %s" % (len(wanted), " ".join(args.netlist)))
    cells = {}
    for path in args.liberty:
        read_liberty(path, wanted, cells)
        if len(cells) == len(wanted):
            break

    # Refuse cells that Liberty lacks or cannot describe
    missing = sorted(wanted - set(cells))
    unsupported = sorted(name for name, cell in cells.items() if cell["other"])
    bad = [name for name, cell in cells.items()
           if cell["ff"] and (cell["ff"].get("clear") or cell["ff"].get("preset"))]
    for name in missing:
        print("Cell models: no Liberty cell %s" % name, file=sys.stderr)
    for name in unsupported + bad:
        print("Cell models: %s cannot be modelled from its Liberty" % name, file=sys.stderr)
    if missing or unsupported or bad:
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write("// Generated by scripts/cell_models.py from the kit's Liberty. Do not edit.\n\n")
        for name in sorted(cells):
            write_model(name, cells[name], out)
    print("Cell models: %d written to %s" % (len(cells), args.out))


if __name__ == "__main__":
    main()
