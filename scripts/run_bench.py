#!/usr/bin/env python3
"""Bench runner: builds a design's bench, or the release 1.0 bench, on its RTL and runs it

The bench and its runs come from the design file's "bench", as the sign-off
command reads them; --locked takes the release 1.0 bench and its runs from
design.json instead, and --run names runs of one's own."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

# The release 1.0 bench, which judges release 1.1 beside its own bench
LOCKED_BENCH = {
    "top": "bti_tb",
    "files": ["tb/bti_ref.sv", "tb/bti_handshake_check.sv", "tb/bti_local_memory.sv", "tb/bti_network.sv",
              "tb/bti_dispatch_sink.sv", "tb/bti_ring_host.sv", "tb/bti_tb.sv"],
    "inc": [],
}

PERIOD = "+period_ns=1.111"
RUN_SECONDS = 120
SHOWN = re.compile(r"^(ERROR|NOTE|FIGURE|BENCH|%Error|==)|Assertion failed")
PREFIX = "bench"


def say(text):
    print(PREFIX + ": " + text, flush=True)


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def build(args, design, bench):
    sources = [os.path.join(args.src, f) if args.src else f for f in design["files"]]
    bench_files = bench["files"]
    missing = [f for f in sources + bench_files if not os.path.isfile(f)]
    if missing:
        say("FAIL: missing sources: " + " ".join(missing))
        sys.exit(1)
    models = sorted(glob.glob("tb/macros/*.v")) + sorted(glob.glob("tb/cells/*.v"))
    obj = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(args.threads), "--top-module", bench["top"],
               "-Mdir", obj] + ["-I" + folder for folder in bench.get("inc", [])] + models + sources + bench_files
    log = os.path.join(args.work, "build.log")
    say("building %s on %d RTL files of %s in %s" % (bench["top"], len(sources), args.design, obj))
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    if status != 0:
        subprocess.call(["tail", "-20", log])
        say("FAIL: the build stopped, see " + log)
        sys.exit(1)
    say("built in %.0f s" % (time.time() - start))
    return os.path.join(obj, "V" + bench["top"])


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
    parser.add_argument("--design", default="design_r1p1.json")
    parser.add_argument("--locked", action="store_true", help="the release 1.0 bench in place of the design's")
    parser.add_argument("--src", default="", help="folder that holds the design's RTL files")
    parser.add_argument("--work", default="build/bench_r1p1")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--period", type=float, help="clk period in ns, in place of " + PERIOD)
    parser.add_argument("--run", action="append", help="plusargs of one run, all runs when not given")
    parser.add_argument("--expect", help="pass only when every run fails and prints a line matching this")
    args = parser.parse_args()

    design = json.load(open(args.design))
    if args.locked:
        bench = dict(LOCKED_BENCH, plusargs=json.load(open("design.json"))["bench"]["plusargs"])
    else:
        bench = design["bench"]
    PREFIX = bench["top"]
    os.makedirs(args.work, exist_ok=True)
    binary = build(args, design, bench)
    runs = args.run or bench["plusargs"]
    period = "+period_ns=" + str(args.period) if args.period else PERIOD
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
            result = subprocess.run([binary] + plusargs.split() + [period], capture_output=True, text=True,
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
