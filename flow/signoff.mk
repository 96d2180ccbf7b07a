# Sign-off of the routed layout

SIGNOFF_DIR  ?= $(BUILD)/signoff
SIGNOFF_ONLY ?=
SIGNOFF_RECORD ?= 0
SIGNOFF_RELEASE ?= 0
OUTLINE_DEF  ?= $(PNR_DIR)/10_eco.def
OUTLINE_LEFS  = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

.PHONY: signoff check-outline test-check-outline

# Build to GDS, then run the sign-off command and the own checks on the routed layout.
# SIGNOFF_ONLY=CHECKS narrows the sign-off command for a trial, whose verdict then fails.
# SIGNOFF_RECORD=1 renews runs/signoff.csv with the run's figures, and
# SIGNOFF_RELEASE=1 holds the run to the release bars, where an open item fails.
signoff:
	BUILD=$(BUILD) PNR_DIR=$(PNR_DIR) SYNTH_NETLIST=$(NETLIST) SYNTH_TARGET=$(SYNTH_DIR)/$(SYNTH_TOP).v \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_DIR=$(SIGNOFF_DIR) SIGNOFF_ONLY=$(SIGNOFF_ONLY) SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) \
	  scripts/signoff_all.sh

# Outline and starting utilization of the synthesized netlist in the routed die
check-outline:
	tclsh scripts/check_outline.tcl $(addprefix -lef ,$(OUTLINE_LEFS)) $(NETLIST) $(OUTLINE_DEF)

# The check, seen to fail on a die made a quarter wider and on a core without its north half
OUTLINE_TEST_DIR = $(SIGNOFF_DIR)/outline_test
test-check-outline:
	@test -s $(OUTLINE_DEF) || { echo "test-check-outline: FAIL: missing $(OUTLINE_DEF)"; exit 1; }
	@mkdir -p $(OUTLINE_TEST_DIR)
	awk '/^(COMPONENTS|PINS) / { exit } { print } END { print "END DESIGN" }' $(OUTLINE_DEF) > $(OUTLINE_TEST_DIR)/clean.def
	awk '/^DIEAREA/ { count = 0; for (field = 1; field <= NF; field++) if ($$field ~ /^-?[0-9]+$$/ && count++ % 2 == 0) $$field = int($$field * 1.25) } { print }' \
	  $(OUTLINE_TEST_DIR)/clean.def > $(OUTLINE_TEST_DIR)/wide.def
	awk '/^DIEAREA/ { middle = $$8 / 2 } !/^ROW / || $$5 < middle { print }' $(OUTLINE_TEST_DIR)/clean.def > $(OUTLINE_TEST_DIR)/half.def
	@check="tclsh scripts/check_outline.tcl $(addprefix -lef ,$(OUTLINE_LEFS)) $(NETLIST)"; \
	$$check $(OUTLINE_TEST_DIR)/clean.def > $(OUTLINE_TEST_DIR)/clean.out \
	  || { cat $(OUTLINE_TEST_DIR)/clean.out; echo "test-check-outline: FAIL: the routed die failed"; exit 1; }; \
	for case in "wide|FAIL  die" "half|FAIL  starting utilization"; do \
	  name=$${case%%|*}; expected=$${case#*|}; \
	  if $$check $(OUTLINE_TEST_DIR)/$$name.def > $(OUTLINE_TEST_DIR)/$$name.out; then \
	    cat $(OUTLINE_TEST_DIR)/$$name.out; echo "test-check-outline: FAIL: $$name passed"; exit 1; \
	  fi; \
	  grep -F "$$expected" $(OUTLINE_TEST_DIR)/$$name.out \
	    || { cat $(OUTLINE_TEST_DIR)/$$name.out; echo "test-check-outline: FAIL: $$name was not reported"; exit 1; }; \
	done
	@echo "test-check-outline: PASS (the wide die and the short core were reported)"
