#!/usr/bin/env python3
"""Bench outputs of the RTL against mutated copies"""

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

# Starts: uninitialized variables all ones (as the mutant check runs), zeros or
# random. The seed also draws the value of each X that the RTL or a macro model
# assigns, so each start gives such an unknown another value.
STARTS = [
    ("ones", ["+verilator+rand+reset+1", "+verilator+seed+1"]),
    ("zeros", ["+verilator+rand+reset+0", "+verilator+seed+2"]),
    ("random", ["+verilator+rand+reset+2", "+verilator+seed+5"]),
]

# Runs beyond the bench's own, each with seeds that it does not list
EXTRA_RUNS = (
    # Term counts of 50 to 249 with bit 6 set or clear, random timing on every port
    ["+test=random +seed=%d" % seed for seed in range(1, 31) if seed not in (3, 8)]
    # Tracker exhausted, every entry freed and reused, waiters on shared atoms
    + ["+test=tracker_full +seed=%d" % seed for seed in range(2, 7)]
    # Skipped fills, pinned ways and long waiter counts
    + ["+test=conflicts +seed=%d" % seed for seed in range(2, 7)]
    # Slow memory and network, many parked terms
    + ["+test=stalls +seed=%d" % seed for seed in range(2, 7)]
    # Core resets at many phases of a step start and of its scrub
    + ["+test=core_reset +seed=%d" % seed for seed in range(2, 5)]
    # Reloads from entry 0, reads of older entries and a full table
    + ["+test=review +seed=%d" % seed for seed in range(2, 4)]
    # Bad and duplicate responses while entries are freed
    + ["+test=bad_response +seed=%d" % seed for seed in range(2, 5)]
    # Full table of 512 terms
    + ["+test=workload +seed=2"]
)


def say(text):
    print(text, flush=True)


def fail(text):
    say("FAIL: " + text)
    sys.exit(1)


def run_name(start, plusargs):
    return start + "." + plusargs.replace("+", "").replace(" ", ",")


