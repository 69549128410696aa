# Scan shift and reset checks with poppy

.PHONY: scan-netlist scan-shift scan-shift-fail xcheck xcheck-fail

SCAN_NETLIST    ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAIN_LIST ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_DIR        ?= build/scan
XCHECK_NETLIST  ?= build/synth/bti.v
XCHECK_DIR      ?= build/xcheck
SIM_THREADS     ?= 2
SIM_SEED        ?= 1
SIM_TIMEOUT     ?= 1800

SIM_MACROS = tb/cells/ICGx1_ASAP7_75t_L.v $(sort $(wildcard tb/macros/*.v))
SIM_LIBS = $(call ASAP7_CELL_LIBS,LVT RVT SLVT)
POPPY = timeout $(SIM_TIMEOUT) poppy sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
POPPY_NETLIST = $(POPPY) -nospecify --timescale 1ns/1ps

# Cell models of one netlist: $(1) netlist, $(2) output
sim_cell_models = python3 scripts/cell_models.py --liberty $(SIM_LIBS) --netlist $(1) --have $(SIM_MACROS) --out $(2)

# Shift run: $(1) folder holding chains.svh and cells.v, $(2) netlist, $(3) log
scan_run = printf '%s\n' tests/scan/scan_shift_tb.sv $(1)/cells.v $(SIM_MACROS) $(2) > $(1)/files.f; \
  $(POPPY_NETLIST) -f $(1)/files.f -I $(1) --top scan_shift_tb > $(3) 2>&1; echo $$? > $(3).exit; \
  grep -v '^  MISMATCH' $(3) | tail -n 14; grep -m 3 '^  MISMATCH' $(3) || true

# Snapshot of the final netlist, since the layout may be rebuilt meanwhile
scan-netlist:
	@mkdir -p $(SCAN_DIR)
	@test -s $(SCAN_NETLIST) || { echo "FAIL: no netlist at $(SCAN_NETLIST)"; exit 1; }
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	@if [ -s $(SCAN_CHAIN_LIST) ]; then cp $(SCAN_CHAIN_LIST) $(SCAN_DIR)/scan_chains.txt; \
	  else rm -f $(SCAN_DIR)/scan_chains.txt; echo "No chain list at $(SCAN_CHAIN_LIST): the order is not compared"; fi
	rm -f $(SCAN_DIR)/chains.svh
	python3 tests/scan/scan_chains.py --netlist $(SCAN_DIR)/netlist.v --out $(SCAN_DIR)/chains.svh \
	  $$([ -s $(SCAN_DIR)/scan_chains.txt ] && echo --chain-list $(SCAN_DIR)/scan_chains.txt) > $(SCAN_DIR)/chains.txt; \
	  status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status
	$(call sim_cell_models,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/cells.v)

# Shift a pattern through all nine chains of the final netlist
scan-shift: scan-netlist
	@start=$$(date +%s%N); \
	$(call scan_run,$(SCAN_DIR),$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/shift.log); \
	echo "Run time: $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(SCAN_DIR)/seconds.txt
	@test "$$(cat $(SCAN_DIR)/shift.log.exit)" = 0 && grep -q '^Scan shift: [1-9][0-9]* passed, 0 failed$$' $(SCAN_DIR)/shift.log \
	  || { echo "FAIL: scan shift, see $(SCAN_DIR)/shift.log"; exit 1; }
	@echo "PASS: scan shift"

# The same run on two broken copies of the netlist, against the good
# netlist's chain lengths: the tracer and the shift must both fail on each
scan-shift-fail: scan-netlist
	@mkdir -p $(SCAN_DIR)/fail
	cp $(SCAN_DIR)/chains.svh $(SCAN_DIR)/cells.v $(SCAN_DIR)/fail/
	python3 tests/cases/scan_break.py --netlist $(SCAN_DIR)/netlist.v \
	  --swap $(SCAN_DIR)/fail/swap.v --tie $(SCAN_DIR)/fail/tie.v
	@missing=""; \
	for case in swap tie; do \
	  echo "== $$case"; \
	  python3 tests/scan/scan_chains.py --netlist $(SCAN_DIR)/fail/$$case.v > $(SCAN_DIR)/fail/$$case.chains.txt 2>&1 \
	    && missing="$$missing $$case-trace"; \
	  grep '^FAIL' $(SCAN_DIR)/fail/$$case.chains.txt | head -n 4; \
	  $(call scan_run,$(SCAN_DIR)/fail,$(SCAN_DIR)/fail/$$case.v,$(SCAN_DIR)/fail/$$case.log); \
	  if [ "$$(cat $(SCAN_DIR)/fail/$$case.log.exit)" = 0 ] \
	     || ! grep -q '^Scan shift: [0-9]* passed, [1-9][0-9]* failed$$' $(SCAN_DIR)/fail/$$case.log; then \
	    missing="$$missing $$case-shift"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL: the scan check passed on a broken netlist:$$missing"; exit 1; fi; \
	echo "PASS: the chain trace and the shift failed on both broken netlists"

# Sources of an RTL run: $(1) folder, $(2) assembler file
xcheck_rtl_list = { printf '%s\n' tests/xcheck/xcheck_tb.sv $(SIM_MACROS); \
  $(DESIGN_LIST) $(DESIGN_JSON) files | sed 's|^rtl/bti_assembler.sv$$|$(2)|'; } > $(1)/files.f

# Check run: $(1) folder, $(2) extra options
xcheck_run = $(POPPY) $(2) -f $(1)/files.f --top xcheck_tb > $(1)/xcheck.log 2>&1; echo $$? > $(1)/xcheck.log.exit; \
  tail -n 13 $(1)/xcheck.log

XCHECK_PASSED = test "$$(cat $(1)/xcheck.log.exit)" = 0 && grep -q '^X check: [1-9][0-9]* passed, 0 failed$$' $(1)/xcheck.log

# Control outputs known after each reset, on the RTL and the synthesized netlist
xcheck:
	@mkdir -p $(XCHECK_DIR)/rtl $(XCHECK_DIR)/netlist
	@test -s $(XCHECK_NETLIST) || { echo "FAIL: no netlist at $(XCHECK_NETLIST)"; exit 1; }
	$(call xcheck_rtl_list,$(XCHECK_DIR)/rtl,rtl/bti_assembler.sv)
	@echo "== RTL"; start=$$(date +%s%N); \
	$(call xcheck_run,$(XCHECK_DIR)/rtl,); \
	echo "Run time: $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(XCHECK_DIR)/rtl/seconds.txt
	cp $(XCHECK_NETLIST) $(XCHECK_DIR)/netlist/netlist.v
	$(call sim_cell_models,$(XCHECK_DIR)/netlist/netlist.v,$(XCHECK_DIR)/netlist/cells.v)
	printf '%s\n' tests/xcheck/xcheck_tb.sv $(XCHECK_DIR)/netlist/cells.v $(SIM_MACROS) \
	  $(XCHECK_DIR)/netlist/netlist.v > $(XCHECK_DIR)/netlist/files.f
	@echo "== netlist"; start=$$(date +%s%N); \
	$(call xcheck_run,$(XCHECK_DIR)/netlist,-nospecify --timescale 1ns/1ps); \
	echo "Run time: $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(XCHECK_DIR)/netlist/seconds.txt
	@failed=""; \
	$(call XCHECK_PASSED,$(XCHECK_DIR)/rtl) || failed="$$failed RTL"; \
	$(call XCHECK_PASSED,$(XCHECK_DIR)/netlist) || failed="$$failed netlist"; \
	if [ -n "$$failed" ]; then echo "FAIL: X check on$$failed, see $(XCHECK_DIR)"; exit 1; fi; \
	echo "PASS: X check on the RTL and the netlist"

# The same check on an RTL copy whose term buffers' busy bits have no reset
xcheck-fail:
	@mkdir -p $(XCHECK_DIR)/fail
	python3 tests/cases/xcheck_break.py --source rtl/bti_assembler.sv --out $(XCHECK_DIR)/fail/bti_assembler.sv
	$(call xcheck_rtl_list,$(XCHECK_DIR)/fail,$(XCHECK_DIR)/fail/bti_assembler.sv)
	@$(call xcheck_run,$(XCHECK_DIR)/fail,); \
	grep -m 3 '^  UNKNOWN' $(XCHECK_DIR)/fail/xcheck.log; \
	if [ "$$(cat $(XCHECK_DIR)/fail/xcheck.log.exit)" = 0 ] \
	   || ! grep -q '^X check: [0-9]* passed, [1-9][0-9]* failed$$' $(XCHECK_DIR)/fail/xcheck.log; then \
	  echo "FAIL: the X check passed on the RTL without the reset"; exit 1; fi; \
	echo "PASS: the X check failed on the RTL without the reset"
