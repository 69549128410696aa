# Layout flow: floorplan to detailed placement with laypnr under ORFS

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_NETLIST ?= $(CURDIR)/build/synth/bti.v
FLOW_SDC     ?= $(CURDIR)/constraints/bti_flow.sdc
FLOW_THREADS ?= 8
FLOW_CONFIG  ?= $(CURDIR)/flow/config.mk
FLOW_SIGNOFF ?= signoff/bti.toml
FLOW_IMAGE   ?= build/layout.png
FLOW_IMAGE_DOC ?= doc/images/layout.png

# Files that the flow settings read besides the netlist and constraints,
# such as a level's kit update; a change redoes the layout from the start
FLOW_INPUTS  ?=
# Hooks of the global placement, global route and detailed route that a level adds
FLOW_GPL_INPUTS ?=
FLOW_GRT_INPUTS ?=
FLOW_DRT_INPUTS ?=
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/bti/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/bti/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/bti/base

# laypnr's tree builder: buffer sizes, slew and skew aims, and the latency
# asked of the macro clock pins built as skew. Its own per-net layer range
# keeps the clock trunk on M5 to M7.
FLOW_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none -max_slew 60 -max_skew 25 -latency_as_skew

# The netlist comes from synthesis, not from the flow's Yosys step: -o keeps
# make from rebuilding the copies, and each stage below is run by its do-
# target once its own inputs change.
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) \
  CTS_ARGS="$(FLOW_CTS_ARGS)" \
  BTI_TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-netlist flow-synth flow-floorplan flow-ci flow-place flow-def flow-timing \
        flow-cts flow-grt flow-route flow-final flow-clocks flow-scaled-timing flow-ir \
        flow-image flow-placement-image flow-classes flow-congestion-map flow-grt-overflow flow-grt-overflow-fail \
        flow-all flow-check flow-check-fail flow-hooks-fail \
        flow-early flow-clean

# Netlist and constraints
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	@mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc flow/sdc_check.tcl $(FLOW_CONFIG) \
                             $(FLOW_INPUTS)
	$(ORFS) do-1_synth

# Floorplan: outline, scan swap and pins, macros, taps, grid
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/scan_swap.tcl flow/pins.tcl
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/macro_check.tcl
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/supply_check.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement: global with the scan stitch, then resizing and detailed. The
# clock tree orders the chains again and rewrites their list, so the
# stitch's own list is kept for the placed netlist.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_procs.tcl $(FLOW_GPL_INPUTS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/scan_chains_placed.txt

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/place_repair.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree: root buffer at the centre, trunk rule, macro taps, then the
# constraints again and the repair, all in the stage's hooks
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_trunk.tcl \
                           flow/scan_order.tcl flow/scan_procs.tcl tools/trunk_layers.tcl tools/flow.mk
	$(ORFS) do-4_1_cts do-4_cts

# Global route with its repair; detailed route and fill cells
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_GRT_INPUTS)
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_DRT_INPUTS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, parasitics and GDS, copied where sign-off reads them
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb flow/upper_layer_rc.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

$(FLOW_WORK)/final/bti.def: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	cp $< $@

$(FLOW_WORK)/final/bti.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# Placed DEF for the floorplan check, the picture and the early sign-off
$(FLOW_WORK)/bti_placed.def: $(FLOW_RESULTS)/3_place.odb scripts/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  DEF_IN=$(FLOW_RESULTS)/3_place.odb DEF_OUT=$@

# Stage targets; synthesis runs first when the flow takes its netlist,
# and keeps the netlist's time stamp when nothing changed
flow-netlist:
	$(if $(filter $(CURDIR)/$(SYNTH_DIR)/bti.v,$(FLOW_NETLIST)),$(MAKE) --no-print-directory synth)

flow-synth: flow-netlist
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: flow-netlist
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/2_floorplan.odb
flow-ci: flow-netlist
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place: flow-netlist
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/3_place.odb
flow-def: flow-place
	$(MAKE) --no-print-directory $(FLOW_WORK)/bti_placed.def

