# Cycle account of release 1.2.1

CYCLE_COUNT_R1P2_ECO_DESIGN = design_r1p2_eco.json
CYCLE_COUNT_R1P2_ECO_WORK   = build/bench_r1p2_eco_cycle_count
CYCLE_COUNT_R1P2_ECO_RUN    = +period_ns=1.0
CYCLE_COUNT_R1P2_ECO_FAULTS = tests/cases/cycle_count_rtl_faults_r1p2_eco.json

.PHONY: cycle-count-r1p2-eco cycle-count-fail-r1p2-eco

# Count both round trips at 1.0 ns on the bench of record
cycle-count-r1p2-eco: r1p2-eco-rtl r1p2-eco-tb
	$(MAKE) --no-print-directory cycle-count DESIGN_JSON=$(CYCLE_COUNT_R1P2_ECO_DESIGN) \
	  CYCLE_COUNT_WORK=$(CYCLE_COUNT_R1P2_ECO_WORK)_400 CYCLE_COUNT_RUN="+test=workload $(CYCLE_COUNT_R1P2_ECO_RUN)"
	$(MAKE) --no-print-directory cycle-count DESIGN_JSON=$(CYCLE_COUNT_R1P2_ECO_DESIGN) \
	  CYCLE_COUNT_WORK=$(CYCLE_COUNT_R1P2_ECO_WORK)_444 CYCLE_COUNT_RUN="+test=workload_444 $(CYCLE_COUNT_R1P2_ECO_RUN)"

# Check that the count refuses its bad inputs on the new RTL. The RTL faults are release
# 1.1's tracker and parked-term queue faults, moved to the patched copies.
cycle-count-fail-r1p2-eco: r1p2-eco-rtl r1p2-eco-tb
	$(MAKE) --no-print-directory cycle-count-fail DESIGN_JSON=$(CYCLE_COUNT_R1P2_ECO_DESIGN) \
	  CYCLE_COUNT_WORK=$(CYCLE_COUNT_R1P2_ECO_WORK)_fail CYCLE_COUNT_RUN="+test=workload $(CYCLE_COUNT_R1P2_ECO_RUN)" \
	  CYCLE_COUNT_FAULTS=$(CYCLE_COUNT_R1P2_ECO_FAULTS)
