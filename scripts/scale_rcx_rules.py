#!/usr/bin/env python3
"""Scaled wire capacitance of the kit update."""

import argparse
import re
import sys

# Capacitance factors by metal number (M2 to M5, M6 and M7)
FACTORS = {2: 1.10, 3: 1.10, 4: 1.10, 5: 1.10, 6: 1.06, 7: 1.06}


def scale(lines):
    factor = 1.0
    sections = {}
    scaled_rows = 0
    out = []
    for line in lines:
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            metal = int(header.group(1))
            kind = header.group(2)
            # Resistance tables keep their values; every coupling and
            # fringe table of a scaled metal is multiplied.
            factor = FACTORS.get(metal, 1.0) if kind != "RESOVER" else 1.0
            if factor != 1.0:
                sections[metal] = sections.get(metal, 0) + 1
            out.append(line)
            continue
        fields = line.split()
        if factor != 1.0 and len(fields) == 4 and all(re.match(r"^[-0-9.e+]+$", f) for f in fields):
            distance, coupling, fringe, resistance = fields
            fields = [distance, f"{float(coupling) * factor:.6g}", f"{float(fringe) * factor:.6g}", resistance]
            out.append(" ".join(fields) + "\n")
            scaled_rows += 1
            continue
        if line.startswith("END"):
            factor = 1.0
        out.append(line)
    return out, sections, scaled_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rules", help="the kit's extraction rules")
    parser.add_argument("output", help="the scaled copy")
    args = parser.parse_args()

    with open(args.rules) as source:
        lines = source.readlines()
    out, sections, scaled_rows = scale(lines)
    missing = [metal for metal in FACTORS if metal not in sections]
    if missing or scaled_rows == 0:
        sys.exit(f"scale_rcx_rules: FAIL: no capacitance tables found for metals {missing}")
    with open(args.output, "w") as target:
        target.writelines(out)
    for metal in sorted(sections):
        print(f"scale_rcx_rules: M{metal} x{FACTORS[metal]:.2f} in {sections[metal]} tables")
    print(f"scale_rcx_rules: {scaled_rows} rows scaled, wrote {args.output}")


if __name__ == "__main__":
    main()
