# Restricted library, synthesis and banned-cell check
#
#   make lib                restricted library and SRAM run-time views in $(BUILD)/lib
#   make synth              netlist, constraints, cell counts and log excerpt in $(BUILD)/synth
#   make check-cells        banned-cell check of NETLIST and DEF (default: the synthesized netlist)
#   make test-check-cells   the banned-cell check, seen to fail on tests/cases and pass on clean cases

BUILD ?= build
PDK_ROOT ?= /opt/pdk
NUM_CONTEXTS ?= 3
SYNTH_THREADS ?= 4

SYNTH_TOP ?= stpb_cluster
RESTRICTED_LIB_DIR ?= $(BUILD)/lib
SYNTH_DIR ?= $(BUILD)/synth
TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SYNTH_SDC ?= constraints/$(SYNTH_TOP).func.sdc

# RTL sources: the list in design.json, else every file in rtl/
ifneq ($(wildcard design.json),)
SYNTH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
SYNTH_FILES ?= $(wildcard rtl/*.sv)
SYNTH_INCLUDE ?=
endif

NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
DEF ?=

.PHONY: lib synth check-cells test-check-cells FORCE

# Restricted library
lib: $(RESTRICTED_LIB_DIR)/summary.txt

$(RESTRICTED_LIB_DIR)/summary.txt: scripts/approved_cells.tcl
	@echo "lib: deriving the restricted library from $(PDK_ROOT)"
	PDK_ROOT=$(PDK_ROOT) tclsh scripts/approved_cells.tcl $(RESTRICTED_LIB_DIR)

# Synthesis settings, rewritten only when they change
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "NUM_CONTEXTS=$(NUM_CONTEXTS) SYNTH_TOP=$(SYNTH_TOP) SYNTH_FILES=$(SYNTH_FILES) SYNTH_SDC=$(SYNTH_SDC)" | cmp -s - $@ \
	  || echo "NUM_CONTEXTS=$(NUM_CONTEXTS) SYNTH_TOP=$(SYNTH_TOP) SYNTH_FILES=$(SYNTH_FILES) SYNTH_SDC=$(SYNTH_SDC)" > $@

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_FILES) tools/synth.tcl $(wildcard constraints/$(SYNTH_TOP).*.sdc) \
                             $(RESTRICTED_LIB_DIR)/summary.txt $(SYNTH_DIR)/settings.txt
	@test -n "$(SYNTH_FILES)" || { echo "synth: no RTL found"; exit 1; }
	@echo "synth: $(SYNTH_TOP), NUM_CONTEXTS=$(NUM_CONTEXTS), $(words $(SYNTH_FILES)) files, $(SYNTH_THREADS) threads"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $@ $(SYNTH_DIR)/cells.txt
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUTPUT=$(SYNTH_DIR) LIB_FOLDER=$(RESTRICTED_LIB_DIR) NUM_CONTEXTS=$(NUM_CONTEXTS) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDE="$(SYNTH_INCLUDE)" SYNTH_SDC=$(SYNTH_SDC) TECH_LEF=$(TECH_LEF) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	  bash -o pipefail -c 'gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log'
	@test -s $@ && test -s $(SYNTH_DIR)/cells.txt && test -s $(SYNTH_DIR)/hints/hints.lec \
	  || { echo "synth: FAIL: netlist, cell counts or hints missing"; rm -f $@; exit 1; }
	@! grep -n 'SDC-002.*\.sdc:' $(SYNTH_DIR)/synth.log \
	  || { echo "synth: FAIL: the constraints did not run cleanly"; rm -f $@; exit 1; }
	cp constraints/$(SYNTH_TOP).*.sdc $(SYNTH_DIR)/
	grep -E 'ERROR|Warning|SV-|FLOW-04[0-9]|PROOF-001|SEQ-0|synth:' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/log_excerpt.txt || true
	@echo "synth: log excerpt in $(SYNTH_DIR)/log_excerpt.txt"
	@cat $(SYNTH_DIR)/cells.txt

# Banned-cell check
check-cells: $(RESTRICTED_LIB_DIR)/summary.txt
	tclsh scripts/check_banned.tcl -lib $(RESTRICTED_LIB_DIR) $(NETLIST) $(DEF)

test-check-cells: $(RESTRICTED_LIB_DIR)/summary.txt
	@for bad in tests/cases/banned_cells.v tests/cases/banned_cells.def tests/cases/banned_empty.v; do \
	  if tclsh scripts/check_banned.tcl -lib $(RESTRICTED_LIB_DIR) $$bad; then \
	    echo "test-check-cells: FAIL: $$bad passed"; exit 1; \
	  else \
	    echo "test-check-cells: $$bad fails as it must"; \
	  fi; \
	done
	tclsh scripts/check_banned.tcl -lib $(RESTRICTED_LIB_DIR) tests/cases/banned_clean.v tests/cases/banned_clean.def
	@echo "test-check-cells: PASS"
