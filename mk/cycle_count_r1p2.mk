# Cycle account of the 1 GHz grade

CYCLE_COUNT_R1P2_DESIGN = design_r1p2.json
CYCLE_COUNT_R1P2_BENCH  = build/cycle_count_r1p2_bench
CYCLE_COUNT_R1P2_PERIOD = 1.0

.PHONY: cycle-count-r1p2 cycle-count-fail-r1p2

# The probe binds into a module named bti_tb and Verilator drops a bind whose target is
# missing without a warning, so the grade's bench is counted from a copy with its top
# module renamed. The copy is otherwise the bench of record, line for line.
$(CYCLE_COUNT_R1P2_BENCH)/design.json: $(CYCLE_COUNT_R1P2_DESIGN) tb/r1p2/bti_r1p2_tb.sv
	@mkdir -p $(@D)
	sed 's/^module bti_r1p2_tb;/module bti_tb;/' tb/r1p2/bti_r1p2_tb.sv > $(@D)/bti_tb.sv
	@grep -q '^module bti_tb;' $(@D)/bti_tb.sv \
	  || { echo "cycle-count-r1p2: FAIL: no module bti_r1p2_tb in tb/r1p2/bti_r1p2_tb.sv"; exit 1; }
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); files = d["bench"]["files"]; \
	  files.count("tb/r1p2/bti_r1p2_tb.sv") == 1 or sys.exit("cycle-count-r1p2: FAIL: bench top not listed"); \
	  files[files.index("tb/r1p2/bti_r1p2_tb.sv")] = sys.argv[2]; d["bench"]["top"] = "bti_tb"; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(@D)/bti_tb.sv $@

# Count both round trips at 1.0 ns
cycle-count-r1p2: $(CYCLE_COUNT_R1P2_BENCH)/design.json
	$(MAKE) --no-print-directory cycle-count DESIGN_JSON=$< CYCLE_COUNT_WORK=build/cycle_count_r1p2_400 \
	  CYCLE_COUNT_RUN="+test=workload +period_ns=$(CYCLE_COUNT_R1P2_PERIOD)"
	$(MAKE) --no-print-directory cycle-count DESIGN_JSON=$< CYCLE_COUNT_WORK=build/cycle_count_r1p2_444 \
	  CYCLE_COUNT_RUN="+test=workload_444 +period_ns=$(CYCLE_COUNT_R1P2_PERIOD)"

# Check that the count refuses its bad inputs on the grade
cycle-count-fail-r1p2: $(CYCLE_COUNT_R1P2_BENCH)/design.json
	$(MAKE) --no-print-directory cycle-count-fail DESIGN_JSON=$< CYCLE_COUNT_WORK=build/cycle_count_r1p2_fail \
	  CYCLE_COUNT_RUN="+test=workload +period_ns=$(CYCLE_COUNT_R1P2_PERIOD)"
