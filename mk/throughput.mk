# Cycle account of the workload streams
#
# cycle-count builds the locked bench of a design file twice, as it is and with the probe of
# tests/throughput/cycle_count.sv bound into it, runs +test=workload on both and prints the
# probe's table per stream. It fails unless the probe passes, the bench passes, the bench's
# output is the same with and without the probe, and each stream's cycles per request equal
# the bench's figure. The probe counts release 1.1 when the design's sequencer has the
# revision's tracker_credit_level port, and release 1.0 otherwise.
#
# cycle-count-fail passes only when the count fails on each of its bad inputs: the probe
# bound to a wrong instance (tests/cases/cycle_count_wrong_tags.sv among the bench files),
# +cycle_count_break, which miscounts one class, and each RTL fault of
# tests/cases/cycle_count_rtl_faults.json that edits sources of the design, with the line
# that the fault lists. The bench must pass on every one of them. The release must also be
# refused for the design file with its sequencer taken out.

DESIGN_JSON         ?= design.json
CYCLE_COUNT_WORK    ?= build/cycle_count
CYCLE_COUNT_THREADS ?= 3
CYCLE_COUNT_RUN     ?= +test=workload +period_ns=1.111
CYCLE_COUNT_PROBE    = tests/throughput/cycle_count.sv
CYCLE_COUNT_CASE     = tests/cases/cycle_count_wrong_tags.sv
CYCLE_COUNT_FAULTS   = tests/cases/cycle_count_rtl_faults.json

# One field of a design file, lists one item a line: files, inc, macros, bench.files, bench.top
CYCLE_COUNT_FIELD = python3 -c 'import functools, json, sys; \
  v = functools.reduce(lambda d, k: d.get(k) if isinstance(d, dict) else None, sys.argv[2].split("."), \
                       json.load(open(sys.argv[1]))); \
  print("\n".join(v) if isinstance(v, list) else (v or ""))'

# The probe's defines for a design file: CC_R1P1 when the design's sequencer has the release 1.1
# port tracker_credit_level, and CC_R1P2 as well when it has the 1 GHz grade's tracker_short.
# A design without exactly one bti_sequencer fails.
CYCLE_COUNT_RELEASE = python3 -c 'import json, re, sys; \
  files = [f for f in json.load(open(sys.argv[1]))["files"] \
           if re.search(r"^\s*module\s+bti_sequencer\b", open(f).read(), re.M)]; \
  len(files) == 1 or sys.exit("cycle-count: FAIL: %d files of %s declare bti_sequencer" % (len(files), sys.argv[1])); \
  text = open(files[0]).read(); \
  port = re.search(r"^\s*input\s+logic\s*(\[[^]]*\])?\s*tracker_credit_level\b", text, re.M); \
  short = re.search(r"^\s*assign\s+tracker_short\b", text, re.M); \
  print(("+define+CC_R1P1" if port else "") + (" +define+CC_R1P2" if port and short else ""))'

# Faults of a case file whose edits all fall in the design's sources, and the line a fault expects
CYCLE_COUNT_APPLICABLE = python3 -c 'import json, sys; files = set(json.load(open(sys.argv[1]))["files"]); \
  print(" ".join(m["name"] for m in json.load(open(sys.argv[2]))["mutants"] \
                 if all(e["file"] in files for e in m["edits"])))'
CYCLE_COUNT_EXPECT = python3 -c 'import json, sys; \
  print([m["expect"] for m in json.load(open(sys.argv[1]))["mutants"] if m["name"] == sys.argv[2]][0])'

