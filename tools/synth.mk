# Synthesis, cell counts and equivalence

.PHONY: synth cell-report cell-report-cases eqcheck equivalence

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
EQUIVALENCE_DIR ?= build/eqcheck
EQCHECK_DIR ?= $(EQUIVALENCE_DIR)
TRACKER_ENTRIES ?=
SYNTH_THREADS ?= 4
NETLIST ?=

# Dont-use list of further cells, one pattern a line (the kit update's for release 1.1)
SYNTH_DONT_USE ?=

# Slow-corner views: LVT and SLVT cells, then the macros
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46
ASAP7_CELL_LIBS = $(foreach flavor,$(1), \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(call ASAP7_CELL_LIBS,LVT SLVT) $(MACRO_LIBS)
SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(SYNTH_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
SYNTH_SDC := constraints/bti_func.sdc
SYNTH_PARAMS := $(if $(TRACKER_ENTRIES),TRACKER_ENTRIES=$(TRACKER_ENTRIES))

# Source list and include folders from the design description
DESIGN_LIST := python3 -c 'import json, sys; [print(name) for name in json.load(open(sys.argv[1]))[sys.argv[2]] or []]'

# Synthesis runs again only when the content of an input or a setting changed, and a netlist
# that comes out the same keeps its time stamp for the layout flow.
synth:
	@mkdir -p $(SYNTH_DIR)
	@$(DESIGN_LIST) $(DESIGN_JSON) files > $(SYNTH_DIR)/files.f
	@$(DESIGN_LIST) $(DESIGN_JSON) inc > $(SYNTH_DIR)/include.f
	@{ gatesyn --version 2>&1 | head -1; echo "$(SYNTH_PARAMS)"; \
	   sha256sum $(DESIGN_JSON) $$(cat $(SYNTH_DIR)/files.f) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE); \
	 } > $(SYNTH_DIR)/inputs.new
	@if cmp -s $(SYNTH_DIR)/inputs.new $(SYNTH_DIR)/inputs.sha256 && test -s $(SYNTH_DIR)/bti.v; then \
	   echo "synth: inputs unchanged, keeping $(SYNTH_DIR)/bti.v"; rm -f $(SYNTH_DIR)/inputs.new; exit 0; \
	 fi; \
	 rm -f $(SYNTH_DIR)/inputs.sha256; \
	 if [ -f $(SYNTH_DIR)/bti.v ]; then cp -p $(SYNTH_DIR)/bti.v $(SYNTH_DIR)/bti.v.previous; fi; \
	 echo "synth: synthesizing into $(SYNTH_DIR) $(SYNTH_PARAMS)"; \
	 start=$$(date +%s); \
	 TMPDIR=/tmp gatesyn tools/synth.tcl out=$(SYNTH_DIR) files=$(SYNTH_DIR)/files.f sdc=$(SYNTH_SDC) threads=$(SYNTH_THREADS) \
	   $(addprefix dont_use=,$(SYNTH_DONT_USE)) $(addprefix lib=,$(SYNTH_LIBS)) $(addprefix lef=,$(SYNTH_LEFS)) $(addprefix param=,$(SYNTH_PARAMS)) \
	   $$(sed 's/^/include=/' $(SYNTH_DIR)/include.f) > $(SYNTH_DIR)/synth.log 2>&1; \
	 status=$$?; seconds=$$(( $$(date +%s) - start )); \
	 grep -E '^(ERROR|Warning)' $(SYNTH_DIR)/synth.log | head -40; \
	 if [ $$status -ne 0 ]; then echo "synth: FAIL (exit $$status), see $(SYNTH_DIR)/synth.log"; exit 1; fi; \
	 if cmp -s $(SYNTH_DIR)/bti.v $(SYNTH_DIR)/bti.v.previous; then \
	   touch -r $(SYNTH_DIR)/bti.v.previous $(SYNTH_DIR)/bti.v; echo "synth: the netlist is unchanged"; \
	 fi; \
	 rm -f $(SYNTH_DIR)/bti.v.previous; \
	 cp $(SYNTH_SDC) $(SYNTH_DIR)/bti.sdc; \
	 echo "$$seconds" > $(SYNTH_DIR)/seconds.txt; \
	 mv $(SYNTH_DIR)/inputs.new $(SYNTH_DIR)/inputs.sha256; \
	 grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log; \
	 echo "synth: wrote $(SYNTH_DIR)/bti.v and $(SYNTH_DIR)/bti.sdc in $$seconds s"

# Cell counts and SLVT share of the synthesized netlist, or of NETLIST
CELL_REPORT_NETLIST = $(or $(NETLIST),$(SYNTH_DIR)/bti.v)
CELL_REPORT_OUT = $(if $(NETLIST),$(SYNTH_DIR)/cell_report_$(basename $(notdir $(NETLIST))),$(SYNTH_DIR)/cell_report)

cell-report: $(if $(NETLIST),,synth)
	@mkdir -p $(SYNTH_DIR)
	@python3 scripts/cell_report.py $(CELL_REPORT_NETLIST) --json $(CELL_REPORT_OUT).json > $(CELL_REPORT_OUT).txt; \
	 status=$$?; cat $(CELL_REPORT_OUT).txt; exit $$status

# Show that the cell report refuses each bad netlist of tests/cases for the reason its first line expects.
cell-report-cases:
	@for netlist in tests/cases/cell_report_*.v; do \
	   expected=$$(sed -n '1s|^// expect: ||p' $$netlist); \
	   if output=$$(python3 scripts/cell_report.py $$netlist); then \
	     echo "$$output"; echo "cell-report-cases: FAIL: $$netlist was accepted"; exit 1; \
	   fi; \
	   echo "$$output"; \
	   case "$$output" in *"$$expected"*) echo "cell-report-cases: $$netlist refused as expected";; \
	     *) echo "cell-report-cases: FAIL: $$netlist refused without '$$expected'"; exit 1;; esac; \
	 done; echo "cell-report-cases: PASS"

