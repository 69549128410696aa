# Release 1.2.1: functional ECO on release 1.2's routed database with laypnr under ORFS

ECO_R1P2_DIR     ?= $(CURDIR)/build/r1p2_eco/eco
ECO_R1P2_FINAL   ?= $(CURDIR)/build/r1p2_eco/final
ECO_R1P2_START   ?= $(CURDIR)/build/r1p2/flow/results/asap7/bti/base/6_final.odb
ECO_R1P2_START_NETLIST ?= $(CURDIR)/build/r1p2/flow/results/asap7/bti/base/6_final.v
ECO_R1P2_CHAINS  ?= $(CURDIR)/build/r1p2/flow/results/asap7/bti/base/scan_chains.txt
ECO_R1P2_OLD     ?= build/r1p2/synth/bti.v
ECO_R1P2_NEW      = $(R1P2_ECO_DIR)/synth/bti.v
ECO_R1P2_THREADS ?= 8

# Placement of the patch: most of a bin that its cells may fill, and the
# bin's edge in rows
ECO_R1P2_DENSITY ?= 0.70
ECO_R1P2_BIN_ROWS ?= 10
ECO_R1P2_PATCH_SHARE ?= 0.07
# Share of a bin that the new registers may take, placed before the rest
ECO_R1P2_REGISTER_SHARE ?= 0.14

# A smaller share in the bins this close to the compare, where the owner
# registers and the repair's buffers overfill the global route. Off: three
# bins at 5% left 28 edges over capacity in place of 141 but hold at FF
# fell to +6.6 ps, under the 10 ps that release 1.2 keeps.
ECO_R1P2_EDGE_BINS ?= 0
ECO_R1P2_EDGE_SHARE ?= 0.05

# Detailed routing holds the wires of every start net but those on M1 or M2
# within this many um of a new cell's pin, which the router may move
ECO_R1P2_PIN_HALO ?= 0.08

# Scan: the longest core chain may exceed the core chains' mean by this share
ECO_R1P2_CHAIN_SPREAD ?= 0.02

# Repair: setup at the flow's margin, hold at release 1.2's; only the
# patch's cells and new buffers may change, so that no start cell moves
ECO_R1P2_SETUP_MARGIN ?= 40
ECO_R1P2_HOLD_MARGIN  ?= 15
# Incremental global-route passes after the repair while edges stay over capacity.
# The count falls unevenly: from 26 edges to none in 17 passes on release 1.2's layout.
ECO_R1P2_OVERFLOW_PASSES ?= 30
ECO_R1P2_SETUP_ARGS   ?= -sequence size,buffer -skip_pin_swap -skip_gate_cloning -skip_last_gasp
ECO_R1P2_HOLD_ARGS    ?= -skip_cell_moves

ECO_R1P2_KIT = $(CURDIR)/build/r1p2/kit
ECO_R1P2_LEF = $(FLOW_HOME)/platforms/asap7/lef
ECO_R1P2_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_R1P2_PATCH_ARGS = $(foreach vt,L SL R,--lef $(ECO_R1P2_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SYNTH_MACROS),--lef $(ECO_R1P2_LEF)/$(macro).lef) \
  $(foreach group,AO OA SIMPLE INVBUF,--lib $(wildcard $(ECO_R1P2_LIB)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz))

