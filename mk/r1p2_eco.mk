# Release 1.2.1: the slow-atom fix as a functional ECO on release 1.2's routed database

R1P2_ECO_DESIGN = design_r1p2_eco.json
R1P2_ECO_DIR    = build/r1p2_eco
R1P2_ECO_RTL    = $(R1P2_ECO_DIR)/rtl
R1P2_ECO_PATCH  = eco/r1p2/rtl.patch
R1P2_ECO_SOURCES = $(addprefix rtl/r1p1/,bti_park.sv bti_tracker.sv bti_core.sv)

.PHONY: r1p2-eco-rtl

# Patch copies of release 1.1's park, tracker and core. A copy is replaced
# only when its content changes, so that an unchanged patch redoes no stage.
r1p2-eco-rtl:
	@rm -rf $(R1P2_ECO_RTL).new && mkdir -p $(R1P2_ECO_RTL).new $(R1P2_ECO_RTL)
	@cp $(R1P2_ECO_SOURCES) $(R1P2_ECO_RTL).new/
	@patch --quiet --batch -d $(R1P2_ECO_RTL).new -p1 < $(R1P2_ECO_PATCH) \
	  || { echo "r1p2-eco-rtl: FAIL: $(R1P2_ECO_PATCH) does not apply"; exit 1; }
	@for file in $(notdir $(R1P2_ECO_SOURCES)); do \
	  cmp -s $(R1P2_ECO_RTL).new/$$file $(R1P2_ECO_RTL)/$$file \
	    || { cp $(R1P2_ECO_RTL).new/$$file $(R1P2_ECO_RTL)/$$file && echo "r1p2-eco-rtl: patched $$file"; }; \
	done
	@rm -rf $(R1P2_ECO_RTL).new

# Start database: release 1.2 rebuilt at its recorded thread count, checked
# against the digests of its final DEF, GDS and netlist
R1P2_START_THREADS  = 8
R1P2_START_MANIFEST = signoff/r1p2_start.sha256
R1P2_START_VIEWS    = $(R1P2_FLOW)/final/bti.def $(R1P2_FLOW)/final/bti.gds $(R1P2_RESULTS)/6_final.v
R1P2_START_BAD      = build/r1p2_start_bad

.PHONY: r1p2-start r1p2-start-manifest r1p2-start-check-fail

r1p2-start:
	$(MAKE) --no-print-directory flow-r1p2-final FLOW_THREADS=$(R1P2_START_THREADS)
	python3 scripts/frozen_digest.py $(R1P2_START_MANIFEST) $(R1P2_START_VIEWS)

r1p2-start-manifest:
	$(MAKE) --no-print-directory flow-r1p2-final FLOW_THREADS=$(R1P2_START_THREADS)
	python3 scripts/frozen_digest.py --write --target "make r1p2-start-manifest" $(R1P2_START_MANIFEST) $(R1P2_START_VIEWS)

# The same check with one cell of the final DEF moved by a site: it must fail
r1p2-start-check-fail:
	@mkdir -p $(R1P2_START_BAD)
	python3 tests/cases/def_moved.py $(R1P2_FLOW)/final/bti.def $(R1P2_START_BAD)/bti.def
	@if python3 scripts/frozen_digest.py $(R1P2_START_MANIFEST) $(R1P2_START_BAD)/bti.def \
	     $(R1P2_FLOW)/final/bti.gds $(R1P2_RESULTS)/6_final.v; then \
	   echo "FAIL: the start check passed a changed DEF"; exit 1; fi
	@echo "PASS: the start check refused the changed DEF"
