# Release 1.2: the 1 GHz grade of release 1.1 on the updated kit

R1P2_DESIGN  = design_r1p2.json
R1P2_DIR     = build/r1p2
R1P2_KIT     = $(CURDIR)/$(R1P2_DIR)/kit
R1P2_FLOW    = $(CURDIR)/$(R1P2_DIR)/flow
R1P2_RESULTS = $(R1P2_FLOW)/results/asap7/bti/base
R1P2_DEF     = $(R1P2_FLOW)/final/bti.def
R1P2_NETLIST = $(R1P2_RESULTS)/6_final.v
R1P2_SIGNOFF = signoff/bti_r1p2.toml
R1P2_CONFIG  = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["config"])' $(R1P2_DESIGN))

# The kit update's files that the level reads, copied into its own folder
# only when their content changes, so that a new make kit-update redoes
# no stage
R1P2_KIT_FILES = banned_cells.txt dont_use.txt layer_rc_scaled.tcl rcx_patterns_scaled.rules
R1P2_FLOW_INPUTS = $(addprefix $(CURDIR)/flow/,config.mk kit_dont_use.tcl kit_update_rc.tcl upper_layer_rc.tcl) \
  $(CURDIR)/constraints/r1p2/bti_func.sdc \
  $(addprefix $(R1P2_KIT)/,dont_use.txt layer_rc_scaled.tcl rcx_patterns_scaled.rules)

# The released targets' settings for this level
R1P2_VARS = DESIGN_JSON=$(R1P2_DESIGN) SYNTH_DIR=$(R1P2_DIR)/synth SYNTH_DONT_USE=$(R1P2_DIR)/kit/dont_use.txt \
  SYNTH_SDC=constraints/r1p2/bti_func.sdc FLOW_SDC=$(CURDIR)/constraints/r1p2/bti_flow.sdc \
  EQUIVALENCE_DIR=$(R1P2_DIR)/equivalence FLOW_WORK=$(R1P2_FLOW) FLOW_NETLIST=$(CURDIR)/$(R1P2_DIR)/synth/bti.v \
  FLOW_CONFIG=$(CURDIR)/$(R1P2_CONFIG) FLOW_INPUTS="$(R1P2_FLOW_INPUTS)" FLOW_SIGNOFF=$(R1P2_SIGNOFF) \
  FLOW_GPL_INPUTS="$(CURDIR)/flow/gate_place.tcl $(CURDIR)/flow/compare_padding.tcl" FLOW_GRT_INPUTS=$(CURDIR)/flow/route_prepare.tcl FLOW_DRT_INPUTS=$(CURDIR)/flow/route_hold.tcl FLOW_IMAGE=$(R1P2_DIR)/layout.png FLOW_IMAGE_DOC=doc/images/layout_r1p2.png CI_DIR=$(R1P2_DIR)/ci

.PHONY: kit-r1p2 synth-r1p2 banned-r1p2 banned-r1p2-fail cell-report-r1p2 scan-shift-r1p2 \
        xcheck-r1p2 equivalence-r1p2 check-r1p2 r1p2-power-sources

# Kit update, then the level's copy of it
kit-r1p2:
	$(MAKE) --no-print-directory kit-update
	@mkdir -p $(R1P2_KIT)
	@for file in $(R1P2_KIT_FILES); do \
	  cmp -s $(KIT_UPDATE_DIR)/$$file $(R1P2_KIT)/$$file \
	    || { cp $(KIT_UPDATE_DIR)/$$file $(R1P2_KIT)/$$file && echo "kit-r1p2: took $$file"; } || exit 1; \
	done

# Synthesis with the banned cells barred, into build/r1p2/synth
synth-r1p2: kit-r1p2
	$(MAKE) --no-print-directory synth $(R1P2_VARS)

# Flow stages into build/r1p2/flow: flow-r1p2-place, flow-r1p2-final,
# flow-r1p2-check, flow-r1p2-image and the others of the released flow
flow-r1p2-%: kit-r1p2
	$(MAKE) --no-print-directory flow-$* $(R1P2_VARS)

# Own checks on the final layout
R1P2_BANNED_DEF     ?= $(R1P2_DEF)
R1P2_BANNED_NETLIST ?= $(R1P2_NETLIST)
R1P2_BANNED_BAD      = $(R1P2_DIR)/banned_bad