ECO_R1P2_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_r1p2.mk \
  BTI_KIT_DIR=$(ECO_R1P2_KIT) \
  WORK_HOME=$(ECO_R1P2_DIR)/flow \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_R1P2_THREADS) \
  SDC_FILE=$(CURDIR)/constraints/r1p2/bti_flow.sdc \
  ECO_DIR=$(ECO_R1P2_DIR) \
  ECO_SCRIPTS=$(CURDIR)/eco/r1p2 \
  ECO_SPLICE=$(CURDIR)/scripts/eco_splice.py \
  ECO_SDC=$(CURDIR)/constraints/r1p2/bti_flow.sdc \
  ECO_PATCH=$(ECO_R1P2_DIR)/patch.txt \
  ECO_CHAINS_IN=$(ECO_R1P2_DIR)/scan_chains_start.txt \
  ECO_DENSITY=$(ECO_R1P2_DENSITY) \
  ECO_BIN_ROWS=$(ECO_R1P2_BIN_ROWS) \
  ECO_PATCH_SHARE=$(ECO_R1P2_PATCH_SHARE) \
  ECO_REGISTER_SHARE=$(ECO_R1P2_REGISTER_SHARE) \
  ECO_EDGE_BINS=$(ECO_R1P2_EDGE_BINS) \
  ECO_EDGE_SHARE=$(ECO_R1P2_EDGE_SHARE) \
  ECO_PIN_HALO=$(ECO_R1P2_PIN_HALO) \
  ECO_OVERFLOW_PASSES=$(ECO_R1P2_OVERFLOW_PASSES) \
  ECO_CHAIN_SPREAD=$(ECO_R1P2_CHAIN_SPREAD) \
  ECO_SETUP_MARGIN=$(ECO_R1P2_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_R1P2_HOLD_MARGIN) \
  ECO_SETUP_ARGS="$(ECO_R1P2_SETUP_ARGS)" \
  ECO_HOLD_ARGS="$(ECO_R1P2_HOLD_ARGS)" \
  GDS_ALLOW_EMPTY="fake.*"

ECO_R1P2_RESULTS = $(ECO_R1P2_DIR)/flow/results/asap7/bti/base
ECO_R1P2_OUTPUTS = $(addprefix $(ECO_R1P2_FINAL)/bti.,def gds v spef)
ECO_R1P2_COMMON  = eco/r1p2/load.tcl flow/config_r1p2.mk constraints/r1p2/bti_flow.sdc constraints/r1p2/bti_func.sdc \
  $(addprefix $(ECO_R1P2_KIT)/,dont_use.txt layer_rc_scaled.tcl rcx_patterns_scaled.rules)

# A stage's stamp holds the digests of its inputs and its settings, and is
# rewritten only when one of them changes, so that a stage is redone only
# for a change of content. The settings are passed as a reference, because
# the repair arguments hold commas.
define eco_r1p2_stamp
	@mkdir -p $(ECO_R1P2_DIR)
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: eco-r1p2 eco-r1p2-synth eco-r1p2-stages eco-r1p2-targets eco-r1p2-targets-fail eco-r1p2-substitute-fail eco-r1p2-scan eco-r1p2-clean FORCE

# New RTL and its synthesis, then the stages from release 1.2's database
eco-r1p2:
	$(MAKE) --no-print-directory eco-r1p2-synth
	$(MAKE) --no-print-directory eco-r1p2-stages
	$(MAKE) --no-print-directory eco-r1p2-targets

eco-r1p2-synth:
	$(MAKE) --no-print-directory r1p2-eco-rtl
	$(MAKE) --no-print-directory kit-r1p2
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(R1P2_ECO_DESIGN) SYNTH_DIR=$(R1P2_ECO_DIR)/synth \
	  SYNTH_DONT_USE=$(R1P2_DIR)/kit/dont_use.txt SYNTH_SDC=constraints/r1p2/bti_func.sdc

eco-r1p2-stages: $(ECO_R1P2_OUTPUTS) $(ECO_R1P2_FINAL)/scan_chains.txt
	@cat $(ECO_R1P2_DIR)/slack.txt $(ECO_R1P2_DIR)/seconds.txt

# Start: release 1.2's database and chain list, copied when their content changes
$(ECO_R1P2_DIR)/0_start.odb: FORCE
	@mkdir -p $(dir $@)
	@cmp -s $(ECO_R1P2_START) $@ || cp $(ECO_R1P2_START) $@
	@cmp -s $(ECO_R1P2_CHAINS) $(ECO_R1P2_DIR)/scan_chains_start.txt || cp $(ECO_R1P2_CHAINS) $(ECO_R1P2_DIR)/scan_chains_start.txt

# Patch: new registers and their cones, from the two synthesized netlists; a
# cone stops at a net proven equal to one that a start cell drives. The changed
# registers keep their start cones, with the bits of eco/r1p2/substitute.txt
# gated where they read them, proven equal to the new netlist.
$(ECO_R1P2_DIR)/patch.stamp: FORCE
	$(call eco_r1p2_stamp,$@,$(ECO_R1P2_OLD) $(ECO_R1P2_NEW) $(R1P2_DEF) $(ECO_R1P2_START_NETLIST) \
	  eco/r1p2/substitute.txt scripts/eco_netlist.py)

