# Outputs of the bench on the RTL and on the surviving mutants

MUTANT_WORK    ?= build/mutants
MUTANT_THREADS ?= 2

.PHONY: mutant-outputs

# Refuse an edit whose original text is missing, then compare the three
# survivors and one mutant that the bench catches with the RTL at every output
mutant-outputs:
	@mkdir -p $(MUTANT_WORK)
	@if python3 tests/mutants/mutate.py --mutants tests/cases/mutant_missing.json --name missing \
	     --out $(MUTANT_WORK)/missing > $(MUTANT_WORK)/missing.log 2>&1; then \
	   echo "FAIL: an edit whose original text is missing was applied"; exit 1; fi; \
	 head -n 1 $(MUTANT_WORK)/missing.log; echo "PASS: the edit whose original text is missing was refused"
	python3 tests/mutants/compare_outputs.py --mutants tests/mutants/survivors.json \
	  --mutants tests/cases/mutant_visible.json --work $(MUTANT_WORK) --threads $(MUTANT_THREADS)

# Room of the release 1.1 replay hold queue, proved in an environment that allows more than
# the sequencer and the fill engine do

REPLAY_SPACE_WORK ?= build/replay_space

.PHONY: replay-space-proof replay-space-proof-fail

# Prove that replay_space never refuses a replayed member
replay-space-proof:
	@rm -rf $(REPLAY_SPACE_WORK)/prove; mkdir -p $(REPLAY_SPACE_WORK)
	@echo "replay-space-proof: proving the replay queue bound in $(REPLAY_SPACE_WORK)/prove"
	@sby -f tests/mutants/replay_space.sby -d $(REPLAY_SPACE_WORK)/prove > $(REPLAY_SPACE_WORK)/prove.log 2>&1 || true
	@grep -E 'summary|DONE' $(REPLAY_SPACE_WORK)/prove.log | tail -4
	@if ! grep -q 'DONE (PASS' $(REPLAY_SPACE_WORK)/prove.log; then \
	   echo "replay-space-proof: FAIL, see $(REPLAY_SPACE_WORK)/prove.log"; exit 1; fi
	@echo "replay-space-proof: PASS"

# Let replayed members through while the fill engine owns the port, then pass only when the
# proof fails on the room check
replay-space-proof-fail:
	@rm -rf $(REPLAY_SPACE_WORK)/open; mkdir -p $(REPLAY_SPACE_WORK)
	@echo "replay-space-proof-fail: proving the bound with replays that ignore the fill in $(REPLAY_SPACE_WORK)/open"
	@sby -f tests/cases/replay_space_open.sby -d $(REPLAY_SPACE_WORK)/open > $(REPLAY_SPACE_WORK)/open.log 2>&1 || true
	@grep -E 'failed assertion|DONE' $(REPLAY_SPACE_WORK)/open.log | tail -2
	@if ! grep -q 'failed assertion replay_space.replay_room' $(REPLAY_SPACE_WORK)/open.log; then \
	   echo "replay-space-proof-fail: FAIL, the open environment was not refused, see $(REPLAY_SPACE_WORK)/open.log"; exit 1; fi
	@echo "replay-space-proof-fail: PASS, the open environment reaches a full replay queue"
