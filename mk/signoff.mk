# Sign-off of every level from a clean checkout

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-own signoff-bti

signoff: signoff-own signoff-bti

# Own scripts on the final layout: clock report, timing under the kit update's
# wire capacitance, drop analysis, scan shift, reset check and cell counts, then
# the output comparison of the surviving mutants, which is too long for ci
signoff-own:
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory flow-clocks
	$(MAKE) --no-print-directory flow-scaled-timing
	$(MAKE) --no-print-directory flow-ir
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory cell-report NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory mutant-outputs

# The sign-off command on the frozen block
signoff-bti:
	$(MAKE) --no-print-directory flow-final
	signoff run signoff/bti.toml --out build/signoff/bti -j $(SIGNOFF_THREADS)

# Share of each layer in the drop at the macros: the sign-off check's
# analysis again in OpenROAD, with the powers of a sign-off run, one layer
# made ideal at a time
DROP_RUN  ?= build/signoff/bti
DROP_WORK  = $(CURDIR)/build/drop_layers
DROP_LEFS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)

.PHONY: drop-layers
drop-layers:
	@test -f $(DROP_RUN)/power/instances.tsv || { echo "drop-layers: FAIL: no power report of a sign-off run in $(DROP_RUN)"; exit 1; }
	@mkdir -p $(DROP_WORK)
	python3 scripts/power_sources.py $(FLOW_WORK)/final/bti.def --die $(FLOW_DIE_SIZE) --vsrc $(DROP_WORK) > /dev/null
	python3 scripts/drop_powers.py $(DROP_RUN)/power/instances.tsv signoff/bti.limits.toml $(DROP_WORK)/powers.tcl
	env DROP_PLATFORM=$(FLOW_HOME)/platforms/asap7 DROP_LEFS="$(DROP_LEFS)" DROP_DEF=$(FLOW_WORK)/final/bti.def \
	  DROP_POWERS=$(DROP_WORK)/powers.tcl DROP_SUPPLY=0.7 DROP_WORK=$(DROP_WORK) DROP_REPORT=$(DROP_WORK)/drop_layers.tsv \
	  openroad -no_splash -no_init -threads 4 -exit scripts/drop_layers.tcl > $(DROP_WORK)/drop_layers.log 2>&1 \
	  || { tail -5 $(DROP_WORK)/drop_layers.log; echo "drop-layers: FAIL: the analysis stopped"; exit 1; }
	@grep -c . $(DROP_WORK)/drop_layers.tsv > /dev/null || { echo "drop-layers: FAIL: empty report"; exit 1; }
	@awk -F'\t' 'NR > 1 && $$3 ~ /park/' $(DROP_WORK)/drop_layers.tsv