flow-cts: flow-netlist
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_cts.odb
flow-grt: flow-netlist
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_1_grt.odb
flow-route: flow-netlist
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_route.odb
flow-final: flow-netlist
	$(MAKE) --no-print-directory $(FLOW_WORK)/final/bti.def $(FLOW_WORK)/final/bti.gds

# Clock skew and insertion delay by mode and corner, on the final database
flow-clocks: flow-final
	@for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$mode \
	    CLOCK_DB=6_final.odb CLOCK_FLOW_SDC=6_final.sdc CLOCK_MODE=$$mode \
	    CLOCK_SDC=$(CURDIR)/constraints/bti_$$mode.sdc \
	    CLOCK_REPORT=$(FLOW_REPORTS)/clock_report_$$mode.txt > /dev/null || exit 1; \
	  cat $(FLOW_REPORTS)/clock_report_$$mode.txt | sed -n '1,12p'; \
	done

# Routed timing with the kit's wire capacitance and with the kit update's
# (1.10 on M2 to M5, 1.06 on M6 and M7), in the functional mode; the scaled
# rules and layer estimates are those that make kit-update writes
FLOW_SCALED_RULES = $(CURDIR)/$(KIT_UPDATE_DIR)/rcx_patterns_scaled.rules
FLOW_SCALED_LAYER_RC = $(CURDIR)/$(KIT_UPDATE_DIR)/layer_rc_scaled.tcl

flow-scaled-timing: flow-final kit-update
	@for label in kit scaled; do \
	  rules=$$( [ $$label = kit ] && echo $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules || echo $(FLOW_SCALED_RULES) ); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scaled_cap_timing.tcl RUN_LOG_NAME_STEM=timing_$$label \
	    SCALED_LABEL=$$label SCALED_RULES=$$rules SCALED_LAYER_RC=$(FLOW_SCALED_LAYER_RC) \
	    SCALED_SDC=$(CURDIR)/constraints/bti_func.sdc \
	    SCALED_REPORT=$(FLOW_REPORTS)/timing_$$label.txt > /dev/null || exit 1; \
	  sed -n '1,4p' $(FLOW_REPORTS)/timing_$$label.txt; \
	done

# Static drop at sign-off's feed points, in OpenROAD from the final DEF as
# sign-off computes it (laypnr's analysis of the same grid and powers read a
# third less at the queue macros), each corner in a session of its own with
# no corner defined, and the map of the slow corner's drop for
# doc/images (red at 2% of 0.63 V)
FLOW_DIE_SIZE = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *?= *//p' flow/config.mk))
flow-ir: flow-final
	@mkdir -p $(FLOW_WORK)/objects/bumps
	python3 scripts/power_sources.py $(FLOW_WORK)/final/bti.def --die $(FLOW_DIE_SIZE) \
	  --vsrc $(FLOW_WORK)/objects/bumps > /dev/null
	@for corner in slow fast; do \
	  $(ORFS) run OPENROAD_EXE=/usr/local/bin/openroad OPENROAD_ARGS=-no_init \
	    RUN_SCRIPT=$(CURDIR)/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop_$$corner \
	    IR_CORNER=$$corner IR_BUMPS=$(FLOW_WORK)/objects/bumps IR_DEF=$(FLOW_WORK)/final/bti.def \
	    IR_REPORT=$(FLOW_REPORTS)/ir_drop_$$corner.txt > /dev/null || exit 1; \
	done
	cat $(FLOW_REPORTS)/ir_drop_slow.txt $(FLOW_REPORTS)/ir_drop_fast.txt > $(FLOW_REPORTS)/ir_drop.txt
	@grep -E '^(slow|fast)' $(FLOW_REPORTS)/ir_drop.txt
	python3 scripts/drop_map.py $(FLOW_REPORTS)/ir_slow_VDD_voltage.csv $(FLOW_REPORTS)/ir_slow_VSS_voltage.csv \
	  $(FLOW_REPORTS)/ir_drop.png --die $(FLOW_DIE_SIZE) --supply 0.63
	cp $(FLOW_REPORTS)/ir_drop.png doc/images/ir_drop.png

