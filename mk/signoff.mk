# Sign-off of every level from a clean checkout

SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS   ?= --release

.PHONY: signoff signoff-own signoff-bti signoff-r1p1 signoff-r1p2 signoff-r1p2-eco

# Every level with the release bars, which compare each run with its figures
# in runs/signoff.csv (written by a run of its own with --record)
signoff: signoff-own signoff-bti signoff-eco signoff-r1p1 signoff-r1p2 signoff-r1p2-eco

# Own scripts on the final layout: the frozen block's digests, clock report, timing under the kit update's
# wire capacitance, drop analysis, scan shift, reset check and cell counts, then
# the output comparison of the surviving mutants, which is too long for ci
signoff-own:
	$(MAKE) --no-print-directory frozen
	$(MAKE) --no-print-directory frozen-check-fail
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
	signoff run signoff/bti.toml $(SIGNOFF_FLAGS) --out build/signoff/bti -j $(SIGNOFF_THREADS)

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

# The kit update's ECO: own checks on its layout, then the sign-off command.
# The count of changed cells is compared with sign-off's, so it runs last.
ECO_NETLIST        = $(ECO_DIR)/final/bti_eco.v
ECO_SIGNOFF        = build/signoff/bti_eco
ECO_SIGNOFF_REPORT ?= $(ECO_SIGNOFF)/report.json

.PHONY: signoff-eco eco-check eco-check-fail

signoff-eco:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-check-fail
	$(MAKE) --no-print-directory cell-report NETLIST=$(ECO_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_DIR=build/scan_eco
	signoff run signoff/bti_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) -j $(SIGNOFF_THREADS); status=$$?; \
	  $(MAKE) --no-print-directory eco-check || status=1; \
	  exit $$status

# No banned cell, changed cells within the limit and as sign-off counts
# them, macros where they were
eco-check: eco-cells
	python3 scripts/eco_check.py --frozen $(ECO_DIR)/cells/frozen.tsv --eco $(ECO_DIR)/cells/3_route.tsv \
	  --netlist $(ECO_NETLIST) --banned $(KIT_DIR)/banned_cells.txt --signoff $(ECO_SIGNOFF_REPORT)

# The same check on bad copies written by tests/cases: a banned cell in
# database and netlist, a tenth of the cells moved, a macro moved and one
# turned, and sign-off figures of no change. It must fail in each.
ECO_BAD_LINES = "^FAIL banned: .* in the database" "^FAIL banned: .* in the netlist" \
  "^FAIL changes: [0-9]* changed" "^FAIL changes: sign-off's" "^ECO check: 3 failures$$"
eco-check-fail: eco-cells
	@mkdir -p $(ECO_DIR)/bad
	python3 tests/cases/eco_bad.py --eco $(ECO_DIR)/cells/3_route.tsv --netlist $(ECO_NETLIST) \
	  --banned $(KIT_DIR)/banned_cells.txt --out $(ECO_DIR)/bad
	@python3 scripts/eco_check.py --frozen $(ECO_DIR)/cells/frozen.tsv --eco $(ECO_DIR)/bad/eco.tsv \
	  --netlist $(ECO_DIR)/bad/eco.v --banned $(KIT_DIR)/banned_cells.txt --signoff $(ECO_DIR)/bad/report.json \
	  > $(ECO_DIR)/bad/check.log 2>&1; echo $$? > $(ECO_DIR)/bad/check.exit; cat $(ECO_DIR)/bad/check.log
	@missing=""; \
	for line in $(ECO_BAD_LINES); do grep -q "$$line" $(ECO_DIR)/bad/check.log || missing="$$missing [$$line]"; done; \
	test "$$(grep -c '^FAIL macros: macro .* was ' $(ECO_DIR)/bad/check.log)" = 2 || missing="$$missing [two macros]"; \
	test "$$(cat $(ECO_DIR)/bad/check.exit)" = 1 || missing="$$missing [exit 1]"; \
	if [ -n "$$missing" ]; then echo "FAIL: the ECO check did not fail as expected:$$missing"; exit 1; fi; \
	echo "PASS: the ECO check failed on the bad copies in every section"