$(ECO_R1P2_DIR)/patch.txt: $(ECO_R1P2_DIR)/patch.stamp
	python3 scripts/eco_netlist.py --old $(ECO_R1P2_OLD) --new $(ECO_R1P2_NEW) $(ECO_R1P2_PATCH_ARGS) \
	  --start-def $(R1P2_DEF) --start-netlist $(ECO_R1P2_START_NETLIST) --substitute eco/r1p2/substitute.txt \
	  --patch $@ --list $(ECO_R1P2_DIR)/registers.txt

# Each stage: a database from the one before, by its own script
ECO_R1P2_INPUT_1_patch = $(ECO_R1P2_DIR)/0_start.odb $(ECO_R1P2_DIR)/patch.txt
ECO_R1P2_INPUT_2_place = $(ECO_R1P2_DIR)/1_patch.odb flow/compare_padding.tcl
ECO_R1P2_INPUT_3_clock = $(ECO_R1P2_DIR)/2_place.odb
ECO_R1P2_INPUT_4_scan  = $(ECO_R1P2_DIR)/3_clock.odb
ECO_R1P2_INPUT_5_route = $(ECO_R1P2_DIR)/4_scan.odb
ECO_R1P2_INPUT_6_detail = $(ECO_R1P2_DIR)/5_route.odb
ECO_R1P2_INPUT_7_final = $(ECO_R1P2_DIR)/6_detail.odb scripts/eco_splice.py
ECO_R1P2_SETTINGS_1_patch =
ECO_R1P2_SETTINGS_2_place = $(ECO_R1P2_DENSITY) $(ECO_R1P2_BIN_ROWS) $(ECO_R1P2_PATCH_SHARE) $(ECO_R1P2_REGISTER_SHARE) \
  $(ECO_R1P2_EDGE_BINS) $(ECO_R1P2_EDGE_SHARE)
ECO_R1P2_SETTINGS_3_clock =
ECO_R1P2_SETTINGS_4_scan  = $(ECO_R1P2_CHAIN_SPREAD)
ECO_R1P2_SETTINGS_5_route = $(ECO_R1P2_SETUP_MARGIN) $(ECO_R1P2_HOLD_MARGIN) $(ECO_R1P2_SETUP_ARGS) \
  $(ECO_R1P2_HOLD_ARGS) $(ECO_R1P2_OVERFLOW_PASSES) $(ECO_R1P2_THREADS)
ECO_R1P2_SETTINGS_6_detail = $(ECO_R1P2_PIN_HALO) $(ECO_R1P2_THREADS)
# Detailed routing may try again, each time with the held nets that were in
# violations left free
ECO_R1P2_TRIES_6_detail = 3
ECO_R1P2_SETTINGS_7_final =

define eco_r1p2_stage
$(ECO_R1P2_DIR)/$(1).stamp: FORCE $(ECO_R1P2_INPUT_$(1))
	$$(call eco_r1p2_stamp,$$@,$(ECO_R1P2_INPUT_$(1)) eco/r1p2/$(2).tcl $(ECO_R1P2_COMMON),$$(ECO_R1P2_SETTINGS_$(1)))

