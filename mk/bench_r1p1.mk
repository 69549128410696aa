# Release 1.1's bench of record and the release 1.0 bench, run on the RTL of
# release 1.1, with the comparison of their figures

BENCH_R1P1_DESIGN  ?= design_r1p1.json
BENCH_R1P1_WORK    ?= build/bench_r1p1
BENCH_LOCKED_WORK  ?= build/bench_locked_r1p1
BENCH_THREADS      ?= 4
BENCH_FIGURE_TESTS  = --test workload --test resident

.PHONY: bench-r1p1 bench-locked-r1p1 bench-figures bench-figures-fail bench-r1p1-fail

# Release 1.1's bench, every run of the design file; fails unless all pass
bench-r1p1:
	python3 scripts/run_bench.py --design $(BENCH_R1P1_DESIGN) --work $(BENCH_R1P1_WORK) --threads $(BENCH_THREADS)

# The release 1.0 bench, every run, on the same RTL
bench-locked-r1p1:
	python3 scripts/run_bench.py --locked --design $(BENCH_R1P1_DESIGN) --work $(BENCH_LOCKED_WORK) \
	  --threads $(BENCH_THREADS)

# The workload and resident figures of both benches on release 1.1's RTL must be the same
bench-figures: bench-r1p1 bench-locked-r1p1
	python3 scripts/bench_figures.py --reference $(BENCH_LOCKED_WORK) --bench $(BENCH_R1P1_WORK) $(BENCH_FIGURE_TESTS)

# The comparison against release 1.1's workload run with seed 2, whose shared-atom
# interval differs: it must fail
bench-figures-fail: bench-locked-r1p1
	@rm -rf build/bench_figures_bad
	python3 scripts/run_bench.py --design $(BENCH_R1P1_DESIGN) --work build/bench_figures_bad \
	  --threads $(BENCH_THREADS) --run "+test=workload:2"
	@if python3 scripts/bench_figures.py --reference $(BENCH_LOCKED_WORK) --bench build/bench_figures_bad \
	    --test workload; then echo "FAIL: the comparison passed a workload run with another seed"; exit 1; fi
	@echo "PASS: the comparison refused the workload run with another seed"

# The bench on two RTL copies with a planted fault, each of which one test
# must report: a dispatch that no longer waits for older complete buffers
# (release_backpressure), and a hold slot that counts as occupied whatever the
# queue holds (victim_lru)
bench-r1p1-fail:
	@rm -rf build/bench_r1p1_bad; mkdir -p build/bench_r1p1_bad
	python3 tests/mutants/mutate.py --design $(BENCH_R1P1_DESIGN) --mutants tests/cases/sched_order.json \
	  --name dispatch_any --out build/bench_r1p1_bad/order/src
	python3 scripts/run_bench.py --design $(BENCH_R1P1_DESIGN) --src build/bench_r1p1_bad/order/src \
	  --work build/bench_r1p1_bad/order --threads $(BENCH_THREADS) --run "+test=release_backpressure" \
	  --expect '^ERROR: parked term [0-9]+ dispatched after parked term [0-9]+'
	python3 tests/mutants/mutate.py --design $(BENCH_R1P1_DESIGN) --mutants tests/cases/sched_mutants_r1p1.json \
	  --name occupied2 --out build/bench_r1p1_bad/hold/src
	python3 scripts/run_bench.py --design $(BENCH_R1P1_DESIGN) --src build/bench_r1p1_bad/hold/src \
	  --work build/bench_r1p1_bad/hold --threads $(BENCH_THREADS) --run "+test=victim_lru" \
	  --expect '^ERROR: atom [0-9a-f]+ requested 2 times in step 6, expected 1'
