# Release 1.2.1's bench of record and the three locked benches, run on its RTL at
# 1.000 ns, with the comparison of their figures

BENCH_R1P2_ECO_DESIGN  ?= design_r1p2_eco.json
BENCH_R1P2_ECO_PERIOD  ?= 1.0
BENCH_R1P2_ECO_THREADS ?= 4
BENCH_R1P2_ECO_WORK    ?= build/bench_r1p2_eco
BENCH_R1P2_ECO_LOCKED  ?= build/bench_r1p2_eco_locked
BENCH_R1P2_ECO_BAD     ?= build/bench_r1p2_eco_bad
BENCH_R1P2_ECO_RUN      = python3 scripts/run_bench.py --period $(BENCH_R1P2_ECO_PERIOD) --threads $(BENCH_R1P2_ECO_THREADS)
R1P2_ECO_TB             = build/r1p2_eco/tb
R1P2_ECO_TB_PATCH       = eco/r1p2/tb.patch

# A design file with the RTL of the first and the bench of the second: $(1) RTL, $(2) bench, $(3) output
bench_r1p2_eco_design = mkdir -p $(dir $(3)); python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  design["bench"] = json.load(open(sys.argv[2]))["bench"]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
  $(1) $(2) $(3)

.PHONY: r1p2-eco-tb bench-r1p2-eco bench-locked-r1p2-eco bench-figures-r1p2-eco bench-figures-r1p2-eco-fail \
        bench-r1p2-eco-fail slow-atoms-r1p2-eco slow-atoms-r1p2-eco-fail

# Patch a copy of release 1.2's bench top into the new top and its slow-atom tester. A copy
# is replaced only when its content changes.
r1p2-eco-tb:
	@rm -rf $(R1P2_ECO_TB).new && mkdir -p $(R1P2_ECO_TB).new $(R1P2_ECO_TB)
	@cp tb/r1p2/bti_r1p2_tb.sv $(R1P2_ECO_TB).new/bti_r1p2_eco_tb.sv
	@patch --quiet --batch -d $(R1P2_ECO_TB).new -p1 < $(R1P2_ECO_TB_PATCH) \
	  || { echo "r1p2-eco-tb: FAIL: $(R1P2_ECO_TB_PATCH) does not apply"; exit 1; }
	@for file in bti_r1p2_eco_tb.sv bti_slow_atom_tests.sv; do \
	  cmp -s $(R1P2_ECO_TB).new/$$file $(R1P2_ECO_TB)/$$file \
	    || { cp $(R1P2_ECO_TB).new/$$file $(R1P2_ECO_TB)/$$file && echo "r1p2-eco-tb: patched $$file"; }; \
	done
	@rm -rf $(R1P2_ECO_TB).new

# Make the bench copies with the RTL copies, because the design file names both and sign-off
# reads them from the level's sources
r1p2-eco-rtl: r1p2-eco-tb

