#!/usr/bin/env python3
"""Bad copies of a layout's DEF and netlist, each with one banned cell, for the banned-cell check's failure run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    args = parser.parse_args()

    with open(args.banned) as source:
        banned = {line.strip() for line in source if line.strip() and not line.startswith("#")}
    with open(args.def_file) as source:
        text = source.read()

    # One cell back to a banned master of the same pins: an LVT cell whose
    # SLVT twin is banned, with a plain name that the netlist spells alike
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    component = re.compile(r"^(\s*-\s+)(_\d+_)(\s+)(\S+_ASAP7_75t_L)\b", re.MULTILINE)
    for match in component.finditer(text, start, end):
        twin = match.group(4).replace("_ASAP7_75t_L", "_ASAP7_75t_SL")
        if twin in banned:
            victim = match.group(2)
            text = text[:match.start(4)] + twin + text[match.end(4):]
            break
    else:
        sys.exit("banned_bad: FAIL: no cell with a banned twin to plant")
    with open(f"{args.out}/layout.def", "w") as out:
        out.write(text)

    with open(args.netlist) as source:
        text = source.read()
    pattern = re.compile(r"^(\s*)(\S+)(\s+" + re.escape(victim) + r"\s*\()", re.MULTILINE)
    text, planted = pattern.subn(lambda found: found.group(1) + twin + found.group(3), text, count=1)
    if planted != 1:
        sys.exit(f"banned_bad: FAIL: instance {victim} not found in {args.netlist}")
    with open(f"{args.out}/netlist.v", "w") as out:
        out.write(text)
    print(f"banned_bad: {victim} made {twin} in the DEF and the netlist, in {args.out}")


if __name__ == "__main__":
    main()
