# Flow settings for bti release 1.1 on the updated kit

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Kit update: the level's copy of what make kit-update writes
BTI_KIT_DIR ?= $(PROJECT_ROOT)/build/r1p1/kit
ifeq ($(wildcard $(BTI_KIT_DIR)/dont_use.txt),)
  $(error No kit update in $(BTI_KIT_DIR): make kit-r1p1 copies it there)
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
