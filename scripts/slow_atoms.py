#!/usr/bin/env python3
"""Slow-atom runs of release 1.2.1's bench on release 1.2's RTL and on the fix

Builds the bench of design_r1p2_eco.json twice, on the RTL of design_r1p2.json and on
its own, and runs on each: the sustained test at 400 cycles and slow_atoms at 444 cycles
(one atom in 64 answered after 800 and 889 cycles) over the seeds, then slow_atoms over
the rates and delays at both round trips. Prints the slow-atom cost of each run and fails
unless every run passes with every term of both steps dispatched."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_bench

BENCH_DESIGN = "design_r1p2_eco.json"
RELEASES = [("1.2", "design_r1p2.json"), ("1.2.1", "design_r1p2_eco.json")]
RUN_SECONDS = 600
FIGURE = re.compile(r"^FIGURE (sustained_miss_interval\S*) ([0-9.]+)$")
STEP = re.compile(r"^  step stamp (\d+) done: (?:(\d+) of )?(\d+) terms")


def say(text):
    print("slow-atoms: " + text, flush=True)


# Build the bench on one release's RTL and return its binary
def build(release, rtl_design, args):
    work = os.path.join(args.work, "release_" + release.replace(".", "_"))
    os.makedirs(work, exist_ok=True)
    design = json.load(open(rtl_design))
    design["bench"] = json.load(open(BENCH_DESIGN))["bench"]
    path = os.path.join(work, "design.json")
    json.dump(design, open(path, "w"), indent=2)
    options = argparse.Namespace(src="", work=work, threads=args.threads, design=path)
    run_bench.PREFIX = "slow-atoms: release " + release
    return run_bench.build(options, design, design["bench"]), work


# Run one case and read its figures, its steps and its verdict
def run(binary, work, case):
    name = "_".join(arg.lstrip("+").replace("=", "_").replace(":", "_") for arg in case["plusargs"].split())
    log = os.path.join(work, name + ".log")
    start = time.time()
    try:
        result = subprocess.run([binary] + case["plusargs"].split() + ["+period_ns=1.0"], capture_output=True,
                                text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace") + "\n%%Error: run stopped after %d s\n" % RUN_SECONDS
        status = -1
    open(log, "w").write(output)
    lines = output.splitlines()
    figures = {}
    steps = []
    for line in lines:
        figure = FIGURE.match(line)
        if figure:
            figures[figure.group(1)] = float(figure.group(2))
        step = STEP.match(line)
        if step:
            total = int(step.group(3))
            steps.append((int(step.group(2)) if step.group(2) else total, total))
    unique = [value for key, value in figures.items() if "slow" not in key]
    slow = [value for key, value in figures.items() if "slow" in key]
    passed = run_bench.judge(lines, status) and len(unique) == 1 and len(slow) == 1 and len(steps) == 2 \
        and all(seen == total for seen, total in steps)
    return {"passed": passed, "log": log, "seconds": time.time() - start,
            "unique": unique[0] if unique else None, "slow": slow[0] if slow else None,
            "terms": "%d/%d" % (sum(s for s, _ in steps), sum(t for _, t in steps))}


def cost(result):
    if result["unique"] and result["slow"] is not None:
        return "%.3f" % (result["slow"] / result["unique"])
    return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/slow_atoms")
    parser.add_argument("--threads", type=int, default=4, help="threads of each build")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--seeds", type=int, default=10)
    parser.add_argument("--rates", default="16,64,256")
    parser.add_argument("--delays", default="400,800,1600")
    parser.add_argument("--round-trips", default="400,444")
    args = parser.parse_args()

    # Cases: the seeds at the goals' settings, then the rates and delays at seed 1
    cases = []
    for seed in range(1, args.seeds + 1):
        cases.append({"table": "seeds", "round_trip": 400, "rate": 64, "delay": 800, "seed": seed,
                      "plusargs": "+test=sustained:%d" % seed})
        cases.append({"table": "seeds", "round_trip": 444, "rate": 64, "delay": 889, "seed": seed,
                      "plusargs": "+test=slow_atoms:%d +round_trip=444 +slow_rate=64 +slow_delay=889" % seed})
    for round_trip in [int(v) for v in args.round_trips.split(",")]:
        for rate in [int(v) for v in args.rates.split(",")]:
            for delay in [int(v) for v in args.delays.split(",")]:
                cases.append({"table": "rates", "round_trip": round_trip, "rate": rate, "delay": delay, "seed": 1,
                              "plusargs": "+test=slow_atoms:1 +round_trip=%d +slow_rate=%d +slow_delay=%d" %
                                          (round_trip, rate, delay)})

    # Build both benches, then run every case on each
    binaries = {release: build(release, rtl, args) for release, rtl in RELEASES}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for release, _ in RELEASES:
            binary, work = binaries[release]
            for index, case in enumerate(cases):
                futures[pool.submit(run, binary, work, case)] = (release, index)
        for future in concurrent.futures.as_completed(futures):
            release, index = futures[future]
            results[(release, index)] = future.result()
            result = results[(release, index)]
            say("%s release %s %s in %.1f s" % ("PASS" if result["passed"] else "FAIL", release,
                                                 cases[index]["plusargs"], result["seconds"]))

    # Print one row per case, release 1.2 first
    header = "%-5s %5s %5s %5s %4s" % ("trip", "rate", "delay", "seed", "")
    for release, _ in RELEASES:
        header += " | %-7s %7s %7s %6s %9s" % ("r" + release, "unique", "slow", "cost", "terms")
    failed = []
    for table in ["seeds", "rates"]:
        if not any(case["table"] == table for case in cases):
            continue
        print()
        print(header)
        for index, case in enumerate(cases):
            if case["table"] != table:
                continue
            row = "%-5d %5d %5d %5d %4s" % (case["round_trip"], case["rate"], case["delay"], case["seed"], "")
            for release, _ in RELEASES:
                result = results[(release, index)]
                row += " | %-7s %7s %7s %6s %9s" % ("pass" if result["passed"] else "FAIL",
                                                    "-" if result["unique"] is None else "%.2f" % result["unique"],
                                                    "-" if result["slow"] is None else "%.2f" % result["slow"],
                                                    cost(result), result["terms"])
                if not result["passed"]:
                    failed.append(result["log"])
            print(row)

    # Sum up the costs over the seeds at each round trip
    print()
    for round_trip in (400, 444):
        for release, _ in RELEASES:
            costs = [results[(release, i)]["slow"] / results[(release, i)]["unique"] for i, case in enumerate(cases)
                     if case["table"] == "seeds" and case["round_trip"] == round_trip
                     and results[(release, i)]["unique"] and results[(release, i)]["slow"] is not None]
            if costs:
                say("round trip %d, release %s: slow-atom cost %.3f to %.3f, mean %.3f over %d seeds" %
                    (round_trip, release, min(costs), max(costs), sum(costs) / len(costs), len(costs)))
    if failed:
        say("FAIL: %d runs failed: %s" % (len(failed), " ".join(failed)))
        sys.exit(1)
    say("PASS: %d runs, every term of every step dispatched and checked" % (2 * len(cases)))


if __name__ == "__main__":
    main()