# Build the bench: $(1) folder, $(2) design file, $(3) files after the bench's
cycle_count_build = mkdir -p $(1); \
  top=$$($(CYCLE_COUNT_FIELD) $(2) bench.top); scale=$$($(CYCLE_COUNT_FIELD) $(2) bench.timescale); \
  defines=$$($(CYCLE_COUNT_RELEASE) $(2)) || exit 1; \
  echo "cycle-count: building $$top of $(2)$(if $(3), with $(3)$${defines:+ $$defines}) in $(1)"; \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale $${scale:-1ns/1ps} \
    -j $(CYCLE_COUNT_THREADS) --top-module $$top -Mdir $(1)/obj $(if $(3),$$defines +define+CC_BENCH=$$top) \
    $$($(CYCLE_COUNT_FIELD) $(2) inc | sed 's/^/-I/') $$($(CYCLE_COUNT_FIELD) $(2) bench.inc | sed 's/^/-I/') \
    $$($(CYCLE_COUNT_FIELD) $(2) macros | sed 's|.*|tb/macros/&.v|') tb/cells/*.v \
    $$($(CYCLE_COUNT_FIELD) $(2) files) $$($(CYCLE_COUNT_FIELD) $(2) bench.files) $(3) \
    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "cycle-count: FAIL: no bench, see $(1)/build.log"; exit 1; }; \
  echo "$$top" > $(1)/top

# Run a built bench: $(1) folder, $(2) plusargs, $(3) log name; the exit status goes to LOG.exit
cycle_count_run = echo "cycle-count: running $(2) in $(1)"; \
  status=0; $(1)/obj/V$$(cat $(1)/top) $(2) > $(1)/$(3) 2>&1 || status=$$?; echo $$status > $(1)/$(3).exit

# The bench's own lines of a log: without the simulator's report and the probe's lines and tables
CYCLE_COUNT_BENCH_LINES = awk '/^CYCLE COUNT stream/ { table = 1 } table && /^$$/ { table = 0; next } \
  !table && !/^$$/ && !/^- / && !/^cycle-count:/ && !/^CYCLE COUNT/'

.PHONY: cycle-count cycle-count-fail

cycle-count:
	@set -e; work=$(CYCLE_COUNT_WORK); rm -rf $$work/bench $$work/probe; \
	 $(call cycle_count_build,$$work/bench,$(DESIGN_JSON),); \
	 $(call cycle_count_build,$$work/probe,$(DESIGN_JSON),$(CYCLE_COUNT_PROBE)); \
	 $(call cycle_count_run,$$work/bench,$(CYCLE_COUNT_RUN),run.log); \
	 $(call cycle_count_run,$$work/probe,$(CYCLE_COUNT_RUN),run.log); \
	 grep -v '^- ' $$work/probe/run.log; \
	 failed=""; \
	 test "$$(cat $$work/probe/run.log.exit)" = 0 || failed="$$failed [probe run exit $$(cat $$work/probe/run.log.exit)]"; \
	 grep -q '^CYCLE COUNT PASS' $$work/probe/run.log || failed="$$failed [no CYCLE COUNT PASS]"; \
	 grep -q '^BENCH PASS' $$work/probe/run.log || failed="$$failed [no BENCH PASS with the probe]"; \
	 grep -q '^BENCH PASS' $$work/bench/run.log || failed="$$failed [no BENCH PASS without the probe]"; \
	 $(CYCLE_COUNT_BENCH_LINES) $$work/bench/run.log > $$work/bench/bench_lines.txt; \
	 $(CYCLE_COUNT_BENCH_LINES) $$work/probe/run.log > $$work/probe/bench_lines.txt; \
	 diff $$work/bench/bench_lines.txt $$work/probe/bench_lines.txt > $$work/bench_lines.diff \
	   || failed="$$failed [the bench's output changes with the probe, see $$work/bench_lines.diff]"; \
	 for pair in "1 remote_miss_interval" "2 remote_miss_interval_shared"; do \
	   set -- $$pair; \
	   probe=$$(awk -v s="$$1" '$$0 ~ "^CYCLE COUNT stream " s "," { t = 1 } t && /cycles per request/ { print $$NF; exit }' $$work/probe/run.log); \
	   bench=$$(awk -v f="$$2" '$$1 == "FIGURE" && $$2 == f { print $$3 }' $$work/bench/run.log); \
	   echo "cycle-count: stream $$1: $$probe cycles per request, bench figure $$2 $$bench"; \
	   test -n "$$probe" -a "$$probe" = "$$bench" || failed="$$failed [stream $$1 $$probe against $$2 $$bench]"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "cycle-count: FAIL:$$failed"; exit 1; fi; \
	 echo "cycle-count: PASS: both streams counted, bench passed with the same output and figures"

cycle-count-fail:
	@set -e; work=$(CYCLE_COUNT_WORK); rm -rf $$work/wrong $$work/break; mkdir -p $$work/wrong; \
	 python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"].append(sys.argv[2]); \
	   json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(CYCLE_COUNT_CASE) $$work/wrong/design.json; \
	 $(call cycle_count_build,$$work/wrong,$$work/wrong/design.json,$(CYCLE_COUNT_PROBE)); \
	 $(call cycle_count_build,$$work/break,$(DESIGN_JSON),$(CYCLE_COUNT_PROBE)); \
	 $(call cycle_count_run,$$work/wrong,$(CYCLE_COUNT_RUN),run.log); \
	 $(call cycle_count_run,$$work/break,$(CYCLE_COUNT_RUN) +cycle_count_break,run.log); \
	 python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	   d["files"] = [f for f in d["files"] if not f.endswith("bti_sequencer.sv")]; \
	   json.dump(d, open(sys.argv[2], "w"), indent=2)' $(DESIGN_JSON) $$work/wrong/no_sequencer.json; \
	 if $(CYCLE_COUNT_RELEASE) $$work/wrong/no_sequencer.json; then refused=""; else refused=yes; fi; \
	 faults=$$($(CYCLE_COUNT_APPLICABLE) $(DESIGN_JSON) $(CYCLE_COUNT_FAULTS)); \
	 echo "cycle-count-fail: RTL faults of $(CYCLE_COUNT_FAULTS) on $(DESIGN_JSON): $${faults:-none}"; \
	 for fault in $$faults; do \
	   rm -rf $$work/$$fault; \
	   python3 tests/mutants/mutate.py --design $(DESIGN_JSON) --mutants $(CYCLE_COUNT_FAULTS) --name $$fault \
	     --out $$work/$$fault/src; \
	   python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	     d["files"] = [os.path.join(sys.argv[2], f) for f in d["files"]]; \
	     json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $$work/$$fault/src $$work/$$fault/design.json; \
	   $(call cycle_count_build,$$work/$$fault,$$work/$$fault/design.json,$(CYCLE_COUNT_PROBE)); \
	   $(call cycle_count_run,$$work/$$fault,$(CYCLE_COUNT_RUN),run.log); \
	 done; \
	 missing=""; \
	 test -n "$$refused" || missing="$$missing [a design without a sequencer was given a release]"; \
	 test -n "$$faults" || missing="$$missing [no RTL fault applies to $(DESIGN_JSON)]"; \
	 for case in wrong break $$faults; do \
	   echo "== $$case"; grep -E '^(CYCLE COUNT (FAIL|PASS)|BENCH)' $$work/$$case/run.log | tail -n 8; \
	   test "$$(cat $$work/$$case/run.log.exit)" != 0 || missing="$$missing [$$case: exit 0]"; \
	   grep -q '^CYCLE COUNT FAIL: [0-9]* failures$$' $$work/$$case/run.log || missing="$$missing [$$case: no FAIL]"; \
	   ! grep -q '^CYCLE COUNT PASS' $$work/$$case/run.log || missing="$$missing [$$case: PASS]"; \
	   grep -q '^BENCH PASS' $$work/$$case/run.log || missing="$$missing [$$case: the bench failed]"; \
	 done; \
	 grep -q '^CYCLE COUNT FAIL: .*fill read of set [0-9]*, the tag port shows enable 0' $$work/wrong/run.log \
	   || missing="$$missing [wrong: no fill read refused]"; \
	 grep -q '^CYCLE COUNT FAIL: stream 1: the tag port classes add up to' $$work/break/run.log \
	   || missing="$$missing [break: no sum refused]"; \
	 for fault in $$faults; do \
	   expect=$$($(CYCLE_COUNT_EXPECT) $(CYCLE_COUNT_FAULTS) $$fault); \
	   grep -Eq "^CYCLE COUNT FAIL: .*$$expect" $$work/$$fault/run.log || missing="$$missing [$$fault: no '$$expect']"; \
	 done; \
	 if [ -n "$$missing" ]; then echo "cycle-count-fail: FAIL: the count did not fail as expected:$$missing"; exit 1; fi; \
	 echo "cycle-count-fail: PASS: the count failed on the wrong instance, on the miscounted class and on the RTL faults$${faults:+ $$faults}, and no release was given to a design without a sequencer"
