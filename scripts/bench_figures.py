#!/usr/bin/env python3
"""Compare the FIGURE lines that two benches print for the same tests

Each folder holds the run logs of one bench (run_bench.py writes them). A log
may hold several tests; each test's part starts at its line
'  test NAME seed N, clk period P ns'. For each test named with --test, each
folder must hold exactly one part of that name, in a run that passed, and the
two parts must print the same FIGURE lines in the same order, at least one.
Any other outcome fails: a missing or repeated test, a failed run, a log
without a verdict, or a figure that differs."""

import argparse
import glob
import os
import re
import sys

START = re.compile(r"^  test (\S+) seed (\d+), clk period ([0-9.]+) ns$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


def read_folder(folder):
    parts = {}
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    logs = [log for log in logs if os.path.basename(log) != "build.log"]
    if not logs:
        sys.exit("bench-figures: FAIL: no run log in " + folder)
    for log in logs:
        lines = open(log, errors="replace").read().splitlines()
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        if not verdicts:
            sys.exit("bench-figures: FAIL: %s has no verdict line" % log)
        passed = verdicts == ["BENCH PASS"]
        current = None
        for line in lines:
            start = START.match(line)
            if start:
                current = {"name": start.group(1), "seed": int(start.group(2)), "log": log, "passed": passed,
                           "figures": []}
                parts.setdefault(current["name"], []).append(current)
            elif line.startswith("FIGURE"):
                if not FIGURE.match(line):
                    sys.exit("bench-figures: FAIL: %s: unparsed line '%s'" % (log, line))
                if current is None:
                    sys.exit("bench-figures: FAIL: %s: a FIGURE line before any test" % log)
                current["figures"].append(line)
    return parts


def one_part(parts, name, folder):
    found = parts.get(name, [])
    if len(found) != 1:
        sys.exit("bench-figures: FAIL: %d parts of test %s in %s, expected 1" % (len(found), name, folder))
    part = found[0]
    if not part["passed"]:
        sys.exit("bench-figures: FAIL: the run of test %s in %s failed (%s)" % (name, folder, part["log"]))
    return part


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="logs of the bench whose figures stand")
    parser.add_argument("--bench", required=True, help="logs of the bench under comparison")
    parser.add_argument("--test", action="append", help="a test to compare (default: workload)")
    args = parser.parse_args()

    reference = read_folder(args.reference)
    bench = read_folder(args.bench)
    differ = 0
    for name in args.test or ["workload"]:
        ours = one_part(bench, name, args.bench)
        theirs = one_part(reference, name, args.reference)
        if not theirs["figures"]:
            sys.exit("bench-figures: FAIL: test %s prints no FIGURE line in %s" % (name, args.reference))
        print("bench-figures: test %s, seed %d in %s and seed %d in %s" %
              (name, theirs["seed"], theirs["log"], ours["seed"], ours["log"]))
        for index in range(max(len(theirs["figures"]), len(ours["figures"]))):
            left = theirs["figures"][index] if index < len(theirs["figures"]) else "(none)"
            right = ours["figures"][index] if index < len(ours["figures"]) else "(none)"
            same = left == right
            differ += not same
            print("    %-48s %-48s %s" % (left, right, "same" if same else "DIFFERS"))
    if differ:
        print("bench-figures: FAIL: %d FIGURE lines differ" % differ)
        sys.exit(1)
    print("bench-figures: PASS")


if __name__ == "__main__":
    main()
