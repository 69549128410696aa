#!/usr/bin/env python3
"""Checks of the kit update ECO that sign-off does not make."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_report import NetlistError, flatten, read_modules  # noqa: E402
from eco_patch import KINDS, ListError, changes, read_cells  # noqa: E402

SIGNOFF_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def read_banned(path):
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ListError(f"{path} does not start with a comment line")
    banned = {line.strip() for line in lines[1:] if line.strip() and not line.startswith("#")}
    if not banned:
        raise ListError(f"{path} names no cell")
    return banned


def check_banned(eco, netlist, top, banned):
    """No banned master in the database's instances or in the netlist."""
    problems = []
    in_database = sorted(name for name, cell in eco.items() if cell[0] in banned)
    if in_database:
        problems.append(f"{len(in_database)} banned instances in the database, first {in_database[0]} "
                        f"({eco[in_database[0]][0]})")
    leaves = flatten(read_modules(netlist), top)
    in_netlist = sorted(cell for cell in leaves if cell in banned)
    if in_netlist:
        count = sum(leaves[cell] for cell in in_netlist)
        problems.append(f"{count} banned instances in the netlist, of {', '.join(in_netlist[:5])}")
    standard = sum(number for cell, number in leaves.items() if "_ASAP7_75t_" in cell)
    return problems, f"no banned master among {len(eco)} instances and {standard} netlist cells"


def check_changes(frozen, eco, banned, share, signoff):
    """Changed standard cells within the banned ones and a share of all."""
    problems = []
    total = sum(1 for cell in frozen.values() if cell[1] == "cell")
    banned_count = sum(1 for cell in frozen.values() if cell[1] == "cell" and cell[0] in banned)
    limit = banned_count + int(share / 100.0 * total)
    found = changes(frozen, eco)
    counts = {kind: sum(1 for change in found if change[0] == kind) for kind in KINDS}
    moved = sum(1 for _kind, _name, old, new in found if old and new and old[2:] != new[2:])
    detail = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS)
    summary = (f"{len(found)} changed ({detail}; {moved} stand elsewhere); limit {limit} = "
               f"{banned_count} banned + {share:g}% of {total} standard cells")
    if len(found) > limit:
        problems.append(summary)

    # Sign-off's frozen figures of the same two layouts: it counts a swap of
    # function as a resize, and a resized cell that moved as moved too
    with open(signoff) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    missing = [name for name in SIGNOFF_FIGURES if name not in figures]
    if missing:
        problems.append(f"{signoff} has no figure {', '.join(missing)}")
        return problems, summary
    expected = {
        "cells_added": counts["added"],
        "cells_removed": counts["removed"],
        "cells_resized": counts["resized"] + counts["swapped"],
        "cells_moved": moved,
    }
    summary += "; sign-off counts the same (" + ", ".join(
        f"{int(figures[name])} {name[6:]}" for name in SIGNOFF_FIGURES) + ")"
    for name, value in expected.items():
        if int(figures[name]) != value:
            problems.append(f"sign-off's {name} is {int(figures[name])}, the database gives {value}")
    return problems, summary


def check_macros(frozen, eco):
    """Every macro where it was, in the same orientation."""
    problems = []
    macros = {name: cell for name, cell in frozen.items() if cell[1] == "macro"}
    if not macros:
        problems.append("the frozen database lists no macro")
    for name, cell in sorted(macros.items()):
        new = eco.get(name)
        if new is None:
            problems.append(f"macro {name} is gone")
        elif (new[0], new[2], new[3], new[4]) != (cell[0], cell[2], cell[3], cell[4]):
            problems.append(f"macro {name} was {cell[0]} at {cell[2]:.3f} {cell[3]:.3f} {cell[4]}, "
                            f"is {new[0]} at {new[2]:.3f} {new[3]:.3f} {new[4]}")
    added = sorted(name for name, cell in eco.items() if cell[1] == "macro" and name not in macros)
    if added:
        problems.append(f"new macro {added[0]}")
    return problems, f"{len(macros)} macros in place and orientation"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="instance list of the frozen database")
    parser.add_argument("--eco", required=True, help="instance list of the ECO database")
    parser.add_argument("--netlist", required=True, help="the ECO's netlist")
    parser.add_argument("--top", default="bti")
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--share", type=float, default=3.0, help="changed cells beyond the banned, in %% of all")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with the frozen check")
    args = parser.parse_args()

    print(f"eco_check: {args.eco} against {args.frozen}", flush=True)
    try:
        frozen = read_cells(args.frozen)
        eco = read_cells(args.eco)
        banned = read_banned(args.banned)
    except (ListError, OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("ECO check: 1 failures")
        return 1

    sections = [
        ("banned", lambda: check_banned(eco, args.netlist, args.top, banned)),
        ("changes", lambda: check_changes(frozen, eco, banned, args.share, args.signoff)),
        ("macros", lambda: check_macros(frozen, eco)),
    ]
    failures = 0
    for name, run in sections:
        try:
            problems, summary = run()
        except (NetlistError, ListError, OSError, ValueError, KeyError) as error:
            problems, summary = [f"could not run: {error}"], ""
        if problems:
            failures += 1
            for problem in problems:
                print(f"FAIL {name}: {problem}")
        else:
            print(f"PASS {name}: {summary}")
    if failures:
        print(f"ECO check: {failures} failures")
        return 1
    print("ECO check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
