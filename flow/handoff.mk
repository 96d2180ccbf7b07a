# Hand-off views of stpb_cluster

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_work
HANDOFF_CORNERS   = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RCX_RULES_DIR    ?= $(PDK_ROOT)/$(PDK)/libs.tech/openlane

# Each corner is timed on the RC that sign-off pairs with it
ss_100C_1v60_RC = max
tt_025C_1v80_RC = nom
ff_n40C_1v95_RC = min
HANDOFF_RC_RULES = $(foreach rc,min nom max,$(rc) $(RCX_RULES_DIR)/rules.openrcx.$(PDK).$(rc).calibre)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .v .pwr.v .min.spef .nom.spef .max.spef .func.sdc .shift.sdc)
HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC   = $(HANDOFF_WORK)/constraints/$(notdir $(SDC_FUNC))

.PHONY: handoff handoff-views test-handoff

# The restricted views, the netlist and the layout are made in turn, since the
# flow's make reads the views' folder once and its first stage does not make
# the netlist. A netlist from another folder is taken as it is.
handoff:
	$(MAKE) --no-print-directory lib
	$(if $(filter $(abspath $(SYNTH_DIR)/$(SYNTH_TOP).v),$(abspath $(NETLIST))),$(MAKE) --no-print-directory synth)
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory handoff-views

HANDOFF_CHECK = python3 scripts/check_handoff.py --design $(DESIGN) --def $(PNR_DIR)/9_route.def --allow $(SIGNOFF_CONFIG)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)

handoff-views: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_VIEWS) $(HANDOFF_LIBS)
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LIBERTY) \
	  $(foreach rc,min nom max,--spef $(rc)=$(HANDOFF_DIR)/$(DESIGN).$(rc).spef) \
	  | tee $(HANDOFF_WORK)/check.log; exit $${PIPESTATUS[0]}
	@ls -l $(HANDOFF_DIR)

# The view check, seen to fail on an abstract without one pin, a model
# without its cfg_clk arcs, the slow and fast models swapped, and the least
# and greatest RC swapped
HANDOFF_BAD = $(HANDOFF_WORK)/bad
test-handoff:
	@for view in $(HANDOFF_VIEWS) $(HANDOFF_LIBS); do test -s $$view || { echo "test-handoff: FAIL: missing $$view (make handoff)"; exit 1; }; done
	@mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN sas0_rx_data\[0\]$$/ { skip = 1 } !skip { print } /^  END sas0_rx_data\[0\]$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_BAD)/no_pin.lef
	sed 's/related_pin : "cfg_clk"/related_pin : "cfg_clk_late"/' $(HANDOFF_DIR)/$(DESIGN)_tt_025C_1v80.lib > $(HANDOFF_BAD)/no_cfg_arcs.lib
	@set -o pipefail; \
	good="--lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v"; \
	slow=$(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib; typical=$(HANDOFF_DIR)/$(DESIGN)_tt_025C_1v80.lib; fast=$(HANDOFF_DIR)/$(DESIGN)_ff_n40C_1v95.lib; \
	for case in \
	  "no_pin|FAIL  every port has a pin|--lef $(HANDOFF_BAD)/no_pin.lef --netlist $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LIBERTY)" \
	  "no_cfg_arcs|FAIL  tt_025C_1v80: every port but the clocks|$$good --liberty ss_100C_1v60=$$slow --liberty tt_025C_1v80=$(HANDOFF_BAD)/no_cfg_arcs.lib --liberty ff_n40C_1v95=$$fast" \
	  "swapped|FAIL  ff_n40C_1v95 is faster|$$good --liberty ss_100C_1v60=$$fast --liberty tt_025C_1v80=$$typical --liberty ff_n40C_1v95=$$slow" \
	  "rc_swapped|FAIL  capacitance rises|$$good $(HANDOFF_LIBERTY) --spef min=$(HANDOFF_DIR)/$(DESIGN).max.spef --spef max=$(HANDOFF_DIR)/$(DESIGN).min.spef"; do \
	  IFS='|' read -r name expected arguments <<< "$$case"; \
	  if $(HANDOFF_CHECK) $$arguments > $(HANDOFF_BAD)/$$name.out 2>&1; then \
	    cat $(HANDOFF_BAD)/$$name.out; echo "test-handoff: FAIL: $$name passed the check"; exit 1; \
	  fi; \
	  grep -F "$$expected" $(HANDOFF_BAD)/$$name.out || { cat $(HANDOFF_BAD)/$$name.out; echo "test-handoff: FAIL: $$name was not reported"; exit 1; }; \
	done
	@echo "test-handoff: PASS (each bad view was reported)"

$(HANDOFF_DIR)/$(DESIGN).gds: $(PNR_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS) &: $(PNR_DIR)/9_route.odb $(FLOW_DIR)/handoff.tcl $(SDC_FILES) $(filter-out min nom max,$(HANDOFF_RC_RULES))
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(HANDOFF_VIEWS)
	HANDOFF_STEP=views HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RC_RULES="$(HANDOFF_RC_RULES)" \
	  $(PNR) -log $(HANDOFF_WORK)/views.log $(FLOW_DIR)/handoff.tcl
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view not written" >&2; exit 1; }; done

# The models' constraints lack the driving cells, which would add the clock port's driver to every arc
$(HANDOFF_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell ' $(SDC_FILES) || { echo "handoff: no set_driving_cell line in $(SDC_FILES)" >&2; exit 1; }
	for sdc in $(SDC_FILES); do sed '/^set_driving_cell /d' $$sdc > $(@D)/$$(basename $$sdc); done

# One session a corner
define handoff_liberty
$(HANDOFF_DIR)/$(DESIGN)_$(1).lib: $(HANDOFF_DIR)/$(DESIGN).$($(1)_RC).spef $(HANDOFF_SDC) $(PNR_DIR)/9_route.odb $(FLOW_DIR)/handoff.tcl
	rm -f $$@
	HANDOFF_STEP=liberty HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN).$($(1)_RC).spef \
	  $(PNR) -log $(HANDOFF_WORK)/liberty_$(1).log $(FLOW_DIR)/handoff.tcl
	@test -s $$@ || { echo "handoff: $$@ not written" >&2; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))
