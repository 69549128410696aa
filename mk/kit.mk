# Kit update: banned cells with their replacements, and the scaled wire capacitance

FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR ?= build/kit_update
KIT_UPDATE_ARGS = --liberty $(KIT_PLATFORM)/lib/NLDM --corner SS \
  --rules $(KIT_PLATFORM)/rcx_patterns.rules --layer-rc $(KIT_PLATFORM)/setRC.tcl \
  --upper-layer-rc flow/upper_layer_rc.tcl

.PHONY: kit-update kit-update-fail kit-update-doc kit-update-doc-check

kit-update:
	python3 scripts/kit_update.py $(KIT_UPDATE_ARGS) --out $(KIT_UPDATE_DIR)

# A library without an SLVT function, a function that cannot be parsed, drive
# strengths against the tables, rules without M4, estimates without M5 and a
# changed banned list: each must be refused with its own message
kit-update-fail:
	python3 tests/cases/kit_update_bad.py --work build/kit_update_cases

# Banned list of the specification
kit-update-doc:
	python3 scripts/kit_update.py $(KIT_UPDATE_ARGS) --doc doc/specification.rst --write-doc

kit-update-doc-check:
	python3 scripts/kit_update.py $(KIT_UPDATE_ARGS) --doc doc/specification.rst --check-doc
