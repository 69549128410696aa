#!/usr/bin/env python3
"""Scheduling bench runner"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

MODELS = [
    "tb/bti_ref.sv",
    "tb/bti_handshake_check.sv",
    "tb/bti_local_memory.sv",
    "tb/bti_network.sv",
    "tb/bti_dispatch_sink.sv",
    "tb/bti_ring_host.sv",
]

SCHED_RUNS = [
    "+test=tracker_starve",
    "+test=release_backpressure",
    "+test=release_backpressure +seed=2",
    "+test=fill_release",
    "+test=merge_offer",
    "+test=park_mid_fill",
    "+test=park_full",
    "+test=bad_burst",
    "+test=reset_burst",
    "+test=stamp_change",
    "+test=sustained",
    "+test=sustained_shared",
]

MUTANT_RUNS = [
    "+test=victim_tentative",
    "+test=victim_held_set",
    "+test=victim_lru",
    "+test=victim_tentative +seed=2",
    "+test=victim_held_set +seed=2",
    "+test=victim_lru +seed=2",
]

# Each bench: its top, its own file and its runs
BENCHES = {
    "sched": ("bti_sched_tb", "tests/sched/bti_sched_tb.sv", SCHED_RUNS),
    "mutant": ("bti_mutant_tb", "tests/sched/bti_mutant_tb.sv", MUTANT_RUNS),
}

# Folder of the harness that both benches include
INCLUDE = "tests/sched"

PERIOD = "+period_ns=1.111"
RUN_SECONDS = 120
SHOWN = re.compile(r"^(ERROR|NOTE|FIGURE|BENCH|%Error)|Assertion failed|interval|fills skipped|terms held|queue|requested again")
PREFIX = "sched-bench"


def say(text):
    print(PREFIX + ": " + text, flush=True)


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def build(args, top, bench_files):
    design = json.load(open(args.design))
    sources = [os.path.join(args.src, f) if args.src else f for f in design["files"]]
    missing = [f for f in sources + bench_files if not os.path.isfile(f)]
    if missing:
        say("FAIL: missing sources: " + " ".join(missing))
        sys.exit(1)
    models = sorted(glob.glob("tb/macros/*.v")) + sorted(glob.glob("tb/cells/*.v"))
    obj = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(args.threads), "--top-module", top,
               "-I" + INCLUDE, "-Mdir", obj] + models + sources + bench_files
    log = os.path.join(args.work, "build.log")
    say("building the bench on %d RTL files of %s in %s" % (len(sources), args.design, obj))
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    if status != 0:
        subprocess.call(["tail", "-20", log])
        say("FAIL: the build stopped, see " + log)
        sys.exit(1)
    say("built in %.0f s" % (time.time() - start))
    return os.path.join(obj, "V" + top)


# Judge a run: its last line of its own is BENCH PASS, with no failure anywhere and exit 0
def judge(lines, status):
    own = [line for line in lines if not line.startswith("- ")]
    if status != 0:
        return False
    if any(line.startswith("BENCH FAIL") or line.startswith("%Error") or "Assertion failed" in line
           for line in lines):
        return False
    return bool(own) and own[-1].strip() == "BENCH PASS"


def main():
    global PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", choices=sorted(BENCHES), default="sched")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--src", default="", help="folder that holds the design's RTL files")
    parser.add_argument("--work", default="build/sched")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--run", action="append", help="plusargs of one run, all runs when not given")
    parser.add_argument("--expect", help="pass only when every run fails and prints a line matching this")
    args = parser.parse_args()

    top, own_file, bench_runs = BENCHES[args.bench]
    PREFIX = args.bench + "-bench"
    os.makedirs(args.work, exist_ok=True)
    binary = build(args, top, MODELS + [own_file])
    runs = args.run or bench_runs
    passed = []
    failed = []
    matched = []
    total = 0.0

    # Run each entry and keep its log
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(args.work, name.replace("=", "_").replace(",", "_") + ".log")
        start = time.time()
        try:
            result = subprocess.run([binary] + plusargs.split() + [PERIOD], capture_output=True, text=True,
                                    timeout=RUN_SECONDS)
            output = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode(errors="replace") + "\n%%Error: run stopped after %d s\n" % RUN_SECONDS
            status = -1
        seconds = time.time() - start
        total += seconds
        open(log, "w").write(output)
        lines = output.splitlines()
        good = judge(lines, status)
        (passed if good else failed).append(name)
        if args.expect and any(re.search(args.expect, line) for line in lines):
            matched.append(name)
        say("%s %s in %.2f s" % ("PASS" if good else "FAIL", name, seconds))
        for line in [line for line in lines if SHOWN.search(line)][:8]:
            print("    " + line.strip(), flush=True)

    say("%d runs in %.1f s of simulation, logs in %s" % (len(runs), total, args.work))
    print("%d passed, %d failed" % (len(passed), len(failed)), flush=True)

    # A bad design passes only when each run fails with the expected report
    if args.expect:
        if passed or len(matched) != len(runs):
            say("FAIL: expected every run to fail with a line matching '%s'" % args.expect)
            sys.exit(1)
        say("PASS: the bad design was reported")
        return
    if failed:
        say("FAIL: " + " ".join(failed))
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