# The bench of record, every run of the design file. Old run logs are removed first, so
# that the comparison reads only this run's.
bench-r1p2-eco: r1p2-eco-rtl r1p2-eco-tb
	@rm -f $(BENCH_R1P2_ECO_WORK)/*.log
	$(BENCH_R1P2_ECO_RUN) --design $(BENCH_R1P2_ECO_DESIGN) --work $(BENCH_R1P2_ECO_WORK)

# The release 1.0 bench with the runs of design.json, and the benches of record of
# releases 1.1 and 1.2 with the runs of their design files, all on the new RTL
bench-locked-r1p2-eco: r1p2-eco-rtl
	@rm -f $(BENCH_R1P2_ECO_LOCKED)_r1p0/*.log $(BENCH_R1P2_ECO_LOCKED)_r1p1/*.log $(BENCH_R1P2_ECO_LOCKED)_r1p2/*.log
	$(BENCH_R1P2_ECO_RUN) --locked --design $(BENCH_R1P2_ECO_DESIGN) --work $(BENCH_R1P2_ECO_LOCKED)_r1p0
	@$(call bench_r1p2_eco_design,$(BENCH_R1P2_ECO_DESIGN),design_r1p1.json,$(BENCH_R1P2_ECO_LOCKED)_r1p1/design.json)
	$(BENCH_R1P2_ECO_RUN) --design $(BENCH_R1P2_ECO_LOCKED)_r1p1/design.json --work $(BENCH_R1P2_ECO_LOCKED)_r1p1
	@$(call bench_r1p2_eco_design,$(BENCH_R1P2_ECO_DESIGN),design_r1p2.json,$(BENCH_R1P2_ECO_LOCKED)_r1p2/design.json)
	$(BENCH_R1P2_ECO_RUN) --design $(BENCH_R1P2_ECO_LOCKED)_r1p2/design.json --work $(BENCH_R1P2_ECO_LOCKED)_r1p2

# Every test that prints figures and runs once in a locked bench must print the same
# figures in the bench of record
bench-figures-r1p2-eco: bench-r1p2-eco bench-locked-r1p2-eco
	python3 scripts/bench_figures.py --reference $(BENCH_R1P2_ECO_LOCKED)_r1p0 --bench $(BENCH_R1P2_ECO_WORK) \
	  --test workload --test resident
	python3 scripts/bench_figures.py --reference $(BENCH_R1P2_ECO_LOCKED)_r1p1 --bench $(BENCH_R1P2_ECO_WORK) \
	  --test workload --test resident --test sustained --test sustained_shared
	python3 scripts/bench_figures.py --reference $(BENCH_R1P2_ECO_LOCKED)_r1p2 --bench $(BENCH_R1P2_ECO_WORK) \
	  --test workload --test resident --test workload_444 --test sustained --test sustained_shared

# The same comparisons against the bench of record's workload run with seed 2, whose
# shared-atom interval differs: each must fail on a differing figure
bench-figures-r1p2-eco-fail: r1p2-eco-tb bench-locked-r1p2-eco
	@rm -rf $(BENCH_R1P2_ECO_BAD)/figures
	$(BENCH_R1P2_ECO_RUN) --design $(BENCH_R1P2_ECO_DESIGN) --work $(BENCH_R1P2_ECO_BAD)/figures --run "+test=workload:2"
	@for reference in $(BENCH_R1P2_ECO_LOCKED)_r1p0 $(BENCH_R1P2_ECO_LOCKED)_r1p1 $(BENCH_R1P2_ECO_LOCKED)_r1p2; do \
	  python3 scripts/bench_figures.py --reference $$reference --bench $(BENCH_R1P2_ECO_BAD)/figures --test workload \
	    > $(BENCH_R1P2_ECO_BAD)/figures/compare.txt 2>&1; \
	  status=$$?; cat $(BENCH_R1P2_ECO_BAD)/figures/compare.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^bench-figures: FAIL: [0-9]* FIGURE lines differ$$' $(BENCH_R1P2_ECO_BAD)/figures/compare.txt; then \
	    echo "FAIL: the comparison with $$reference did not refuse the workload run with another seed"; exit 1; \
	  fi; \
	done
	@echo "PASS: the three comparisons refused the workload run with another seed"

# The slow-atom test of the bench of record on release 1.2's RTL, which must fail on its
# slow-atom cost
bench-r1p2-eco-fail: r1p2-eco-tb
	@rm -rf $(BENCH_R1P2_ECO_BAD)/release_1_2
	@$(call bench_r1p2_eco_design,design_r1p2.json,$(BENCH_R1P2_ECO_DESIGN),$(BENCH_R1P2_ECO_BAD)/release_1_2/design.json)
	$(BENCH_R1P2_ECO_RUN) --design $(BENCH_R1P2_ECO_BAD)/release_1_2/design.json --work $(BENCH_R1P2_ECO_BAD)/release_1_2 \
	  --run "+test=sustained_444" --expect '^ERROR: slow-atom cost [0-9.]+, above 1.05'

# Slow-atom runs outside sign-off, on release 1.2's RTL and on the fix, over seeds, rates
# and delays (run record Slow atoms on release 1.2.1)
SLOW_ATOMS_WORK ?= build/slow_atoms
SLOW_ATOMS_JOBS ?= 4

slow-atoms-r1p2-eco: r1p2-eco-rtl r1p2-eco-tb
	python3 scripts/slow_atoms.py --work $(SLOW_ATOMS_WORK) --threads $(BENCH_R1P2_ECO_THREADS) --jobs $(SLOW_ATOMS_JOBS)

# The same runs with a rate that is no power of two, which the tester refuses: the table
# must fail
slow-atoms-r1p2-eco-fail: r1p2-eco-rtl r1p2-eco-tb
	@rm -rf $(SLOW_ATOMS_WORK)_bad && mkdir -p $(SLOW_ATOMS_WORK)_bad
	@status=0; python3 scripts/slow_atoms.py --work $(SLOW_ATOMS_WORK)_bad --threads $(BENCH_R1P2_ECO_THREADS) \
	  --jobs $(SLOW_ATOMS_JOBS) --seeds 0 --rates 48 --delays 800 --round-trips 400 \
	  > $(SLOW_ATOMS_WORK)_bad/table.txt 2>&1 || status=$$?; cat $(SLOW_ATOMS_WORK)_bad/table.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^slow-atoms: FAIL: 2 runs failed' $(SLOW_ATOMS_WORK)_bad/table.txt \
	   || ! grep -q '^ERROR: +slow_rate=48 is no power of two' $(SLOW_ATOMS_WORK)_bad/release_1_2_1/*.log; then \
	  echo "slow-atoms-r1p2-eco-fail: FAIL: the table did not refuse the bad rate"; exit 1; \
	fi; \
	echo "slow-atoms-r1p2-eco-fail: PASS: the table refused the bad rate on both releases"
