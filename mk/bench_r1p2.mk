# Release 1.2's bench of record and both locked benches, run on the grade's RTL
# at its 1 GHz clock, with the comparison of their figures

BENCH_R1P2_DESIGN  ?= design_r1p2.json
BENCH_R1P2_PERIOD  ?= 1.0
BENCH_R1P2_THREADS ?= 4
BENCH_R1P2_WORK    ?= build/bench_r1p2
BENCH_R1P2_R1P0    ?= build/bench_r1p2_locked_r1p0
BENCH_R1P2_R1P1    ?= build/bench_r1p2_locked_r1p1
BENCH_R1P2_BAD     ?= build/bench_r1p2_figures_bad
BENCH_R1P2_RUN      = python3 scripts/run_bench.py --period $(BENCH_R1P2_PERIOD) --threads $(BENCH_R1P2_THREADS)
BENCH_R1P2_TESTS    = --test workload --test resident

.PHONY: bench-r1p2 bench-locked-r1p2 bench-figures-r1p2 bench-figures-r1p2-fail

# The bench of record, every run of the design file. Old run logs are removed
# first, so that the comparison reads only this run's.
bench-r1p2:
	@rm -f $(BENCH_R1P2_WORK)/*.log
	$(BENCH_R1P2_RUN) --design $(BENCH_R1P2_DESIGN) --work $(BENCH_R1P2_WORK)

# The release 1.0 bench with the runs of design.json, then release 1.1's bench
# of record with the runs of design_r1p1.json, both on the grade's RTL. The
# second takes its RTL and its bench from a design file written here.
bench-locked-r1p2:
	@rm -f $(BENCH_R1P2_R1P0)/*.log $(BENCH_R1P2_R1P1)/*.log
	$(BENCH_R1P2_RUN) --locked --design $(BENCH_R1P2_DESIGN) --work $(BENCH_R1P2_R1P0)
	@mkdir -p $(BENCH_R1P2_R1P1)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"] = json.load(open(sys.argv[2]))["bench"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(BENCH_R1P2_DESIGN) design_r1p1.json $(BENCH_R1P2_R1P1)/design.json
	$(BENCH_R1P2_RUN) --design $(BENCH_R1P2_R1P1)/design.json --work $(BENCH_R1P2_R1P1)

# The 400-cycle workload and resident figures of each locked bench must equal
# those of the bench of record
bench-figures-r1p2: bench-r1p2 bench-locked-r1p2
	python3 scripts/bench_figures.py --reference $(BENCH_R1P2_R1P0) --bench $(BENCH_R1P2_WORK) $(BENCH_R1P2_TESTS)
	python3 scripts/bench_figures.py --reference $(BENCH_R1P2_R1P1) --bench $(BENCH_R1P2_WORK) $(BENCH_R1P2_TESTS)

# The same comparisons against the bench of record's workload run with seed 2,
# whose shared-atom interval differs: each must fail on a differing figure
bench-figures-r1p2-fail: bench-locked-r1p2
	@rm -rf $(BENCH_R1P2_BAD)
	$(BENCH_R1P2_RUN) --design $(BENCH_R1P2_DESIGN) --work $(BENCH_R1P2_BAD) --run "+test=workload:2"
	@for reference in $(BENCH_R1P2_R1P0) $(BENCH_R1P2_R1P1); do \
	  python3 scripts/bench_figures.py --reference $$reference --bench $(BENCH_R1P2_BAD) --test workload \
	    > $(BENCH_R1P2_BAD)/compare.txt 2>&1; \
	  status=$$?; cat $(BENCH_R1P2_BAD)/compare.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^bench-figures: FAIL: [0-9]* FIGURE lines differ$$' $(BENCH_R1P2_BAD)/compare.txt; then \
	    echo "FAIL: the comparison with $$reference did not refuse the workload run with another seed"; exit 1; \
	  fi; \
	done
	@echo "PASS: both comparisons refused the workload run with another seed"
