# Protocol models

ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/protocol
CASES := $(ROOT)/tests/cases/protocol
MODELS := messages pipeline
FAULTS := $(basename $(notdir $(wildcard $(CASES)/*.patch)))
RUMUR_FLAGS := --deadlock-detection stuck --threads 2
CFLAGS := -O2 -mcx16 -pthread
TIMEOUT := 300

.PHONY: all model model-faults rumur

all: model model-faults

# Install the model checker when it is missing
rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# Check each model, an error, deadlock, liveness failure or time-out fails the target
model: rumur
	@mkdir -p $(BUILD)
	@set -e; for m in $(MODELS); do \
	  echo "model $$m: generating verifier"; \
	  rumur $(RUMUR_FLAGS) $(CURDIR)/$$m.m -o $(BUILD)/$$m.c; \
	  cc $(CFLAGS) $(BUILD)/$$m.c -o $(BUILD)/$$m; \
	  echo "model $$m: checking (time-out $(TIMEOUT) s)"; \
	  start=$$(date +%s); \
	  if timeout $(TIMEOUT) $(BUILD)/$$m > $(BUILD)/$$m.out 2>&1; then rc=0; else rc=$$?; fi; \
	  end=$$(date +%s); \
	  grep -E "states, .* rules fired" $(BUILD)/$$m.out || true; \
	  if [ $$rc -eq 124 ]; then echo "model $$m: FAIL, time-out"; exit 1; fi; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$m.out; then \
	    grep -E -A2 "error trace for|liveness property .* violated|not hit" $(BUILD)/$$m.out || true; \
	    echo "model $$m: FAIL, see $(BUILD)/$$m.out"; exit 1; fi; \
	  echo "model $$m: pass in $$((end - start)) s"; \
	done

# Apply each deliberate fault to a copy and expect the checker to report it
model-faults: rumur
	@mkdir -p $(BUILD)/faults
	@set -e; test -n "$(FAULTS)" || { echo "model-faults: no fault patches found"; exit 1; }; \
	for f in $(FAULTS); do \
	  dir=$(BUILD)/faults/$$f; rm -rf $$dir; mkdir -p $$dir; \
	  cp $(addprefix $(CURDIR)/,$(addsuffix .m,$(MODELS))) $$dir/; \
	  patch -s -d $$dir -p1 < $(CASES)/$$f.patch; \
	  m=$$(sed -n 's/^+++ [^/]*\/\(.*\)\.m.*/\1/p' $(CASES)/$$f.patch | head -1); \
	  echo "fault $$f: checking $$m"; \
	  rumur $(RUMUR_FLAGS) $$dir/$$m.m -o $$dir/$$m.c; \
	  cc $(CFLAGS) $$dir/$$m.c -o $$dir/$$m; \
	  if timeout $(TIMEOUT) $$dir/$$m > $$dir/$$m.out 2>&1; then rc=0; else rc=$$?; fi; \
	  if [ $$rc -eq 124 ]; then echo "fault $$f: FAIL, time-out"; exit 1; fi; \
	  if [ $$rc -ne 0 ] && grep -q "error trace for" $$dir/$$m.out; then \
	    echo "fault $$f: reported as expected:$$(grep -A2 'error trace for' $$dir/$$m.out | tail -1)"; \
	  elif [ $$rc -ne 0 ] && grep -q "liveness property .* violated" $$dir/$$m.out; then \
	    echo "fault $$f: reported as expected: $$(grep -o 'liveness property .* violated' $$dir/$$m.out | head -1)"; \
	  else echo "fault $$f: FAIL, the model did not report the fault"; exit 1; fi; \
	done
