# Flow settings for bti release 1.2, the 1 GHz grade, on the updated kit

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Kit update: the level's copy of what make kit-update writes
BTI_KIT_DIR ?= $(PROJECT_ROOT)/build/r1p2/kit
ifeq ($(wildcard $(BTI_KIT_DIR)/dont_use.txt),)
  $(error No kit update in $(BTI_KIT_DIR): make kit-r1p2 copies it there)
endif

# Banned cells, barred at every step that adds or resizes cells. The
# platform's plain assignment would replace this list, so it is overridden
# and the platform's own bars are repeated in it.
override export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  $(shell sed -e '/^\#/d' $(BTI_KIT_DIR)/dont_use.txt)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/kit_dont_use.tcl

# Layer estimates and extraction with the update's wire capacitance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/kit_update_rc.tcl
export BTI_LAYER_RC          = $(BTI_KIT_DIR)/layer_rc_scaled.tcl
override export RCX_RULES   := $(BTI_KIT_DIR)/rcx_patterns_scaled.rules

# Tracker compare padded in placement; clock gates moved beside their
# registers after global placement, before the scan stitch
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/compare_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gate_place.tcl

# Scan chains ordered by clock gate, then by leaf, once the tree stands
export BTI_SCAN_GATE_GROUPS = 1

# Hold repaired to 15 ps at the fast corner, so that the routed layout keeps
# the 10 ps that the repair aims at
export HOLD_SLACK_MARGIN = 15

# Global route keeps the trunk on its layers, keeps less in reserve on M4
# to M7 and routes around the queue macros
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl

# Placement spreads the dense clusters a little further: the last gcells over
# capacity lay inside clusters packed to the target, with free area between them
export PLACE_DENSITY = 0.60

# Hold repaired again on the extracted routed layout: each endpoint short of
# 15 ps at the fast corner gets a buffer in front of it, unless it has less
# than 60 ps of setup at the slow corner, and its nets are routed again
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_hold.tcl
export BTI_ROUTED_HOLD_MARGIN = 15
export BTI_ROUTED_HOLD_SETUP  = 60
export BTI_ROUTED_HOLD_CELL   = BUFx2_ASAP7_75t_R
