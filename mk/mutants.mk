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