# Slow-corner setup slack of the placed design
flow-timing: flow-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  TIMING_REPORT=$(FLOW_REPORTS)/placed_timing.rpt
	@echo "Report: $(FLOW_REPORTS)/placed_timing.rpt"

# Setup paths near failing, by class, after placement and after global route
flow-classes: flow-grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_place \
	  CLASS_DB=3_place.odb CLASS_SDC=3_place.sdc CLASS_PARASITICS=placement \
	  CLASS_REPORT=$(FLOW_REPORTS)/path_classes_place.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_grt \
	  CLASS_DB=5_1_grt.odb CLASS_SDC=4_cts.sdc CLASS_PARASITICS=global_route \
	  CLASS_REPORT=$(FLOW_REPORTS)/path_classes_grt.txt
	cat $(FLOW_REPORTS)/path_classes_place.txt $(FLOW_REPORTS)/path_classes_grt.txt

# Gcell edges over the adjusted capacity after the global-route stage's last
# route, read from the router's own result lines in the stage's log: a count
# of edges over capacity, or the warning that the route stored no congestion
# marker. A last route that states neither, or a stage that wrote no database
# after it, fails too.
FLOW_GRT_LOG ?= $(FLOW_LOGS)/5_1_grt.log
FLOW_GRT_OVERFLOW = python3 scripts/route_overflow_check.py \
  --route '^global_route( |$$)' --not-route ' -start_incremental' \
  --over 'GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity' \
  --clean 'GRT-1279\] This global route stored no congestion markers' \
  --done '^write_db .*/5_1_grt\.odb$$'
flow-grt-overflow: flow-grt
	$(FLOW_GRT_OVERFLOW) $(FLOW_GRT_LOG)

