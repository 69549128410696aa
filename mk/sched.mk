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

.PHONY: mutant-bench

# Build the bench on the design's RTL and run every run; fails unless all pass
mutant-bench:
	python3 tests/sched/run_bench.py --bench mutant --design $(DESIGN_JSON) --work $(MUTANT_BENCH_WORK) \
	  --threads $(SCHED_THREADS)

