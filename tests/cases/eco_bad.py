#!/usr/bin/env python3
"""Bad copies of the ECO's instance list and netlist, for the ECO check's failure run."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="instance list of the ECO database")
    parser.add_argument("--netlist", required=True, help="the ECO's netlist")
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    args = parser.parse_args()

    with open(args.banned) as source:
        banned = {line.strip() for line in source if line.strip() and not line.startswith("#")}
    with open(args.eco) as source:
        rows = [line.rstrip("\n").split("\t") for line in source if not line.startswith("#")]
    cells = [row for row in rows if row[2] == "cell"]

    # One cell back to a banned master of the same pins: an LVT cell whose
    # SLVT twin is banned, with a plain name that the netlist spells alike
    victim = None
    for row in cells:
        twin = row[1].replace("_ASAP7_75t_L", "_ASAP7_75t_SL")
        if twin != row[1] and twin in banned and re.fullmatch(r"_\d+_", row[0]):
            victim, row[1] = row[0], twin
            break
    if victim is None:
        sys.exit("eco_bad: FAIL: no cell with a banned twin to plant")

    # Every tenth cell a site to the right, over any share of changes
    for row in cells[::10]:
        row[3] = f"{float(row[3]) + 0.054:.3f}"

    # One macro moved, another turned
    macros = [row for row in rows if row[2] == "macro"]
    if len(macros) < 2:
        sys.exit("eco_bad: FAIL: fewer than two macros to disturb")
    macros[0][3] = f"{float(macros[0][3]) + 1.08:.3f}"
    macros[1][5] = "MX" if macros[1][5] != "MX" else "R0"

    with open(f"{args.out}/eco.tsv", "w") as out:
        out.write("# instance\tmaster\tkind\tx\ty\torient\tstatus\n")
        out.writelines("\t".join(row) + "\n" for row in rows)

    with open(args.netlist) as source:
        text = source.read()
    pattern = re.compile(r"^(\s*)(\S+)(\s+" + re.escape(victim) + r"\s*\()", re.MULTILINE)
    text, planted = pattern.subn(lambda match: match.group(1) + twin + match.group(3), text, count=1)
    if planted != 1:
        sys.exit(f"eco_bad: FAIL: instance {victim} not found in {args.netlist}")
    with open(f"{args.out}/eco.v", "w") as out:
        out.write(text)

    # Sign-off's figures of a clean layout
    with open(f"{args.out}/report.json", "w") as out:
        json.dump({"figures": {"cells_added": 0, "cells_removed": 0, "cells_resized": 0, "cells_moved": 0}}, out)
    print(f"eco_bad: {victim} made {twin}, {len(cells[::10])} cells moved, "
          f"macros {macros[0][0]} moved and {macros[1][0]} turned, in {args.out}")


if __name__ == "__main__":
    main()
