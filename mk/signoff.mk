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
