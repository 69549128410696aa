# Release rule of release 1.2.1's parked-term queue, proved on four tracker entries and four
# records in an environment that allows more than the lookup, the network and the fill do

RELEASE_RULE_WORK    ?= build/formal
RELEASE_RULE_BAD     ?= build/formal_bad
RELEASE_RULE_TIMEOUT ?= 3600

.PHONY: release-rule-proof release-rule-proof-fail release-rule-tracker

# Write the tracker's entry clock gates as enables, since the proof has a single clock
release-rule-tracker: r1p2-eco-rtl
	@mkdir -p $(RELEASE_RULE_WORK)/rtl
	@python3 tests/formal/tracker_gates.py $(R1P2_ECO_RTL)/bti_tracker.sv $(RELEASE_RULE_WORK)/rtl/bti_tracker.sv

# Prove that no head leaves with a member whose entry was not filled since it waited
release-rule-proof: release-rule-tracker
	@rm -rf $(RELEASE_RULE_WORK)/prove
	@echo "release-rule-proof: proving the release rule in $(RELEASE_RULE_WORK)/prove"
	@timeout $(RELEASE_RULE_TIMEOUT) sby -f tests/formal/release_rule.sby -d $(RELEASE_RULE_WORK)/prove prove \
	  > $(RELEASE_RULE_WORK)/prove.log 2>&1 || true
	@grep -E 'failed assertion|summary: Elapsed|DONE' $(RELEASE_RULE_WORK)/prove.log | tail -4
	@if ! grep -q 'DONE (PASS' $(RELEASE_RULE_WORK)/prove.log; then \
	   echo "release-rule-proof: FAIL, failed or undecided, see $(RELEASE_RULE_WORK)/prove.log"; exit 1; fi
	@echo "release-rule-proof: PASS"

# Run the same proof on a park whose allocation position leaves out the record being
# written, and pass only when the proof fails on the release check
release-rule-proof-fail: release-rule-tracker
	@rm -rf $(RELEASE_RULE_BAD)/prove; mkdir -p $(RELEASE_RULE_BAD)
	@python3 tests/cases/release_rule_bad.py --source $(R1P2_ECO_RTL)/bti_park.sv --out $(RELEASE_RULE_BAD)/bti_park.sv
	@echo "release-rule-proof-fail: proving the release rule on the faulty park in $(RELEASE_RULE_BAD)/prove"
	@timeout $(RELEASE_RULE_TIMEOUT) sby -f tests/cases/release_rule_bad.sby -d $(RELEASE_RULE_BAD)/prove prove \
	  > $(RELEASE_RULE_BAD)/prove.log 2>&1 || true
	@grep -E 'failed assertion|DONE' $(RELEASE_RULE_BAD)/prove.log | tail -3
	@if ! grep -q 'failed assertion release_rule\.' $(RELEASE_RULE_BAD)/prove.log; then \
	   echo "release-rule-proof-fail: FAIL, the faulty park was not refused, see $(RELEASE_RULE_BAD)/prove.log"; exit 1; fi
	@echo "release-rule-proof-fail: PASS, the proof fails on the faulty park"
