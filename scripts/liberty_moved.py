#!/usr/bin/env python3
"""Timing arcs of a block's model that moved against an earlier release's model."""

import argparse
import sys

from check_liberty import ReadError, model_ports, read_liberty

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
SCALE_PS = {"1ns": 1000.0, "1ps": 1.0, "100ps": 100.0, "10ps": 10.0}


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def index_values(group, name):
    values = group.attributes.get(name)
    return numbers(" ".join(values)) if values else None


def arcs(path, top):
    """Every timing table of the cell as {(pin, timing type, related pin, table): table} in ps."""
    library = read_liberty(path)
    unit = library.attributes.get("time_unit", "1ns")
    if unit not in SCALE_PS:
        raise ReadError(f"{path}: time unit {unit} is not known")
    scale = SCALE_PS[unit]
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
        indexes = [index_values(template, f"index_{axis}") for axis in (1, 2)]
        templates[template.args[0]] = (variables, indexes)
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
                rows = [numbers(row) for row in table.attributes.get("values", [])]
                if not rows or not rows[0]:
                    raise ReadError(f"{path}: {pin.args[0]} {kind} {table.kind} has no values")
                variables, indexes = templates.get(table.args[0] if table.args else "", ([None, None], [None, None]))
                axes = []
                for axis in (0, 1):
                    index = index_values(table, f"index_{axis + 1}") or indexes[axis]
                    if variables[axis] is not None and index is not None:
                        axes.append((variables[axis], index))
                grid = [[value * scale for value in row] for row in rows]
                if len(axes) == 1 and len(grid) == 1:
                    grid = [[value] for value in grid[0]]
                shape = [len(grid), len(grid[0])]
                if [len(index) for _, index in axes] + [1] * (2 - len(axes)) != shape:
                    raise ReadError(f"{path}: {pin.args[0]} {kind} {table.kind} has {shape} values "
                                    f"for indexes of {[len(index) for _, index in axes]}")
                found[(pin.args[0], kind, related, table.kind)] = (axes, grid)
    if not found:
        raise ReadError(f"{path}: cell {top} has no timing arc")
    return found


def locate(index, point):
    """Segment of index for point and the weight of its upper end, extrapolating at the ends."""
    if len(index) == 1:
        return 0, 0, 0.0
    upper = next((at for at in range(1, len(index)) if point <= index[at]), len(index) - 1)
    lower = upper - 1
    return lower, upper, (point - index[lower]) / (index[upper] - index[lower])


def evaluate(table, point):
    """The table's value at a point given as {variable: value}, interpolated linearly."""
    axes, grid = table
    picks = []
    for variable, index in axes:
        if variable not in point:
            raise ReadError(f"variable {variable} is not an axis of the other table")
        picks.append(locate(index, point[variable]))
    while len(picks) < 2:
        picks.append((0, 0, 0.0))
    (r0, r1, rw), (c0, c1, cw) = picks
    top = grid[r0][c0] * (1 - cw) + grid[r0][c1] * cw
    bottom = grid[r1][c0] * (1 - cw) + grid[r1][c1] * cw
    return top * (1 - rw) + bottom * rw


def inside(table, point):
    """Whether a point lies within the table's indexes, where no value is extrapolated."""
    return all(index[0] <= point[variable] <= index[-1] for variable, index in table[0])


def shift_of(old, new):
    """Largest change of the new table against the old one, at the old table's points that
    lie within the new table's indexes."""
    axes, grid = old
    largest = 0.0
    for row in range(len(grid)):
        for column in range(len(grid[0])):
            point = {}
            for axis, (variable, index) in enumerate(axes):
                point[variable] = index[row if axis == 0 else column]
            if not inside(new, point):
                continue
            change = evaluate(new, point) - grid[row][column]
            if abs(change) > abs(largest):
                largest = change
    return largest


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
        if [variable for variable, _ in old[0]] != [variable for variable, _ in new[0]] and \
           sorted(variable for variable, _ in old[0]) != sorted(variable for variable, _ in new[0]):
            print(f"FAIL arc {' '.join(key)} has other table axes before and after")
            failures += 1
            continue
        shift = shift_of(old, new)
        least_old = min(min(row) for row in old[1])
        least_new = min(min(row) for row in new[1])
        if abs(shift) > args.threshold_ps:
            moved.append((key, shift, least_old, least_new))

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
