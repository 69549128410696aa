# Scheduling bench of release 1.1, run on the RTL that a design file names

DESIGN_JSON        ?= design.json
SCHED_WORK         ?= build/sched
SCHED_FAIL_WORK    ?= build/sched_fail
SCHED_THREADS      ?= 2

.PHONY: sched-bench sched-bench-fail

# Build the bench on the design's RTL and run every run; fails unless all pass
sched-bench:
	python3 tests/sched/run_bench.py --design $(DESIGN_JSON) --work $(SCHED_WORK) --threads $(SCHED_THREADS)

# Build it on an RTL copy whose dispatch no longer waits for older complete buffers, then
# pass only when the run reports a parked term that left out of table order
sched-bench-fail:
	@rm -rf $(SCHED_FAIL_WORK); mkdir -p $(SCHED_FAIL_WORK)
	python3 tests/mutants/mutate.py --design $(DESIGN_JSON) --mutants tests/cases/sched_order.json \
	  --name dispatch_any --out $(SCHED_FAIL_WORK)/src
	python3 tests/sched/run_bench.py --design $(DESIGN_JSON) --src $(SCHED_FAIL_WORK)/src --work $(SCHED_FAIL_WORK) \
	  --threads $(SCHED_THREADS) --run "+test=release_backpressure" \
	  --expect '^ERROR: parked term [0-9]+ dispatched after parked term [0-9]+'

# Victim and hold-queue bench, run on the RTL that a design file names

MUTANT_BENCH_WORK      ?= build/mutant_bench
MUTANT_BENCH_FAIL_WORK ?= build/mutant_bench_fail

.PHONY: mutant-bench mutant-bench-fail

# Build the bench on the design's RTL and run every run; fails unless all pass
mutant-bench:
	python3 tests/sched/run_bench.py --bench mutant --design $(DESIGN_JSON) --work $(MUTANT_BENCH_WORK) \
	  --threads $(SCHED_THREADS)

# Build it on a release 1.1 copy whose hold slot 2 counts as occupied whatever the queue holds,
# then pass only when victim_lru reports the atom that the fill evicted in place of the least
# recently used one
mutant-bench-fail:
	@rm -rf $(MUTANT_BENCH_FAIL_WORK); mkdir -p $(MUTANT_BENCH_FAIL_WORK)
	python3 -c 'import json, os, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", "rtl/r1p1/") if os.path.isfile(f.replace("rtl/", "rtl/r1p1/")) else f \
	  for f in d["files"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $(MUTANT_BENCH_FAIL_WORK)/design_r1p1.json
	python3 tests/mutants/mutate.py --design $(MUTANT_BENCH_FAIL_WORK)/design_r1p1.json \
	  --mutants tests/cases/sched_mutants_r1p1.json --name occupied2 --out $(MUTANT_BENCH_FAIL_WORK)/src
	python3 tests/sched/run_bench.py --bench mutant --design $(MUTANT_BENCH_FAIL_WORK)/design_r1p1.json \
	  --src $(MUTANT_BENCH_FAIL_WORK)/src --work $(MUTANT_BENCH_FAIL_WORK) --threads $(SCHED_THREADS) \
	  --run "+test=victim_lru" --expect '^ERROR: atom [0-9a-f]+ requested 2 times in step 6, expected 1'