# No banned cell in the layout, its netlist or the synthesized netlist
banned-r1p2:
	python3 scripts/banned_check.py --banned $(R1P2_KIT)/banned_cells.txt --def $(R1P2_BANNED_DEF) \
	  --netlist $(R1P2_BANNED_NETLIST) --netlist $(R1P2_DIR)/synth/bti.v

# The same check on copies of the layout and its netlist with one banned
# cell planted, written by tests/cases: it must fail on both
banned-r1p2-fail:
	@mkdir -p $(R1P2_BANNED_BAD)
	python3 tests/cases/banned_bad.py --def $(R1P2_BANNED_DEF) --netlist $(R1P2_BANNED_NETLIST) \
	  --banned $(R1P2_KIT)/banned_cells.txt --out $(R1P2_BANNED_BAD)
	@python3 scripts/banned_check.py --banned $(R1P2_KIT)/banned_cells.txt --def $(R1P2_BANNED_BAD)/layout.def \
	  --netlist $(R1P2_BANNED_BAD)/netlist.v > $(R1P2_BANNED_BAD)/check.log 2>&1; \
	 echo $$? > $(R1P2_BANNED_BAD)/check.exit; cat $(R1P2_BANNED_BAD)/check.log
	@missing=""; \
	for line in "^FAIL def: 1 banned instances" "^FAIL netlist: 1 banned instances" "^Banned check: 2 failures$$"; do \
	  grep -q "$$line" $(R1P2_BANNED_BAD)/check.log || missing="$$missing [$$line]"; \
	done; \
	test "$$(cat $(R1P2_BANNED_BAD)/check.exit)" = 1 || missing="$$missing [exit 1]"; \
	if [ -n "$$missing" ]; then echo "FAIL: the banned-cell check did not fail as expected:$$missing"; exit 1; fi; \
	echo "PASS: the banned-cell check failed on the planted cell in the layout and the netlist"

cell-report-r1p2:
	$(MAKE) --no-print-directory cell-report NETLIST=$(R1P2_NETLIST) SYNTH_DIR=$(R1P2_DIR)/synth

scan-shift-r1p2:
	$(MAKE) --no-print-directory scan-shift $(R1P2_VARS) SCAN_NETLIST=$(R1P2_NETLIST) SCAN_DIR=$(R1P2_DIR)/scan

# Control outputs known after each reset, on the grade's RTL and synthesized netlist
xcheck-r1p2: synth-r1p2
	$(MAKE) --no-print-directory xcheck $(R1P2_VARS) XCHECK_NETLIST=$(R1P2_DIR)/synth/bti.v XCHECK_DIR=$(R1P2_DIR)/xcheck

# The synthesized netlist against the RTL of design_r1p2.json, and the
# placed netlist against the synthesized one
equivalence-r1p2: kit-r1p2
	$(MAKE) --no-print-directory ci-equivalence $(R1P2_VARS)

# Every own check of the final layout: no gcell edge over capacity after the
# last global route, banned cells, SLVT share, floorplan, scan shift, reset
# check and equivalence
check-r1p2:
	$(MAKE) --no-print-directory flow-r1p2-final
	$(MAKE) --no-print-directory flow-r1p2-grt-overflow
	$(MAKE) --no-print-directory flow-grt-overflow-fail
	$(MAKE) --no-print-directory banned-r1p2
	$(MAKE) --no-print-directory banned-r1p2-fail
	$(MAKE) --no-print-directory cell-report-r1p2
	$(MAKE) --no-print-directory flow-r1p2-check
	$(MAKE) --no-print-directory scan-shift-r1p2
	$(MAKE) --no-print-directory xcheck-r1p2
	$(MAKE) --no-print-directory equivalence-r1p2

# Supply bumps of the level's layout for its sign-off
signoff/bti_r1p2_power.toml: $(R1P2_DEF) scripts/power_sources.py
	{ echo "# Generated by scripts/power_sources.py from the final DEF of release 1.2 (make r1p2-power-sources)"; \
	  echo "[power]"; \
	  python3 scripts/power_sources.py $< --die $(FLOW_DIE_SIZE); } > $@.new
	mv $@.new $@

r1p2-power-sources:
	$(MAKE) --no-print-directory -W $(R1P2_DEF) signoff/bti_r1p2_power.toml
