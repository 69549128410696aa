#!/usr/bin/env python3
"""Replacement table of the banned cells for the ECO's swap step."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("banned", help="banned_cells.txt of the kit update")
    parser.add_argument("details", help="banned_cells.json of the kit update")
    parser.add_argument("--out", required=True, help="table for the swap step")
    args = parser.parse_args()

    try:
        with open(args.banned) as source:
            lines = source.read().splitlines()
        with open(args.details) as source:
            details = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_replacements: FAIL: {error}")
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"eco_replacements: FAIL: {args.banned} does not start with a comment line")
    banned = [line.strip() for line in lines[1:] if line.strip() and not line.startswith("#")]
    entries = {entry.get("cell"): entry for entry in details.get("cells", [])}

    # One row per banned cell: its rules, the kit update's replacement and,
    # where the pins differ, each new pin with the old pin whose net it takes
    rows = []
    problems = []
    for cell in banned:
        entry = entries.get(cell)
        replacement = (entry or {}).get("replacement", {})
        if not replacement.get("cell"):
            problems.append(f"{cell} has no replacement in {args.details}")
            continue
        pins = replacement.get("pins")
        pin_map = " ".join(f"{new}={old}" for new, old in sorted(pins.items())) if pins else "-"
        rule = "three_input" if "three-input AOI/OAI" in entry.get("rules", []) else "lowest_drive"
        rows.append("\t".join([cell, rule, replacement["cell"], pin_map]))
    if problems:
        sys.exit("eco_replacements: FAIL: " + "; ".join(problems[:5]))
    if not rows:
        sys.exit(f"eco_replacements: FAIL: {args.banned} names no cell")

    with open(args.out, "w") as out:
        out.write("# banned\trule\treplacement\tnew pin=old pin\n")
        out.write("\n".join(rows) + "\n")
    print(f"eco_replacements: {len(rows)} banned cells with their replacements in {args.out}")


if __name__ == "__main__":
    main()