# The same check on release 1.2's log with four edges over capacity
# (tools/logs/r1p2_grt_4_edges_excerpt.txt), on a copy without its result lines and on
# a copy without its database: it must fail on each
FLOW_GRT_BAD = build/grt_overflow_bad
flow-grt-overflow-fail:
	@mkdir -p $(FLOW_GRT_BAD)
	grep -v 'GRT-9010' tools/logs/r1p2_grt_4_edges_excerpt.txt > $(FLOW_GRT_BAD)/no_result.log
	grep -v '^write_db' tools/logs/r1p2_grt_4_edges_excerpt.txt > $(FLOW_GRT_BAD)/no_database.log
	@missing=""; \
	for case in "tools/logs/r1p2_grt_4_edges_excerpt.txt:^FAIL grt-overflow: 4 gcell edges over capacity after the last global route .*last route at line 8, result at line 9" \
	            "$(FLOW_GRT_BAD)/no_result.log:^FAIL grt-overflow: the last global route states no result" \
	            "$(FLOW_GRT_BAD)/no_database.log:^FAIL grt-overflow: the stage wrote no database after its last route"; do \
	  log=$${case%%:*}; expect=$${case#*:}; \
	  $(FLOW_GRT_OVERFLOW) $$log > $(FLOW_GRT_BAD)/check.log 2>&1; status=$$?; cat $(FLOW_GRT_BAD)/check.log; \
	  grep -q "$$expect" $(FLOW_GRT_BAD)/check.log && test $$status = 1 || missing="$$missing [$$log]"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL: the overflow check did not fail as expected on:$$missing"; exit 1; fi; \
	echo "PASS: the overflow check failed on the log with four edges over capacity and on both cut copies"

# Map of the gcells that the global route left over capacity, on the final
# DEF. The router rewrites its last report with an earlier route's markers
# when the last route has none (GRT-1279), so the report is read only when
# the last route's own lines say that edges exceed the capacity.
FLOW_MACRO_LEFS = $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
FLOW_CONGESTION_MAP ?= $(FLOW_WORK)/congestion.png
flow-congestion-map: flow-final
	@report=$(FLOW_REPORTS)/congestion_post_recover_power.rpt; \
	 last=$$(sed -n '/congestion_post_recover_power/,$$p' $(FLOW_LOGS)/5_1_grt.log); \
	 test -n "$$last" || { echo "FAIL: no last global route in $(FLOW_LOGS)/5_1_grt.log"; exit 1; }; \
	 if ! echo "$$last" | grep -q 'exceed the adjusted capacity'; then \
	   echo "The last global route left no gcell edge over capacity"; \
	   report=$(FLOW_WORK)/no_congestion.rpt; : > $$report; fi; \
	 python3 scripts/congestion_map.py $(FLOW_WORK)/final/bti.def $$report $(FLOW_CONGESTION_MAP) --lef $(FLOW_MACRO_LEFS)

# Picture, drawn by openroad from the DEF
build/placement.png: $(FLOW_WORK)/bti_placed.def scripts/placement_image.tcl
	env QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$(CURDIR)/$@ \
	  $(ORFS) run OPENROAD_EXE=/usr/local/bin/openroad OPENROAD_ARGS=-no_init \
	  RUN_SCRIPT=$(CURDIR)/scripts/placement_image.tcl RUN_LOG_NAME_STEM=placement_image

flow-placement-image: flow-def
	$(MAKE) --no-print-directory build/placement.png

# Layout picture from the final DEF, cut to 64 colours for doc/images
$(FLOW_IMAGE): $(FLOW_WORK)/final/bti.def scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$(CURDIR)/$(basename $@)_full.png \
	  $(ORFS) run OPENROAD_EXE=/usr/local/bin/openroad OPENROAD_ARGS=-no_init \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image
	convert $(basename $@)_full.png -resize 800x -colors 64 PNG8:$@

flow-image: flow-final
	$(MAKE) --no-print-directory $(FLOW_IMAGE)
	cp $(FLOW_IMAGE) $(FLOW_IMAGE_DOC)

# Everything from a clean checkout: synthesis, layout to GDS, the checks,
# the clock report, the timing under the kit update, the drop and the picture
flow-all:
	$(MAKE) --no-print-directory flow-clean
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory flow-check flow-clocks flow-scaled-timing flow-ir flow-image

# Floorplan and scan targets on the placed DEF
flow-check: flow-def
	$(ORFS) run OPENROAD_EXE=/usr/local/bin/openroad \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(FLOW_WORK)/bti_placed.def CHECK_CONFIG=$(FLOW_CONFIG)

# The same check on a bad placement written by tests/cases: it must run to
# the end and fail in each of these sections
FLOW_BAD_SECTIONS = outline utilization macros pins layers scan settings
flow-check-fail:
	@mkdir -p $(FLOW_WORK)
	@rm -f $(FLOW_LOGS)/check_floorplan_bad.log
	python3 tests/cases/floorplan_bad.py $(FLOW_WORK)/floorplan_bad.def
	-$(ORFS) run OPENROAD_EXE=/usr/local/bin/openroad \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_DEF=$(FLOW_WORK)/floorplan_bad.def \
	  CHECK_CONFIG=$(CURDIR)/tests/cases/floorplan_bad.mk
	@log=$(FLOW_LOGS)/check_floorplan_bad.log; missing=""; \
	for section in $(FLOW_BAD_SECTIONS); do \
	  grep -q "^FAIL $$section:" $$log || missing="$$missing $$section"; \
	done; \
	grep -q "^FAIL layers: net .* is wired on M8" $$log || missing="$$missing wire"; \
	grep -q "^Floorplan check: .* failures" $$log || missing="$$missing verdict"; \
	if [ -n "$$missing" ]; then echo "FAIL: the floorplan check did not fail in:$$missing"; exit 1; fi; \
	echo "PASS: the floorplan check failed on the bad placement in every expected section"

# The flow's own checks on bad copies of the floorplan: an unmatched
# constraint, an unconstrained port, a turned macro and a macro off the grid
flow-hooks-fail: flow-floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_hook_cases.tcl RUN_LOG_NAME_STEM=hook_cases

flow-early: flow-def
	signoff run $(FLOW_SIGNOFF) --early $(FLOW_WORK)/bti_placed.def --out $(FLOW_WORK)/signoff_early

flow-clean:
	rm -rf $(FLOW_WORK)
