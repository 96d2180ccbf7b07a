# stpb_cluster build
#
#   make lib              restricted cell views under build/lib
#   make synth            synthesized netlist
#   make gplace           flow through global placement and scan stitching
#   make place            flow through detailed placement
#   make picture          layout picture of the latest placed database
#   make bench            top-level testbench in the sign-off simulator and in the four-state simulator
#   make bench-directed   directed benches of single cases at the pins, each seen to fail on its planted fault
#   make reset-x          four-state check that no control output is unknown after reset
#   make check-cfg-reset  no flop on cfg_clk takes the cfg reset asynchronously
#   make test-merge-gate-copies  the merge of clock gate copies on a good and a bad copy
#   make scan-flush       shift a pattern through every scan chain of the placed netlist
#   make model            protocol models (outside CI)
#   make test             everything CI runs
#   make signoff-early    sign-off's early checks on the placed DEF
#   make signoff          build to GDS, then the whole sign-off and the own checks on the routed layout
#   make handoff          GDS, abstract, netlists, SPEF, SDC and timing models under build/handoff
#   make spare-eco        trial metal-only change on the spare cells of the final stage, in build/spare_eco

SHELL := /bin/bash
BUILD ?= build
NUM_CONTEXTS ?= 3
export BUILD NUM_CONTEXTS

.DEFAULT_GOAL := help
help:
	@sed -n '3,/^$$/p' Makefile

include $(filter-out tools/bench.mk,$(sort $(wildcard tools/*.mk)))
include flow/flow.mk
include flow/scan.mk
include flow/cfg_reset.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/spare_eco.mk
include $(sort $(wildcard tb/*.mk))
include model/model.mk

SIGNOFF_CONFIG := signoff/stpb_cluster.toml

# sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function

signoff-early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/5_scan_stitch.def --out $(BUILD)/signoff/early

# The merge of clock gate copies, on a copy whose rebuilt enable has the
# original's function and on one whose rebuilt enable does not
MERGE_LIBERTY = $(BUILD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
test-merge-gate-copies:
	@mkdir -p $(BUILD)/merge_test
	python3 scripts/merge_gate_copies.py --liberty $(MERGE_LIBERTY) --netlist tests/cases/gate_copies_equal.v \
	  --out $(BUILD)/merge_test/equal.v
	@if python3 scripts/merge_gate_copies.py --liberty $(MERGE_LIBERTY) --netlist tests/cases/gate_copies_differ.v \
	  --out $(BUILD)/merge_test/differ.v > $(BUILD)/merge_test/differ.log; then \
	  cat $(BUILD)/merge_test/differ.log; echo "test-merge-gate-copies: FAIL: a copy with another enable was merged"; exit 1; fi
	@grep 'FAIL: u_gate_copy1 pin GATE' $(BUILD)/merge_test/differ.log \
	  || { cat $(BUILD)/merge_test/differ.log; echo "test-merge-gate-copies: FAIL: no report on the copy's enable"; exit 1; }
	@echo "test-merge-gate-copies: PASS (the equal enable merged, the other reported)"

# everything CI runs, with a closing count of passed and failed steps
test:
	bash scripts/run_tests.sh

.PHONY: help signoff-function signoff-early test test-merge-gate-copies

# both simulators
bench: bench-verilator bench-four-state
.PHONY: bench

# directed benches, each with its planted faults; a bench's own .mk adds its targets
DIRECTED_BENCHES ?=
bench-directed: $(DIRECTED_BENCHES)
	@test -n "$(strip $(DIRECTED_BENCHES))" || { echo "bench-directed: FAIL: no directed bench is listed"; exit 1; }
	@echo "bench-directed: PASS ($(strip $(DIRECTED_BENCHES)))"
.PHONY: bench-directed
