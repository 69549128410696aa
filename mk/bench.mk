# Bench's ring check on a late ring station

BENCH_FAIL_WORK    ?= build/bench_fail
BENCH_FAIL_THREADS ?= 2

BENCH_FAIL_LIST = python3 -c 'import json, sys; d = json.load(open("design.json")); \
	[print(f) for f in (d["files"] if sys.argv[1] == "rtl" else d["bench"]["files"])]'

.PHONY: ring-silent-fail

# Build the bench on a station that stays silent for 16 ring cycles after its reset, then pass
# only when the ring_reset run fails with the silent-station error
ring-silent-fail:
	@set -e; work=$(BENCH_FAIL_WORK)/ring_late; rm -rf $$work; mkdir -p $$work; \
	 python3 tests/mutants/mutate.py --mutants tests/cases/ring_silent.json --name ring_late --out $$work/src; \
	 echo "ring-silent-fail: building the bench on the late station in $$work"; \
	 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	   -j $(BENCH_FAIL_THREADS) --top-module bti_tb -Mdir $$work/obj tb/macros/*.v tb/cells/*.v \
	   $$($(BENCH_FAIL_LIST) rtl | sed "s|^|$$work/src/|") $$($(BENCH_FAIL_LIST) bench) \
	   > $$work/build.log 2>&1 || { tail -20 $$work/build.log; echo "ring-silent-fail: FAIL: no bench"; exit 1; }; \
	 echo "ring-silent-fail: running ring_reset"; \
	 $$work/obj/Vbti_tb +test=ring_reset +period_ns=1.111 > $$work/run.log 2>&1 || true; \
	 grep -E '^(ERROR|BENCH)' $$work/run.log | head -5; \
	 if grep -q '^BENCH PASS' $$work/run.log; then echo "ring-silent-fail: FAIL: the late station passed"; exit 1; fi; \
	 if ! grep -q '^ERROR: ring station still silent on a frame' $$work/run.log; then \
	   echo "ring-silent-fail: FAIL: the run did not report the silent station, see $$work/run.log"; exit 1; fi; \
	 echo "ring-silent-fail: PASS: the late station was reported"
