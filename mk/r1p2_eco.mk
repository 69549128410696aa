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
