# Reset bench on the RTL of every level, and on release 1.2's RTL before the reset mends

BENCH_RESET_BENCH   ?= tb/reset/bench.json
BENCH_RESET_THREADS ?= 4
BENCH_RESET_WORK    ?= build/bench_reset
BENCH_RESET_BAD     ?= build/bench_reset_fail
BENCH_RESET_PATCH   ?= tb/reset/mends.patch
BENCH_RESET_OWED    ?= tb/reset/owed.patch
BENCH_RESET_RUN      = python3 scripts/run_bench.py --threads $(BENCH_RESET_THREADS)

# Each run on the old RTL must report its own fault
BENCH_RESET_EXPECT = ^ERROR: (term [0-9]+ (differs from the entry taken|carries the interrupted step)|data word [0-9a-f]+ left the station without its header|ring frame .* came back as)|Assertion failed in .*snap_data_held
BENCH_RESET_LOAD   = ^ERROR: term [0-9]+ differs from the entry taken at index
BENCH_RESET_OLD    = ^ERROR: term [0-9]+ carries the interrupted step's positions
BENCH_RESET_RING   = ^ERROR: (data word [0-9a-f]+ left the station without its header|ring frame .* came back as)
BENCH_RESET_SNAP   = Assertion failed in .*snap_data_held
BENCH_RESET_STALL  = ^ERROR: step [0-9]+ dispatched [0-9]+ of [0-9]+ terms in [0-9]+ cycles: REQUESTS 0,

# Raise the error limit of the stray_after_owed runs on the faulty count, because the tracker's
# owed_underflow assertion would otherwise stop them before the bench reports the stalled step
BENCH_RESET_STRAY_ARGS = +verilator+error+limit+10

# Build a design file with a level's RTL and the reset bench, then run every run: $(1) level, $(2) design file,
# $(3) clk period
bench_reset_level = rm -f $(BENCH_RESET_WORK)_$(1)/*.log; \
  $(call bench_r1p2_eco_design,$(2),$(BENCH_RESET_BENCH),$(BENCH_RESET_WORK)_$(1)/design.json); \
  $(BENCH_RESET_RUN) --design $(BENCH_RESET_WORK)_$(1)/design.json --work $(BENCH_RESET_WORK)_$(1) --period $(3)

.PHONY: bench-reset bench-reset-r1p0 bench-reset-r1p1 bench-reset-r1p2 bench-reset-r1p2-eco bench-reset-fail

bench-reset: bench-reset-r1p0 bench-reset-r1p1 bench-reset-r1p2 bench-reset-r1p2-eco

bench-reset-r1p0:
	@$(call bench_reset_level,r1p0,design.json,1.111)

bench-reset-r1p1:
	@$(call bench_reset_level,r1p1,design_r1p1.json,1.111)

bench-reset-r1p2:
	@$(call bench_reset_level,r1p2,design_r1p2.json,1.0)

bench-reset-r1p2-eco: r1p2-eco-rtl
	@$(call bench_reset_level,r1p2_eco,design_r1p2_eco.json,1.0)

# Write a design file with release 1.2's RTL and the reset bench's stray_after_owed runs ($(2) = 1)
# or every other run ($(2) = 0), with $(3) added to each: $(1) output
bench_reset_split = mkdir -p $(dir $(1)); python3 -c 'import json, sys; design = json.load(open("design_r1p2.json")); \
  bench = json.load(open(sys.argv[1]))["bench"]; keep = sys.argv[3] == "1"; \
  bench["plusargs"] = [" ".join([run] + sys.argv[4:]) for run in bench["plusargs"] \
                       if ("+test=stray_after_owed" in run.split()) == keep]; \
  design["bench"] = bench; json.dump(design, open(sys.argv[2], "w"), indent=2)' $(BENCH_RESET_BENCH) $(1) $(2) $(3)

# Release 1.2's RTL with the mends taken out again: the tracker's owed count mend for the
# stray_after_owed runs, and then the reset mends as well for the others. Every run must fail,
# and each log must hold the report of its own test.
bench-reset-fail:
	@for patch in $(BENCH_RESET_OWED) $(BENCH_RESET_PATCH); do \
	  test -f $$patch || { echo "bench-reset-fail: FAIL: $$patch is missing"; exit 1; }; \
	done
	@rm -rf $(BENCH_RESET_BAD) $(BENCH_RESET_BAD)_owed && mkdir -p $(BENCH_RESET_BAD)/src $(BENCH_RESET_BAD)_owed/src
	@cp -r rtl $(BENCH_RESET_BAD)/src/rtl
	@cp -r rtl $(BENCH_RESET_BAD)_owed/src/rtl

# Take the owed count mend out of both copies first, because the reset mends were made before it
	@for folder in $(BENCH_RESET_BAD) $(BENCH_RESET_BAD)_owed; do \
	  patch --quiet --batch -R -p1 -d $$folder/src < $(BENCH_RESET_OWED) \
	    || { echo "bench-reset-fail: FAIL: $(BENCH_RESET_OWED) does not come out of rtl"; exit 1; }; \
	done
	@patch --quiet --batch -R -p1 -d $(BENCH_RESET_BAD)/src < $(BENCH_RESET_PATCH) \
	  || { echo "bench-reset-fail: FAIL: $(BENCH_RESET_PATCH) does not come out of rtl"; exit 1; }

	@$(call bench_reset_split,$(BENCH_RESET_BAD)/design.json,0)
	$(BENCH_RESET_RUN) --design $(BENCH_RESET_BAD)/design.json --src $(BENCH_RESET_BAD)/src --work $(BENCH_RESET_BAD) \
	  --period 1.0 --expect "$(BENCH_RESET_EXPECT)"
	@$(call bench_reset_split,$(BENCH_RESET_BAD)_owed/design.json,1,$(BENCH_RESET_STRAY_ARGS))
	$(BENCH_RESET_RUN) --design $(BENCH_RESET_BAD)_owed/design.json --src $(BENCH_RESET_BAD)_owed/src \
	  --work $(BENCH_RESET_BAD)_owed --period 1.0 --expect "$(BENCH_RESET_STALL)"
	@status=0; for log in $(BENCH_RESET_BAD)/test_*.log $(BENCH_RESET_BAD)_owed/test_*.log; do \
	  case $$(basename $$log) in \
	    test_load_reset_*) pattern="$(BENCH_RESET_LOAD)" ;; \
	    test_ring_frame_*) pattern="$(BENCH_RESET_RING)" ;; \
	    test_snapshot_*) pattern="$(BENCH_RESET_SNAP)" ;; \
	    test_stray_after_owed_*) pattern="$(BENCH_RESET_STALL)" ;; \
	    *) pattern="$(BENCH_RESET_OLD)" ;; \
	  esac; \
	  if grep -Eq "$$pattern" $$log; then echo "bench-reset-fail: $$(basename $$log .log) reported its fault"; \
	  else echo "bench-reset-fail: FAIL: $$log lacks a line matching '$$pattern'"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "bench-reset-fail: PASS: every run failed on the RTL without the mends"
