# Checks run on every landing

CI_DIR ?= build/ci
CI_THREADS ?= 8

.PHONY: ci ci-own ci-function ci-functions ci-places ci-early ci-earlies ci-flow ci-equivalence \
        ci-r1p1-own ci-r1p1-function ci-r1p1-early ci-r1p1-flow \
        ci-r1p2-own ci-r1p2-function ci-r1p2-early ci-r1p2-flow \
        ci-r1p2-eco-own ci-r1p2-eco-function ci-r1p2-eco-early

# Each level's flow runs alone on all the threads; the sign-off runs of the
# levels go side by side on a share of them each. Release 1.2.1 is an ECO of
# release 1.2's routed database, which ci does not build: its RTL checks and
# the early sign-off of its synthesized netlist run here, the ECO itself in
# make signoff.
ci: ci-own ci-r1p1-own ci-r1p2-own ci-r1p2-eco-own ci-functions ci-places ci-earlies ci-flow ci-r1p1-flow ci-r1p2-flow
	@echo "ci: PASS"

# Own checks, each also shown failing on its bad input; the reset check runs the RTL and the synthesized netlist
ci-own:
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory cell-report-cases
	$(MAKE) --no-print-directory flow-check-fail
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-fail
	$(MAKE) --no-print-directory ring-silent-fail
	$(MAKE) --no-print-directory bench-reset-fail
	$(MAKE) --no-print-directory kit-update
	$(MAKE) --no-print-directory kit-update-fail
	$(MAKE) --no-print-directory kit-update-doc-check

# Lock, design description, bench, coverage and mutants on the RTL
ci-function:
	signoff run $(FLOW_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(CI_THREADS)

# The levels' RTL checks side by side, on a third of the threads each
ci-functions:
	$(MAKE) --no-print-directory -j4 --output-sync=target ci-function ci-r1p1-function ci-r1p2-function \
	  ci-r1p2-eco-function CI_THREADS=$$(( $(CI_THREADS) * 3 / 8 ))

# Flow through placement of each level, one after the other
ci-places:
	$(MAKE) --no-print-directory flow-def
	$(MAKE) --no-print-directory flow-r1p1-def
	$(MAKE) --no-print-directory flow-r1p2-def

# Early sign-off of the levels' placement, and of release 1.2.1's synthesized
# netlist, side by side
ci-earlies:
	$(MAKE) --no-print-directory -j4 --output-sync=target ci-early ci-r1p1-early ci-r1p2-early ci-r1p2-eco-early \
	  CI_THREADS=$$(( $(CI_THREADS) * 3 / 8 ))

# Equivalence, the floorplan check and the scan shift of the placed netlist
ci-flow: ci-equivalence
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_WORK)/bti_placed.v \
	  SCAN_CHAIN_LIST=$(FLOW_RESULTS)/scan_chains_placed.txt
	$(MAKE) --no-print-directory scan-shift-fail SCAN_NETLIST=$(FLOW_WORK)/bti_placed.v \
	  SCAN_CHAIN_LIST=$(FLOW_RESULTS)/scan_chains_placed.txt

ci-early:
	$(MAKE) --no-print-directory flow-def
	signoff run $(FLOW_SIGNOFF) --early $(FLOW_WORK)/bti_placed.def --out $(CI_DIR)/early -j $(CI_THREADS)

$(FLOW_WORK)/bti_placed.v: $(FLOW_RESULTS)/3_place.odb scripts/write_netlist.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
	  NETLIST_IN=$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$@

# The placed netlist equals the synthesized one register by register, and that
# one equals the RTL, which the direct proof of the placed netlist took too long to show
ci-equivalence:
	$(MAKE) --no-print-directory flow-place
	$(MAKE) --no-print-directory $(FLOW_WORK)/bti_placed.v
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory equivalence-netlists NETLIST=$(FLOW_WORK)/bti_placed.v