# Equivalence of the synthesized netlist, or of NETLIST, with the RTL. The checker runs in the real
# folder (no link in the path) with its inputs one level below, and passes only with exit 0.
EQCHECK_RUN = $(if $(NETLIST),$(basename $(notdir $(NETLIST))),synth)
EQCHECK_SCAN_OUTPUTS := scan_out scan_ring_out

# The router also places RVT cells, so the check reads all three flavors.
EQCHECK_LIBS := $(call ASAP7_CELL_LIBS,LVT RVT SLVT) $(MACRO_LIBS)

eqcheck: $(if $(NETLIST),,synth)
	@set -e; run=$$(realpath -m $(EQCHECK_DIR))/$(EQCHECK_RUN); \
	 rm -rf $$run; mkdir -p $$run/in; \
	 echo "eqcheck: reference of the RTL into $$run/in"; \
	 $(DESIGN_LIST) $(DESIGN_JSON) files > $$run/in/files.f; \
	 $(DESIGN_LIST) $(DESIGN_JSON) inc | sed 's/^/-I/' > $$run/in/include.f; \
	 gatesyn ref --top bti $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -G ,$(SYNTH_PARAMS)) \
	   $(addprefix --remove-port ,$(EQCHECK_SCAN_OUTPUTS)) --findings $$run/in/ref.findings \
	   -o $$run/in/ref.v $$(cat $$run/in/include.f) $$(cat $$run/in/files.f) > $$run/ref.log 2>&1 \
	   || { cat $$run/ref.log; echo "eqcheck: FAIL: no reference"; exit 1; }; \
	 python3 scripts/strip_netlist.py $(or $(NETLIST),$(SYNTH_DIR)/bti.v) $$run/in/net.v \
	   $(addprefix --port ,$(EQCHECK_SCAN_OUTPUTS)); \
	 if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $$run/in/stages; else mkdir $$run/in/stages; fi; \
	 cp tools/eqcheck.yml $$run/job.yml; \
	 echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBS)))]" >> $$run/job.yml; \
	 echo "eqcheck: proving $(or $(NETLIST),$(SYNTH_DIR)/bti.v) against the RTL"; \
	 cd $$run; status=0; eqcheck --config job.yml > eqcheck.out 2>&1 || status=$$?; \
	 grep -E 'Verdict|diagnosis' eqcheck.out | tail -20; \
	 if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status), see $$run/eqcheck.out"; exit 1; fi; \
	 echo "eqcheck: PASS"

comma := ,
space := $(subst ,, )

# Tool-neutral name for the equivalence check
equivalence: eqcheck

# Equivalence of a layout netlist (NETLIST) with the synthesized netlist, register by
# register with scan held off. With the check of the synthesized netlist against the
# RTL, it proves the layout netlist equal to the RTL.
.PHONY: eqcheck-netlists equivalence-netlists
eqcheck-netlists: synth
	@set -e; test -n "$(NETLIST)" || { echo "eqcheck-netlists: FAIL: give NETLIST"; exit 1; }; \
	 run=$$(realpath -m $(EQCHECK_DIR))/netlists_$(basename $(notdir $(NETLIST))); \
	 rm -rf $$run; mkdir -p $$run/in; \
	 python3 scripts/strip_netlist.py $(SYNTH_DIR)/bti.v $$run/in/golden.v $(addprefix --port ,$(EQCHECK_SCAN_OUTPUTS)); \
	 python3 scripts/strip_netlist.py $(NETLIST) $$run/in/net.v $(addprefix --port ,$(EQCHECK_SCAN_OUTPUTS)); \
	 cp tools/eqcheck_netlists.yml $$run/job.yml; \
	 echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBS)))]" >> $$run/job.yml; \
	 echo "eqcheck: proving $(NETLIST) against $(SYNTH_DIR)/bti.v"; \
	 cd $$run; status=0; eqcheck --config job.yml > eqcheck.out 2>&1 || status=$$?; \
	 grep -E 'Verdict|diagnosis' eqcheck.out | tail -20; \
	 if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status), see $$run/eqcheck.out"; exit 1; fi; \
	 echo "eqcheck: PASS"

# Tool-neutral name for the netlist comparison
equivalence-netlists: eqcheck-netlists