# Copy or mutate the sources, then build the bench on them
def build(design, bench, work, threads, mutants_file, name):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    source = os.path.join(folder, "src")
    command = [sys.executable, "tests/mutants/mutate.py", "--out", source]
    if mutants_file:
        command += ["--mutants", mutants_file, "--name", name]
    else:
        command += ["--copy"]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        say("  " + line)
    if result.returncode != 0:
        fail("no RTL copy for %s" % name)

    files = ([os.path.join("tb/macros", f) for f in sorted(os.listdir("tb/macros"))]
             + [os.path.join("tb/cells", f) for f in sorted(os.listdir("tb/cells"))]
             + [os.path.join(source, f) for f in design["files"]]
             + bench["files"]
             + ["tests/mutants/port_log.sv", "tests/mutants/probes.sv"])
    # Leave out the RTL's assertions, as the mutant check does, so that only ports count
    command = ["verilator", "--binary", "--timing", "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(threads), "--top-module", bench["top"],
               "-Mdir", os.path.join(folder, "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"] + files
    start = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("the bench did not build on %s, see %s/build.log" % (name, folder))
    say("  %s built in %.0f s" % (name, time.time() - start))
    return os.path.join(folder, "obj", "V" + bench["top"])


# Run the bench once and keep its output lines
def simulate(binary, folder, start, start_args, plusargs, period, timeout):
    name = run_name(start, plusargs)
    log_path = os.path.join(folder, "runs", name + ".log")
    command = [os.path.abspath(binary)] + start_args + plusargs.split() + ["+period_ns=%s" % period]
    began = time.time()
    status = "done"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            if result.returncode != 0:
                status = "exit %d" % result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - began

    # Split the output log from the bench's own lines
    outputs = []
    others = []
    probes = {}
    verdict = "none"
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("OUT "):
            outputs.append(line)
            continue
        others.append(line)
        if line.startswith("PROBE "):
            fields = line.split()
            probes[fields[1]] = {key: int(value) for key, value in
                                 (field.split("=") for field in fields[2:])}
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
    with open(log_path, "w") as log:
        log.write("\n".join(others) + "\n")
    with gzip.open(os.path.join(folder, "runs", name + ".out.gz"), "wt") as out:
        out.write("\n".join(outputs) + "\n")
    transfers = [line for line in outputs if line.startswith("OUT T ")]
    return {"name": name, "status": status, "verdict": verdict,
            "digest": hashlib.sha256("\n".join(outputs).encode()).hexdigest(),
            "transfers": hashlib.sha256("\n".join(transfers).encode()).hexdigest(),
            "lines": len(outputs), "probes": probes, "seconds": seconds}


def first_difference(folder, reference, name):
    ours = gzip.open(os.path.join(folder, "runs", name + ".out.gz"), "rt").read().splitlines()
    theirs = gzip.open(os.path.join(reference, "runs", name + ".out.gz"), "rt").read().splitlines()
    for index, (line, other) in enumerate(zip(ours, theirs)):
        if line != other:
            return "line %d: RTL '%s', mutant '%s'" % (index + 1, other[:100], line[:100])
    return "line %d: one log ends (RTL %d lines, mutant %d)" % (min(len(ours), len(theirs)) + 1,
                                                                len(theirs), len(ours))


# Sum each probe over the runs, keeping the least and the most of gaps
def probe_totals(results, probe):
    totals = {}
    for result in results:
        values = result["probes"].get(probe)
        if values is None:
            continue
        for key, value in values.items():
            if key.endswith("_least"):
                if values.get("walks", 1) > 0:
                    totals[key] = min(totals.get(key, value), value)
            elif key.endswith("_most"):
                totals[key] = max(totals.get(key, value), value)
            else:
                totals[key] = totals.get(key, 0) + value
    return " ".join("%s=%d" % item for item in totals.items()) or "not printed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", action="append", required=True, help="JSON file of mutants")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/mutants")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120, help="seconds per run")
    args = parser.parse_args()

    began = time.time()
    design = json.load(open(args.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.work, exist_ok=True)

    # List the mutants and the runs
    mutants = []
    for path in args.mutants:
        for mutant in json.load(open(path))["mutants"]:
            if mutant["expect"] not in ("equal", "differ"):
                fail("%s: %s expects '%s'" % (path, mutant["name"], mutant["expect"]))
            mutants.append((path, mutant))
    runs = [(start, start_args, plusargs)
            for start, start_args in STARTS
            for plusargs in bench["plusargs"] + EXTRA_RUNS]
    say("Designs: RTL and %d mutants, %d runs each (%d bench runs and %d more, from %d starts)"
        % (len(mutants), len(runs), len(bench["plusargs"]), len(EXTRA_RUNS), len(STARTS)))

    # Build every design
    binaries = {"rtl": build(design, bench, args.work, args.threads, None, "rtl")}
    for path, mutant in mutants:
        binaries[mutant["name"]] = build(design, bench, args.work, args.threads, path, mutant["name"])
    built = time.time()

    # Run every design, two at a time at most
    results = {name: [] for name in binaries}
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for name, binary in binaries.items():
            folder = os.path.join(args.work, name)
            os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
            for start, start_args, plusargs in runs:
                jobs.append((name, pool.submit(simulate, binary, folder, start, start_args, plusargs,
                                               period, args.timeout)))
        for name, job in jobs:
            results[name].append(job.result())
            if len(results[name]) == len(runs):
                seconds = sum(result["seconds"] for result in results[name])
                say("  %s: %d runs, %d pass the bench, %.0f s of simulation"
                    % (name, len(runs), sum(r["verdict"] == "BENCH PASS" for r in results[name]), seconds))
    ran = time.time()

    # The RTL must pass every run
    reference = {result["name"]: result for result in results["rtl"]}
    broken = [result["name"] for result in results["rtl"]
              if result["status"] != "done" or result["verdict"] != "BENCH PASS"]
    if broken:
        fail("the bench does not pass on the RTL in %d runs: %s" % (len(broken), ", ".join(broken[:5])))

    # Compare each mutant with the RTL, run by run
    lines = []
    missed = []
    for path, mutant in mutants:
        name = mutant["name"]
        folder = os.path.join(args.work, name)
        different = []
        for result in results[name]:
            other = reference[result["name"]]
            if result["status"] != "done" or result["digest"] != other["digest"]:
                different.append(result)
            else:
                os.remove(os.path.join(folder, "runs", result["name"] + ".out.gz"))
        moved = sum(result["status"] != "done"
                    or result["transfers"] != reference[result["name"]]["transfers"]
                    for result in results[name])
        killed = sum(result["verdict"] != "BENCH PASS" or result["status"] != "done"
                     for result in results[name])
        seen = "differ" if different else "equal"
        edits = ", ".join("%s:%d" % (edit["file"], edit["line"]) for edit in mutant["edits"])
        lines.append("%s (%s): %s" % (name, edits, mutant["change"]))
        if different:
            lines.append("  outputs differ in %d of %d runs, expected %s"
                         % (len(different), len(runs), mutant["expect"]))
        else:
            lines.append("  outputs equal in %d of %d runs, expected %s"
                         % (len(runs), len(runs), mutant["expect"]))
        lines.append("  transfers differ in %d of %d runs, and the bench fails or hangs in %d"
                     % (moved, len(runs), killed))
        for result in different[:3]:
            lines.append("  %s (%s, %s): %s" % (result["name"], result["status"], result["verdict"],
                                                first_difference(folder, os.path.join(args.work, "rtl"),
                                                                 result["name"])))
        # Each probe carries the name of the mutant it counts for
        if any(name in result["probes"] for result in results["rtl"]):
            lines.append("  reach on the RTL: %s" % probe_totals(results["rtl"], name))
            lines.append("  reach on the mutant: %s" % probe_totals(results[name], name))
        if seen != mutant["expect"]:
            missed.append("%s %s, expected %s" % (name, seen, mutant["expect"]))

    logged = sum(result["lines"] for result in results["rtl"])
    lines.append("RTL: %d runs pass, %d output log lines in all" % (len(runs), logged))
    lines.append("Time: %.0f s to build, %.0f s to run, %.0f s in all"
                 % (built - began, ran - built, time.time() - began))
    with open(os.path.join(args.work, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    say("\n".join(lines))

    if missed:
        fail("; ".join(missed))
    say("PASS: every mutant as expected (%s)" % ", ".join(m["name"] + " " + m["expect"] for _, m in mutants))


if __name__ == "__main__":
    main()