# Release 1.1: synthesis with the banned cells barred, the figures of its bench
# against the release 1.0 bench's, the bench's failure runs, the RTL checks,
# and the same flow checks on its placement with its banned cells
ci-r1p1-own:
	$(MAKE) --no-print-directory synth-r1p1
	$(MAKE) --no-print-directory bench-figures
	$(MAKE) --no-print-directory bench-figures-fail
	$(MAKE) --no-print-directory bench-r1p1-fail

ci-r1p1-function: kit-r1p1
	$(MAKE) --no-print-directory ci-function $(R1P1_VARS)

ci-r1p1-early: kit-r1p1
	$(MAKE) --no-print-directory ci-early $(R1P1_VARS)

ci-r1p1-flow: kit-r1p1
	$(MAKE) --no-print-directory ci-flow $(R1P1_VARS) SCAN_DIR=$(R1P1_DIR)/scan_placed
	$(MAKE) --no-print-directory banned-r1p1 R1P1_BANNED_DEF=$(R1P1_FLOW)/bti_placed.def \
	  R1P1_BANNED_NETLIST=$(R1P1_FLOW)/bti_placed.v
	$(MAKE) --no-print-directory banned-r1p1-fail R1P1_BANNED_DEF=$(R1P1_FLOW)/bti_placed.def \
	  R1P1_BANNED_NETLIST=$(R1P1_FLOW)/bti_placed.v

# Release 1.2: the global-route overflow check on its bad logs, synthesis at
# 1 GHz with the banned cells barred, the reset check, the figures of its
# bench against both released benches on its RTL, and the same RTL and flow
# checks as release 1.1
ci-r1p2-own:
	$(MAKE) --no-print-directory flow-grt-overflow-fail
	$(MAKE) --no-print-directory synth-r1p2
	$(MAKE) --no-print-directory xcheck-r1p2
	$(MAKE) --no-print-directory bench-figures-r1p2
	$(MAKE) --no-print-directory bench-figures-r1p2-fail

ci-r1p2-function: kit-r1p2
	$(MAKE) --no-print-directory ci-function $(R1P2_VARS)

ci-r1p2-early: kit-r1p2
	$(MAKE) --no-print-directory ci-early $(R1P2_VARS)

ci-r1p2-flow: kit-r1p2
	$(MAKE) --no-print-directory ci-flow $(R1P2_VARS) SCAN_DIR=$(R1P2_DIR)/scan_placed
	$(MAKE) --no-print-directory banned-r1p2 R1P2_BANNED_DEF=$(R1P2_FLOW)/bti_placed.def \
	  R1P2_BANNED_NETLIST=$(R1P2_FLOW)/bti_placed.v
	$(MAKE) --no-print-directory banned-r1p2-fail R1P2_BANNED_DEF=$(R1P2_FLOW)/bti_placed.def \
	  R1P2_BANNED_NETLIST=$(R1P2_FLOW)/bti_placed.v
	$(MAKE) --no-print-directory cell-report NETLIST=$(R1P2_FLOW)/bti_placed.v SYNTH_DIR=$(R1P2_DIR)/synth

# Release 1.2.1: synthesis of the patched RTL, the reset check, its bench
# of record's figures against the three released benches on its RTL with the
# comparison's failing case, and the cycle account at both round trips
ci-r1p2-eco-own:
	$(MAKE) --no-print-directory synth-r1p2-eco
	$(MAKE) --no-print-directory xcheck-r1p2-eco
	$(MAKE) --no-print-directory bench-figures-r1p2-eco
	$(MAKE) --no-print-directory bench-figures-r1p2-eco-fail
	$(MAKE) --no-print-directory cycle-count-r1p2-eco
	$(MAKE) --no-print-directory cycle-count-fail-r1p2-eco

ci-r1p2-eco-function: kit-r1p2 r1p2-eco-rtl
	$(MAKE) --no-print-directory ci-function $(R1P2_ECO_VARS)

# Early sign-off of the synthesized netlist: no placement, so no taps
ci-r1p2-eco-early: synth-r1p2-eco
	signoff run $(R1P2_ECO_SIGNOFF) --early $(R1P2_ECO_DIR)/synth/bti.v --out $(R1P2_ECO_DIR)/ci/early -j $(CI_THREADS)