$(ECO_R1P2_DIR)/$(1).odb: $(ECO_R1P2_DIR)/$(1).stamp
	@rm -f $(ECO_R1P2_DIR)/$(2)_free_extra.txt
	@try=1; until $$(ECO_R1P2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/r1p2/$(2).tcl RUN_LOG_NAME_STEM=eco_$(1)_$$$$try \
	  ECO_DB_IN=$(firstword $(ECO_R1P2_INPUT_$(1))); do \
	  test -s $(ECO_R1P2_DIR)/$(2)_free_extra.txt && test $$$$try -lt $(or $(ECO_R1P2_TRIES_$(1)),1) \
	    || { echo "FAIL: stage $(1) failed after $$$$try tries"; exit 1; }; \
	  try=$$$$((try + 1)); echo "ECO: stage $(1), try $$$$try"; done
	@test $$@ -nt $$< || { echo "FAIL: stage $(1) wrote no new $$@"; exit 1; }
endef
$(foreach stage,1_patch 2_place 3_clock 4_scan 5_route 6_detail 7_final,\
  $(eval $(call eco_r1p2_stage,$(stage),$(word 2,$(subst _, ,$(stage))))))

# GDS: the flow's merge of the final DEF with the cells' layouts
$(ECO_R1P2_RESULTS)/6_final.gds: $(ECO_R1P2_DIR)/7_final.odb
	$(ECO_R1P2_ORFS) do-gds

$(ECO_R1P2_FINAL)/bti.%: $(ECO_R1P2_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $(ECO_R1P2_RESULTS)/6_final.$* $@

$(ECO_R1P2_FINAL)/scan_chains.txt: $(ECO_R1P2_DIR)/4_scan.odb
	@mkdir -p $(dir $@)
	cp $(ECO_R1P2_DIR)/scan_chains.txt $@

# Targets of the change on the final DEF: no start cell moved, cells removed
# only from the changed cones, start nets rerouted under 5% of the block's
eco-r1p2-targets: $(ECO_R1P2_FINAL)/bti.def
	python3 scripts/eco_targets.py $(R1P2_DEF) $(ECO_R1P2_FINAL)/bti.def --removed $(ECO_R1P2_DIR)/removed_cells.txt

# The same check on a copy of the final DEF with one start cell moved by a
# site: it must fail on it
eco-r1p2-targets-fail: $(ECO_R1P2_FINAL)/bti.def
	@mkdir -p $(ECO_R1P2_DIR)/bad
	python3 tests/cases/def_moved.py $(ECO_R1P2_FINAL)/bti.def $(ECO_R1P2_DIR)/bad/bti.def "^(FILLER|DECAP|TAPCELL)"
	@python3 scripts/eco_targets.py $(R1P2_DEF) $(ECO_R1P2_DIR)/bad/bti.def --removed $(ECO_R1P2_DIR)/removed_cells.txt \
	  > $(ECO_R1P2_DIR)/targets_fail.log 2>&1; echo $$? > $(ECO_R1P2_DIR)/targets_fail.exit; cat $(ECO_R1P2_DIR)/targets_fail.log
	@grep -q "^FAIL start cells moved: 1 " $(ECO_R1P2_DIR)/targets_fail.log \
	  && test "$$(cat $(ECO_R1P2_DIR)/targets_fail.exit)" = 1 \
	  || { echo "FAIL: the target check passed a start cell that moved"; exit 1; }
	@echo "PASS: the target check refused a start cell that moved"

# The netlist patch with the state bits gated by another new register of the
# entry (tests/cases/substitute_bad.txt): the proof of the gated cones must fail
eco-r1p2-substitute-fail:
	@mkdir -p $(ECO_R1P2_DIR)/substitute_bad
	@python3 scripts/eco_netlist.py --old $(ECO_R1P2_OLD) --new $(ECO_R1P2_NEW) $(ECO_R1P2_PATCH_ARGS) \
	  --start-def $(R1P2_DEF) --start-netlist $(ECO_R1P2_START_NETLIST) --substitute tests/cases/substitute_bad.txt \
	  --patch $(ECO_R1P2_DIR)/substitute_bad/patch.txt > $(ECO_R1P2_DIR)/substitute_bad/patch.log 2>&1; \
	  echo $$? > $(ECO_R1P2_DIR)/substitute_bad/exit; tail -3 $(ECO_R1P2_DIR)/substitute_bad/patch.log
	@grep -q "^FAIL: the gated start cones are not proven equal" $(ECO_R1P2_DIR)/substitute_bad/patch.log \
	  && test "$$(cat $(ECO_R1P2_DIR)/substitute_bad/exit)" = 1 \
	  || { echo "FAIL: the netlist patch took a wrong gating of the state bits"; exit 1; }
	@echo "PASS: the netlist patch refused a wrong gating of the state bits"

# Scan shift through the ECO's chains on its final netlist
eco-r1p2-scan: $(ECO_R1P2_FINAL)/scan_chains.txt $(ECO_R1P2_FINAL)/bti.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_R1P2_FINAL)/bti.v \
	  SCAN_CHAIN_LIST=$(ECO_R1P2_FINAL)/scan_chains.txt SCAN_DIR=build/r1p2_eco/scan

eco-r1p2-clean:
	rm -rf $(ECO_R1P2_DIR) $(ECO_R1P2_FINAL)
