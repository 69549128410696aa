#!/usr/bin/env python3
"""Gcell edges over capacity after the last global route of a flow stage.

Reads the log of the global-route stage and judges the last route that the
stage ran, by the router's own statement of its result. The line patterns
come from the caller, which keeps the router's messages with the tool's
settings. The check fails when the last route left an edge over the adjusted
capacity, and also when it cannot decide: no route in the log, a stage that
did not write its database after the last route, or a last route that states
no result.

Exit 0 only on PASS.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the global-route stage")
    parser.add_argument("--route", required=True,
                        help="pattern of a line that starts a route (the command as logged)")
    parser.add_argument("--not-route", required=True,
                        help="pattern of a route line that only opens an incremental session")
    parser.add_argument("--over", required=True,
                        help="pattern of the result line of a route that left edges over capacity; "
                             "its first group is the edge count")
    parser.add_argument("--clean", required=True,
                        help="pattern of the result line of a route that left no edge over capacity")
    parser.add_argument("--done", required=True,
                        help="pattern of the line that writes the stage's database")
    args = parser.parse_args()

    route = re.compile(args.route)
    not_route = re.compile(args.not_route)
    over = re.compile(args.over)
    clean = re.compile(args.clean)
    done = re.compile(args.done)

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL grt-overflow: cannot read {args.log}: {error}")
        return 1

    last = None
    for number, line in enumerate(lines):
        if route.search(line) and not not_route.search(line):
            last = number
    if last is None:
        print(f"FAIL grt-overflow: no global route in {args.log}")
        return 1

    result = None
    written = False
    for number in range(last + 1, len(lines)):
        line = lines[number]
        match = over.search(line)
        if match:
            try:
                result = (number, int(match.group(1)))
            except (IndexError, ValueError):
                print(f"FAIL grt-overflow: unparsed result at line {number + 1}: {line}")
                return 1
        elif clean.search(line):
            result = (number, 0)
        if done.search(line):
            written = True

    where = f"{args.log}, last route at line {last + 1}"
    if not written:
        print(f"FAIL grt-overflow: the stage wrote no database after its last route ({where})")
        return 1
    if result is None:
        print(f"FAIL grt-overflow: the last global route states no result ({where})")
        return 1
    number, edges = result
    if edges > 0:
        print(f"FAIL grt-overflow: {edges} gcell edges over capacity after the last global route "
              f"({where}, result at line {number + 1})")
        return 1
    print(f"PASS grt-overflow: no gcell edge over capacity after the last global route "
          f"({where}, result at line {number + 1})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
