# Kit update ECO on the frozen block with laypnr under ORFS

ECO_DIR        ?= $(CURDIR)/build/eco
KIT_DIR        ?= $(CURDIR)/build/kit_update
ECO_START      ?= $(CURDIR)/build/flow/results/asap7/bti/base/6_final.odb
ECO_THREADS    ?= 3
ECO_KIT_TARGET ?= kit-update

# Outputs on a path with less setup slack than this (ps) take the next
# SLVT drive; all others the same drive in LVT
ECO_SLVT_SLACK ?= 150

# Repair: margins in ps, and the moves that laypnr may make. Sizing, a
# change of threshold voltage and new buffers serve; pin swaps, clones,
# rebuilt logic and cell moves would touch cells that the ECO keeps.
ECO_SETUP_MARGIN ?= 30
ECO_HOLD_MARGIN  ?= 3
ECO_DESIGN_ARGS  ?=
ECO_SETUP_ARGS   ?= -sequence size,vt_swap,buffer -skip_pin_swap -skip_gate_cloning -skip_remap -skip_last_gasp
ECO_HOLD_ARGS    ?= -skip_cell_moves

# Rounds of repair and route after the first, while the routed block misses
ECO_REPAIR_ROUNDS ?= 2

ECO_KIT_FILES = $(addprefix $(KIT_DIR)/,banned_cells.txt banned_cells.json dont_use.txt \
  rcx_patterns_scaled.rules layer_rc_scaled.tcl)
ECO_COMMON    = eco/load.tcl $(ECO_KIT_FILES) constraints/bti_flow.sdc constraints/bti_func.sdc tools/eco.mk

ECO_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ECO_DIR)/flow \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  SDC_FILE=$(CURDIR)/constraints/bti_flow.sdc \
  ECO_DIR=$(ECO_DIR) \
  ECO_SCRIPTS=$(CURDIR)/eco \
  ECO_BANNED=$(KIT_DIR)/banned_cells.txt \
  ECO_DONT_USE=$(KIT_DIR)/dont_use.txt \
  ECO_REPLACEMENTS=$(ECO_DIR)/replacements.tsv \
  ECO_RULES=$(KIT_DIR)/rcx_patterns_scaled.rules \
  ECO_LAYER_RC=$(KIT_DIR)/layer_rc_scaled.tcl \
  ECO_SDC=$(CURDIR)/constraints/bti_flow.sdc \
  ECO_SLVT_SLACK=$(ECO_SLVT_SLACK) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_DESIGN_ARGS="$(ECO_DESIGN_ARGS)" \
  ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" \
  ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
  ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
  GDS_ALLOW_EMPTY="fake.*"

.PHONY: eco eco-stages eco-patch eco-cells eco-clean

# Kit update first, then the stages from the frozen database
eco:
	$(if $(ECO_KIT_TARGET),$(MAKE) --no-print-directory $(ECO_KIT_TARGET))
	$(MAKE) --no-print-directory eco-stages

ECO_RESULTS = $(ECO_DIR)/flow/results/asap7/bti/base
ECO_FINAL   = $(addprefix $(ECO_DIR)/final/bti_eco.,def gds v spef)

eco-stages: $(ECO_FINAL)
	$(MAKE) --no-print-directory eco-patch
	@cat $(ECO_DIR)/slack.txt $(ECO_DIR)/seconds.txt

# Replacement of each banned cell, from the kit update
$(ECO_DIR)/replacements.tsv: $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/banned_cells.json scripts/eco_replacements.py
	@mkdir -p $(ECO_DIR)
	python3 scripts/eco_replacements.py $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/banned_cells.json --out $@

# Swap: each banned instance for an allowed cell of its function
$(ECO_DIR)/1_swap.odb: $(ECO_START) $(ECO_DIR)/replacements.tsv eco/swap.tcl $(ECO_COMMON)
	rm -f $(ECO_DIR)/slack.txt $(ECO_DIR)/seconds.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/swap.tcl RUN_LOG_NAME_STEM=eco_1_swap ECO_DB_IN=$(ECO_START)

# Repair: setup, hold, slew and load under the scaled extraction
$(ECO_DIR)/2_repair.odb: $(ECO_DIR)/1_swap.odb eco/repair.tcl $(ECO_COMMON)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_2_repair ECO_DB_IN=$<

# Route: the repair's nets again, incrementally, then fillers; DEF,
# netlist and parasitics for sign-off
$(ECO_DIR)/3_route.odb: $(ECO_DIR)/2_repair.odb eco/route.tcl $(ECO_COMMON)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route ECO_DB_IN=$<

# GDS: the flow's merge of the DEF with the cells' layouts; the fakeram
# macros have none
$(ECO_RESULTS)/6_final.gds: $(ECO_DIR)/3_route.odb
	$(ECO_ORFS) do-gds

$(ECO_DIR)/final/bti_eco.%: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $(ECO_RESULTS)/6_final.$* $@

# Instance lists of the frozen database and of each step's
$(ECO_DIR)/cells/frozen.tsv: $(ECO_START) eco/cells.tcl
	@mkdir -p $(dir $@)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/cells.tcl RUN_LOG_NAME_STEM=eco_cells_frozen \
	  ECO_DB_IN=$< ECO_CELLS_OUT=$@ > /dev/null

$(ECO_DIR)/cells/%.tsv: $(ECO_DIR)/%.odb eco/cells.tcl
	@mkdir -p $(dir $@)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/cells.tcl RUN_LOG_NAME_STEM=eco_cells_$* \
	  ECO_DB_IN=$< ECO_CELLS_OUT=$@ > /dev/null

ECO_CELL_LISTS = $(addprefix $(ECO_DIR)/cells/,frozen.tsv 1_swap.tsv 2_repair.tsv 3_route.tsv)
eco-cells: $(ECO_CELL_LISTS)

# Patch files of each step and of the whole ECO, committed in eco/
eco-patch: eco-cells
	python3 scripts/eco_patch.py $(ECO_DIR)/cells/frozen.tsv $(ECO_DIR)/cells/1_swap.tsv \
	  --out eco/swap.patch --title "swap, frozen database to 1_swap.odb"
	python3 scripts/eco_patch.py $(ECO_DIR)/cells/1_swap.tsv $(ECO_DIR)/cells/2_repair.tsv \
	  --out eco/repair.patch --title "repair, 1_swap.odb to 2_repair.odb"
	python3 scripts/eco_patch.py $(ECO_DIR)/cells/2_repair.tsv $(ECO_DIR)/cells/3_route.tsv \
	  --out eco/route.patch --title "route, 2_repair.odb to 3_route.odb"
	python3 scripts/eco_patch.py $(ECO_DIR)/cells/frozen.tsv $(ECO_DIR)/cells/3_route.tsv \
	  --out eco/total.patch --title "whole ECO, frozen database to 3_route.odb"

eco-clean:
	rm -rf $(ECO_DIR)

# Layout picture of the ECO, drawn by openroad from its final DEF as for the frozen block
build/layout_eco.png: $(ECO_DIR)/final/bti_eco.def scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$(CURDIR)/build/layout_eco_full.png \
	  $(ORFS) run OPENROAD_EXE=/usr/local/bin/openroad OPENROAD_ARGS=-no_init \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image_eco
	convert build/layout_eco_full.png -resize 800x -colors 64 PNG8:$@

.PHONY: eco-image
eco-image:
	$(MAKE) --no-print-directory build/layout_eco.png
	cp build/layout_eco.png doc/images/layout_eco.png
