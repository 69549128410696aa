#!/usr/bin/env python3
"""Timing arcs of a block's model that moved against an earlier release's model."""

import argparse
import sys

from check_liberty import ReadError, model_ports, read_liberty

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
SCALE_PS = {"1ns": 1000.0, "1ps": 1.0, "100ps": 100.0, "10ps": 10.0}


def arcs(path, top):
    """Every timing table of the cell as {(pin, timing type, related pin, table): values in ps}."""
    library = read_liberty(path)
    unit = library.attributes.get("time_unit", "1ns")
    if unit not in SCALE_PS:
        raise ReadError(f"{path}: time unit {unit} is not known")
    scale = SCALE_PS[unit]
    cell = model_ports(library, top)[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))
    found = {}
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                values = [float(value) * scale for row in table.attributes.get("values", [])
                          for value in row.replace(",", " ").split()]
                if not values:
                    raise ReadError(f"{path}: {pin.args[0]} {kind} {table.kind} has no values")
                found[(pin.args[0], kind, related, table.kind)] = values
    if not found:
        raise ReadError(f"{path}: cell {top} has no timing arc")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the earlier release's model")
    parser.add_argument("after", help="the new model of the same corner")
    parser.add_argument("--top", default="bti")
    parser.add_argument("--threshold-ps", type=float, default=5.0)
    parser.add_argument("--out", help="table of the moved arcs, tab-separated")
    args = parser.parse_args()

    try:
        before = arcs(args.before, args.top)
        after = arcs(args.after, args.top)
    except (OSError, ReadError) as error:
        sys.exit(f"liberty-moved: FAIL: {error}")

    failures = 0
    for key in sorted(set(before) ^ set(after)):
        side = args.before if key in before else args.after
        print(f"FAIL arc {' '.join(key)} is only in {side}")
        failures += 1

    moved = []
    for key in sorted(set(before) & set(after)):
        old, new = before[key], after[key]
        if len(old) != len(new):
            print(f"FAIL arc {' '.join(key)} has {len(old)} values before and {len(new)} after")
            failures += 1
            continue
        shift = max((b - a for a, b in zip(old, new)), key=abs)
        if abs(shift) > args.threshold_ps:
            moved.append((key, shift, min(old), min(new)))

    if args.out:
        with open(args.out, "w") as table:
            table.write("pin\ttiming_type\trelated_pin\ttable\tlargest_shift_ps\tleast_before_ps\tleast_after_ps\n")
            for key, shift, least_old, least_new in moved:
                table.write("\t".join(key) + f"\t{shift:+.1f}\t{least_old:.1f}\t{least_new:.1f}\n")
    for key, shift, least_old, least_new in moved[:40]:
        print(f"moved {' '.join(key)}: {shift:+.1f} ps (least {least_old:.1f} -> {least_new:.1f} ps)")
    if len(moved) > 40:
        print(f"... and {len(moved) - 40} more")
    print(f"liberty-moved: {len(set(before) & set(after))} arcs compared, "
          f"{len(moved)} moved by more than {args.threshold_ps:g} ps")
    if failures:
        sys.exit(f"liberty-moved: FAIL: {failures} arcs do not match between the models")


if __name__ == "__main__":
    main()
