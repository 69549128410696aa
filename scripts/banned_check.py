#!/usr/bin/env python3
"""Banned cells of the kit update in a layout and its netlists."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_report import NetlistError, flatten, read_modules  # noqa: E402
from eco_check import read_banned  # noqa: E402
from eco_patch import ListError  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_components(path):
    """Instance and master of every component of a DEF."""
    components = {}
    declared = None
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                components[match.group(1)] = match.group(2)
        else:
            raise ListError(f"{path} has no complete COMPONENTS section")
    if not components or len(components) != declared:
        raise ListError(f"{path}: read {len(components)} of the {declared} components it declares")
    return components


def check_def(path, banned):
    components = read_components(path)
    found = sorted(name for name, master in components.items() if master in banned)
    if found:
        return [f"{len(found)} banned instances in {path}, first {found[0]} ({components[found[0]]})"], ""
    return [], f"no banned master among {len(components)} instances of {path}"


def check_netlist(path, top, banned):
    leaves = flatten(read_modules(path), top)
    found = sorted(cell for cell in leaves if cell in banned)
    if found:
        count = sum(leaves[cell] for cell in found)
        return [f"{count} banned instances in {path}, of {', '.join(found[:5])}"], ""
    standard = sum(number for cell, number in leaves.items() if "_ASAP7_75t_" in cell)
    if standard == 0:
        return [f"{path} holds no standard cell"], ""
    return [], f"no banned master among {standard} cells of {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--def", dest="def_file", help="final DEF of the layout")
    parser.add_argument("--netlist", action="append", default=[], help="netlist, once for each")
    parser.add_argument("--top", default="bti")
    args = parser.parse_args()
    if not args.def_file and not args.netlist:
        parser.error("give --def or --netlist")

    try:
        banned = read_banned(args.banned)
    except (ListError, OSError) as error:
        print(f"FAIL inputs: {error}")
        print("Banned check: 1 failures")
        return 1
    print(f"banned_check: {len(banned)} banned cells of {args.banned}", flush=True)

    sections = []
    if args.def_file:
        sections.append(("def", lambda: check_def(args.def_file, banned)))
    for netlist in args.netlist:
        sections.append(("netlist", lambda netlist=netlist: check_netlist(netlist, args.top, banned)))
    failures = 0
    for name, run in sections:
        try:
            problems, summary = run()
        except (NetlistError, ListError, OSError, ValueError, KeyError, IndexError) as error:
            problems, summary = [f"could not run: {error}"], ""
        if problems:
            failures += 1
            for problem in problems:
                print(f"FAIL {name}: {problem}")
        else:
            print(f"PASS {name}: {summary}")
    if failures:
        print(f"Banned check: {failures} failures")
        return 1
    print("Banned check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
