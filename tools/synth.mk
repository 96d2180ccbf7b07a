# Restricted library, synthesis and banned-cell check
#
#   make lib                restricted library and SRAM run-time views in $(BUILD)/lib
#   make synth              netlist, constraints, cell counts and log excerpt in $(BUILD)/synth
#   make synth-units        each module of the RTL list alone, and their cell counts in $(BUILD)/synth_units/units.csv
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

.PHONY: lib synth synth-units check-cells test-check-cells FORCE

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
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUTPUT=$(SYNTH_DIR) LIB_FOLDER=$(RESTRICTED_LIB_DIR) \
	SYNTH_PARAMETERS="NUM_CONTEXTS=$(NUM_CONTEXTS)" SYNTH_REMOVE_PORTS= \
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

# Units alone. Every module of the RTL list but the package is a unit, and so are the
# instances whose parameters differ from the defaults, named UNIT.VARIANT:NAME=VALUE[,NAME=VALUE].
# The drive-to-host buffer's USER_WIDTH is D2H_USER_WIDTH + 1 in the port.
SYNTH_UNITS_DIR ?= $(BUILD)/synth_units
SYNTH_UNIT_SDC ?= constraints/stpb_unit.sdc
SYNTH_UNIT_VARIANTS ?= stpb_fis_buf.d2h:USER_WIDTH=8 stpb_reset_sync.cfg:ASYNCHRONOUS_ASSERT=0
SYNTH_UNIT_MODULES = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SYNTH_FILES))
SYNTH_UNITS ?= $(SYNTH_UNIT_MODULES) $(foreach variant,$(SYNTH_UNIT_VARIANTS),$(firstword $(subst :, ,$(variant))))
SYNTH_REMOVE_PORTS ?=

comma := ,
synth_unit_module = $(firstword $(subst ., ,$(1)))
synth_unit_file = $(if $(SYNTH_FILES),$(shell grep -l -E '^module $(call synth_unit_module,$(1))\b' $(SYNTH_FILES)))
synth_unit_variant = $(subst $(comma), ,$(word 2,$(subst :, ,$(filter $(1):%,$(SYNTH_UNIT_VARIANTS)))))
synth_unit_parameters = $(strip \
  $(if $(call synth_unit_file,$(1)),$(shell grep -q -E '^\s*parameter\s+int\s+NUM_CONTEXTS\b' $(call synth_unit_file,$(1)) && echo NUM_CONTEXTS=$(NUM_CONTEXTS))) \
  $(call synth_unit_variant,$(1)))

SYNTH_UNIT_SETTINGS := $(foreach unit,$(SYNTH_UNITS),$(SYNTH_UNITS_DIR)/$(unit)/settings.txt)
SYNTH_UNIT_COUNTS := $(foreach unit,$(SYNTH_UNITS),$(SYNTH_UNITS_DIR)/$(unit)/cells.csv)

synth-units: $(SYNTH_UNIT_COUNTS)
	@echo "synth-units: writing $(SYNTH_UNITS_DIR)/units.csv"
	@{ echo "unit,$$(head -n 1 $(firstword $(SYNTH_UNIT_COUNTS)))"; \
	  for unit in $(SYNTH_UNITS); do sed -n "2s/^/$$unit,/p" $(SYNTH_UNITS_DIR)/$$unit/cells.csv; done; } \
	  > $(SYNTH_UNITS_DIR)/units.csv
	@test $$(($$(wc -l < $(SYNTH_UNITS_DIR)/units.csv) - 1)) -eq $(words $(SYNTH_UNITS)) \
	  || { echo "synth-units: FAIL: units.csv lacks a unit"; exit 1; }
	@cat $(SYNTH_UNITS_DIR)/units.csv

$(SYNTH_UNIT_SETTINGS): $(SYNTH_UNITS_DIR)/%/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "PARAMETERS=$(call synth_unit_parameters,$*) SYNTH_FILES=$(SYNTH_FILES) SYNTH_SDC=$(SYNTH_UNIT_SDC) REMOVE_PORTS=$(SYNTH_REMOVE_PORTS)" \
	  | cmp -s - $@ \
	  || echo "PARAMETERS=$(call synth_unit_parameters,$*) SYNTH_FILES=$(SYNTH_FILES) SYNTH_SDC=$(SYNTH_UNIT_SDC) REMOVE_PORTS=$(SYNTH_REMOVE_PORTS)" > $@

# Each unit alone, with the settings of the cluster's synthesis and the unit constraints. The
# stages and hints are dropped, since only the counts are kept.
$(SYNTH_UNIT_COUNTS): $(SYNTH_UNITS_DIR)/%/cells.csv: $(SYNTH_FILES) tools/synth.tcl $(SYNTH_UNIT_SDC) \
                                                     $(RESTRICTED_LIB_DIR)/summary.txt $(SYNTH_UNITS_DIR)/%/settings.txt
	@test -n "$(call synth_unit_file,$*)" || { echo "synth-units: FAIL: no module $(call synth_unit_module,$*) in the RTL list"; exit 1; }
	@echo "synth-units: $*, parameters: $(or $(call synth_unit_parameters,$*),defaults), $(SYNTH_THREADS) threads"
	@rm -rf $(@D)/stages $(@D)/hints $(@D)/*.v $(@D)/cells.txt $@
	@SYNTH_TOP=$(call synth_unit_module,$*) SYNTH_OUTPUT=$(@D) LIB_FOLDER=$(RESTRICTED_LIB_DIR) \
	SYNTH_PARAMETERS="$(call synth_unit_parameters,$*)" SYNTH_REMOVE_PORTS="$(SYNTH_REMOVE_PORTS)" \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDE="$(SYNTH_INCLUDE)" SYNTH_SDC=$(SYNTH_UNIT_SDC) TECH_LEF=$(TECH_LEF) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { echo "synth-units: FAIL: $*: synthesis failed, last lines of $(@D)/synth.log:"; tail -n 15 $(@D)/synth.log; rm -f $@; exit 1; }
	@test -s $(@D)/$(call synth_unit_module,$*).v && test -s $(@D)/cells.txt && test -s $@ \
	  || { echo "synth-units: FAIL: $*: netlist or cell counts missing"; rm -f $@; exit 1; }
	@! grep -n 'SDC-002.*\.sdc:' $(@D)/synth.log \
	  || { echo "synth-units: FAIL: $*: the unit constraints did not run cleanly"; rm -f $@; exit 1; }
	@rm -rf $(@D)/stages $(@D)/hints
	@sed -n 2p $@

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
