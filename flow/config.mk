# Flow settings for bti on asap7

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = bti
export DESIGN_NICKNAME = bti
export PLATFORM        = asap7

# Netlist and constraints, checked as they are read
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/bti.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/bti_flow.sdc
export POST_SYNTH_TCL       = $(FLOW_DIR)/sdc_check.tcl

# Libraries: threshold voltages (the first gives taps, ties and fillers),
# macros, corners
export ASAP7_USE_VT ?= LVT RVT SLVT
BTI_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(BTI_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BTI_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: 2:1 die at half utilization, scan swap, pins
export DIE_AREA           ?= 0 0 243.00 121.50
export CORE_AREA          ?= 1.08 1.08 241.92 120.42
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export BTI_SCAN_CHAINS     = 8

# Macros: keep-out around each, and the channel in front of its pins for
# routing and one hold buffer per input
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export BTI_MACRO_CHANNEL    = 8.64

# Supply bumps of the drop analysis (scripts/power_sources.py), which the
# queue macros are placed by
export BTI_BUMP_PITCH = 25.0
export BTI_BUMP_PAD   = 16.0

# Taps and power grid
export TAPCELL_TCL  = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# Placement, with the scan stitch after global placement
export PLACE_DENSITY          ?= 0.62
export GPL_TIMING_DRIVEN      ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export TNS_END_PERCENT        ?= 100
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export BTI_SCAN_BUFFER         = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
export POST_RESIZE_TCL         = $(FLOW_DIR)/place_repair.tcl

# Clock tree: root at the core centre, trunk rule and early macro clocks
# (the tree builder's own options are set with the tools). The hook reads
# the constraints again once the tree stands, so that the port budgets
# follow it, and repairs timing then; the stage's own repair is off.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export FLOW_DIR
export BTI_SDC_FILE           = $(SDC_FILE)

# Repair margins: 40 ps of setup at the slow corner, kept for the kit
# update's wire capacitance, and some hold at the fast corner
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 10

# Routing layers: signals M2 to M7, supply on M8 and M9
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Global route keeps the trunk on its layers
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_trunk.tcl

# Final report and GDS: the fakeram macros have no layout in the platform
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/upper_layer_rc.tcl
export GDS_ALLOW_EMPTY      = fake.*

# Threads
export NUM_CORES ?= 8
