#!/usr/bin/env python3
"""Instance powers of a sign-off run for the drop analysis."""

import argparse
import csv
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("limits", help="limits file with [power.macro_mw]")
    parser.add_argument("output", help="Tcl file of set_pdnsim_inst_power commands")
    args = parser.parse_args()

    with open(args.limits, "rb") as source:
        macro_mw = tomllib.load(source).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        sys.exit(f"drop_powers: FAIL: no [power.macro_mw] in {args.limits}")

    # Add each macro's specified power to its Liberty power, as the sign-off drop check does
    count = 0
    total = 0.0
    with open(args.instances) as source, open(args.output, "w") as target:
        target.write(f"# Written by scripts/drop_powers.py from {args.instances}\n")
        for row in csv.DictReader(source, delimiter="\t"):
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) * 1e-3
            if watts <= 0.0:
                continue
            name = row["instance"].replace("[", "\\[").replace("]", "\\]")
            target.write(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts:.6g}\n")
            count += 1
            total += watts
    if count == 0:
        sys.exit(f"drop_powers: FAIL: no instance power in {args.instances}")
    print(f"drop_powers: {count} instances, {total * 1e3:.1f} mW, wrote {args.output}")


if __name__ == "__main__":
    main()
