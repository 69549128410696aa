# Checks run on every landing

CI_DIR ?= build/ci
CI_THREADS ?= 8

.PHONY: ci ci-own ci-function ci-flow ci-early ci-equivalence

ci: ci-own ci-function ci-flow
	@echo "ci: PASS"

# Own checks, each also shown failing on its bad input; the reset check runs the RTL and the synthesized netlist
ci-own:
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory cell-report-cases
	$(MAKE) --no-print-directory flow-check-fail
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-fail
	$(MAKE) --no-print-directory ring-silent-fail
	$(MAKE) --no-print-directory kit-update
	$(MAKE) --no-print-directory kit-update-fail
	$(MAKE) --no-print-directory kit-update-doc-check

# Lock, design description, bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/bti.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(CI_THREADS)

# Flow through placement, then the early sign-off, equivalence, the floorplan check and the scan shift of the placed netlist
ci-flow: ci-early ci-equivalence
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_WORK)/bti_placed.v
	$(MAKE) --no-print-directory scan-shift-fail SCAN_NETLIST=$(FLOW_WORK)/bti_placed.v

ci-early:
	$(MAKE) --no-print-directory flow-def
	signoff run signoff/bti.toml --early $(FLOW_WORK)/bti_placed.def --out $(CI_DIR)/early -j $(CI_THREADS)

$(FLOW_WORK)/bti_placed.v: $(FLOW_RESULTS)/3_place.odb scripts/write_netlist.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
	  NETLIST_IN=$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$@

# The placed netlist equals the synthesized one register by register, and that
# one equals the RTL, which the direct proof of the placed netlist took too long to show
ci-equivalence:
	$(MAKE) --no-print-directory flow-place
	$(MAKE) --no-print-directory $(FLOW_WORK)/bti_placed.v
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory equivalence-netlists NETLIST=$(FLOW_WORK)/bti_placed.v