# Supply bumps of the ECO's layout for its sign-off, as for the frozen block
signoff/bti_eco_power.toml: $(ECO_DIR)/final/bti_eco.def scripts/power_sources.py
	{ echo "# Generated by scripts/power_sources.py from the ECO's final DEF (make eco-power-sources)"; \
	  echo "[power]"; \
	  python3 scripts/power_sources.py $< --die $(FLOW_DIE_SIZE); } > $@.new
	mv $@.new $@

.PHONY: eco-power-sources
eco-power-sources:
	$(MAKE) --no-print-directory -W $(ECO_DIR)/final/bti_eco.def signoff/bti_eco_power.toml

# The frozen block: the layout at the pinned thread count, checked against
# the digests of the frozen database's DEF, GDS and netlist
FROZEN_THREADS  = 8
FROZEN_MANIFEST = signoff/frozen.sha256
FROZEN_VIEWS    = $(FLOW_WORK)/final/bti.def $(FLOW_WORK)/final/bti.gds $(FLOW_RESULTS)/6_final.v

.PHONY: frozen frozen-manifest frozen-check-fail
frozen:
	$(MAKE) --no-print-directory flow-final FLOW_THREADS=$(FROZEN_THREADS)
	python3 scripts/frozen_digest.py $(FROZEN_MANIFEST) $(FROZEN_VIEWS)

frozen-manifest:
	$(MAKE) --no-print-directory flow-final FLOW_THREADS=$(FROZEN_THREADS)
	python3 scripts/frozen_digest.py --write $(FROZEN_MANIFEST) $(FROZEN_VIEWS)

# The same check against a manifest with one digest changed: it must fail
frozen-check-fail:
	@mkdir -p build/frozen_bad
	python3 tests/cases/frozen_bad.py $(FROZEN_MANIFEST) build/frozen_bad/frozen.sha256
	@if python3 scripts/frozen_digest.py build/frozen_bad/frozen.sha256 $(FROZEN_VIEWS); then \
	  echo "FAIL: the frozen check passed a changed digest"; exit 1; fi
	@echo "PASS: the frozen check refused the changed digest"

# Release 1.1: its layout from synthesis, its own checks, then the sign-off command
signoff-r1p1:
	$(MAKE) --no-print-directory check-r1p1
	$(MAKE) --no-print-directory bench-figures
	signoff run $(R1P1_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/bti_r1p1 -j $(SIGNOFF_THREADS)

# Release 1.2: its layout from synthesis, its own checks, the benches'
# figures, then the sign-off command
signoff-r1p2:
	$(MAKE) --no-print-directory check-r1p2
	$(MAKE) --no-print-directory bench-figures-r1p2
	signoff run $(R1P2_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/bti_r1p2 -j $(SIGNOFF_THREADS)

# Release 1.2.1: release 1.2's database checked against the start manifest,
# with the check's failing case, then the ECO on it, its own checks, the
# benches' figures and the sign-off command
signoff-r1p2-eco:
	$(MAKE) --no-print-directory r1p2-start
	$(MAKE) --no-print-directory r1p2-start-check-fail
	$(MAKE) --no-print-directory check-r1p2-eco
	$(MAKE) --no-print-directory bench-figures-r1p2-eco
	signoff run $(R1P2_ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/bti_r1p2_eco -j $(SIGNOFF_THREADS)

# The releases as they were built before the reset mends, at the commit that last held them:
# a copy of that commit in build/released, where its own targets rebuild each database
# exactly (make -C build/released frozen, signoff-eco, flow-r1p1-final, r1p2-start, eco-r1p2)
RELEASED_COMMIT ?= bbf90f0
RELEASED_DIR    ?= build/released

.PHONY: released-checkout
released-checkout:
	@git cat-file -e $(RELEASED_COMMIT)^{commit} 2>/dev/null \
	  || { echo "released-checkout: FAIL: commit $(RELEASED_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(RELEASED_DIR) && mkdir -p $(RELEASED_DIR)
	git archive $(RELEASED_COMMIT) | tar -x -C $(RELEASED_DIR)
	@echo "released-checkout: the releases of commit $(RELEASED_COMMIT) are in $(RELEASED_DIR)"
