# Hand-off views of stpb_cluster

# The views come from the final stage, the one that sign-off judges
HANDOFF_STAGE    ?= 10_eco
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_work
HANDOFF_CORNERS   = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_DB        = $(PNR_DIR)/$(HANDOFF_STAGE).odb
HANDOFF_DEF       = $(PNR_DIR)/$(HANDOFF_STAGE).def

# The commit that the views must come from, such as the commit of the sign-off
# run, and that run's report.json, whose DEF and GDS the views must match
HANDOFF_COMMIT   ?= HEAD
HANDOFF_SIGNOFF  ?=

# Each corner is timed on the RC that sign-off pairs with it
ss_100C_1v60_RC = max
tt_025C_1v80_RC = nom
ff_n40C_1v95_RC = min

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .v .pwr.v .min.spef .nom.spef .max.spef .func.sdc .shift.sdc)
HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_GDS   = $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_CELLS = $(HANDOFF_DIR)/$(DESIGN).cells.log
HANDOFF_CLOCKS = $(HANDOFF_DIR)/$(DESIGN).clocks.rpt
HANDOFF_STAMP = $(HANDOFF_DIR)/$(DESIGN).stamp
HANDOFF_SDC   = $(HANDOFF_WORK)/constraints/$(notdir $(SDC_FUNC))
HANDOFF_SOURCE = $(HANDOFF_WORK)/source.txt

# Ports whose model arcs are compared with flat timing, by clock: SAS west,
# SATA east and AXI south, inputs and outputs
HANDOFF_PORTS = core_clk {sas0_rx_data[0] sas1_rx_valid sas3_rx_data[31] sas2_open_req sas0_tx_ready \
                          sas0_tx_data[0] sas1_rx_ready sas3_tx_valid \
                          sata0_rx_data[0] sata2_rx_valid sata3_tx_ready \
                          sata0_tx_data[31] sata1_rx_ready sata2_tx_valid} \
                cfg_clk {axi_awaddr[2] axi_wdata[31] axi_arvalid axi_rready \
                         axi_rdata[0] axi_bvalid axi_awready axi_irq}
HANDOFF_PORT_FIGURES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_$(corner).txt)
HANDOFF_TOLERANCE ?= 0.010

# Pin and strap tables of the integration notes
PIN_TABLE     = doc/integration_pins.rst

.PHONY: handoff handoff-views handoff-cells test-handoff

# The restricted views, the netlist and the layout are made in turn, since the
# flow's make reads the views' folder once and its first stage does not make
# the netlist. A netlist from another folder is taken as it is.
handoff:
	$(MAKE) --no-print-directory lib
	$(if $(filter $(abspath $(SYNTH_DIR)/$(SYNTH_TOP).v),$(abspath $(NETLIST))),$(MAKE) --no-print-directory synth)
	$(MAKE) --no-print-directory gds $(HANDOFF_DB)
	$(MAKE) --no-print-directory handoff-views

HANDOFF_CHECK = python3 scripts/check_handoff.py --design $(DESIGN) --def $(HANDOFF_DEF) --allow $(SIGNOFF_CONFIG) \
  --stamp $(HANDOFF_STAMP) --stage $(HANDOFF_STAGE) --commit $$(git rev-parse $(HANDOFF_COMMIT)) \
  $(if $(HANDOFF_SIGNOFF),--signoff $(HANDOFF_SIGNOFF)) --tolerance $(HANDOFF_TOLERANCE)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_FLAT    = --sdc $(HANDOFF_DIR)/$(DESIGN).func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),--flat $(corner)=$(HANDOFF_WORK)/ports_$(corner).txt)
HANDOFF_GOOD    = --lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_SPEFS   = $(foreach rc,min nom max,--spef $(rc)=$(HANDOFF_DIR)/$(DESIGN).$(rc).spef)

handoff-views: $(HANDOFF_STAMP) $(HANDOFF_PORT_FIGURES)
	$(HANDOFF_CHECK) $(HANDOFF_GOOD) --gds $(HANDOFF_GDS) $(HANDOFF_SPEFS) $(HANDOFF_LIBERTY) $(HANDOFF_FLAT) \
	  | tee $(HANDOFF_WORK)/check.log; exit $${PIPESTATUS[0]}
	python3 scripts/pin_table.py --design $(DESIGN) --def $(HANDOFF_DEF) --check $(PIN_TABLE)
	@ls -l $(HANDOFF_DIR)

# Stage, commit and state of the tree, rewritten only when one changes, so
# that the views are written again from another stage or commit
$(HANDOFF_SOURCE): FORCE
	@mkdir -p $(@D)
	@{ echo "stage $(HANDOFF_STAGE)"; echo "commit $$(git rev-parse HEAD)"; \
	  if git status --porcelain --untracked-files=no | grep -q .; then echo "tree modified"; else echo "tree clean"; fi; \
	} > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: views from $$(tr '\n' ' ' < $@)"; fi

# The stamp names the stage and commit of the views with the checksum of each
# file, so that the check can tell views of another run
$(HANDOFF_STAMP): $(HANDOFF_SOURCE) $(HANDOFF_GDS) $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_CELLS) $(HANDOFF_CLOCKS)
	@test -s $(HANDOFF_DEF) || { echo "handoff: missing $(HANDOFF_DEF)" >&2; exit 1; }
	{ echo "# Hand-off stamp, written by make handoff"; cat $(HANDOFF_SOURCE); \
	  git status --porcelain --untracked-files=no | sed 's/^/changed /'; \
	  sha256sum $(HANDOFF_DEF) $(HANDOFF_DB) | sed 's/^/layout /'; \
	  (cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_GDS) $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_CELLS) $(HANDOFF_CLOCKS))) | sed 's/^/view /'; \
	} > $@.part
	mv $@.part $@
	@cat $@

# The view check, seen to fail on an abstract without one pin, a model
# without its cfg_clk arcs, the slow and fast models swapped, the least and
# greatest RC swapped, views expected from another stage or commit, a stamp
# of a modified tree, a sign-off run of another DEF, a DEF without the GDS's
# fillers and a model with one setup arc 0.1 ns off; and the pin table check
# seen to fail on a table with one pin moved
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_OTHER_STAGE = $(if $(filter 8_groute,$(HANDOFF_STAGE)),9_route,8_groute)
test-handoff:
	@for view in $(HANDOFF_STAMP) $(HANDOFF_PORT_FIGURES); do test -s $$view || { echo "test-handoff: FAIL: missing $$view (make handoff)"; exit 1; }; done
	@test -s $(PNR_DIR)/$(HANDOFF_OTHER_STAGE).def || { echo "test-handoff: FAIL: missing $(PNR_DIR)/$(HANDOFF_OTHER_STAGE).def"; exit 1; }
	@mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN sas0_rx_data\[0\]$$/ { skip = 1 } !skip { print } /^  END sas0_rx_data\[0\]$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_BAD)/no_pin.lef
	sed 's/related_pin : "cfg_clk"/related_pin : "cfg_clk_late"/' $(HANDOFF_DIR)/$(DESIGN)_tt_025C_1v80.lib > $(HANDOFF_BAD)/no_cfg_arcs.lib
	sed 's/^tree clean$$/tree modified/' $(HANDOFF_STAMP) > $(HANDOFF_BAD)/modified.stamp
	@# Move the first setup_rising table of sas0_rx_data[0] 0.1 ns later
	awk '/pin\("sas0_rx_data\[0\]"\)/ { pin = 1 } pin && /timing_type : setup_rising;/ { setup = 1 } \
	  setup && /values\(/ { match($$0, /-?[0-9.]+/); $$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 0.1) substr($$0, RSTART + RLENGTH); pin = 0; setup = 0 } { print }' \
	  $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib > $(HANDOFF_BAD)/one_arc.lib
	@cmp -s $(HANDOFF_BAD)/one_arc.lib $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib && { echo "test-handoff: FAIL: no arc was changed"; exit 1; }; true
	@def=$$(sha256sum $(HANDOFF_DEF) | cut -d' ' -f1); gds=$$(sha256sum $(HANDOFF_GDS) | cut -d' ' -f1); \
	printf '{"inputs": {"$(HANDOFF_DEF)": "%s", "$(PNR_DIR)/$(DESIGN).gds": "%s"}}\n' $$def $$gds > $(HANDOFF_BAD)/signoff_same.json; \
	printf '{"inputs": {"$(PNR_DIR)/$(HANDOFF_OTHER_STAGE).def": "%s", "$(PNR_DIR)/$(DESIGN).gds": "%s"}}\n' \
	  $$(sha256sum $(PNR_DIR)/$(HANDOFF_OTHER_STAGE).def | cut -d' ' -f1) $$gds > $(HANDOFF_BAD)/signoff_other.json
	@echo "test-handoff: the views with a sign-off report of the same DEF and GDS must pass"; \
	$(HANDOFF_CHECK) $(HANDOFF_GOOD) --gds $(HANDOFF_GDS) $(HANDOFF_SPEFS) $(HANDOFF_LIBERTY) --signoff $(HANDOFF_BAD)/signoff_same.json \
	  > $(HANDOFF_BAD)/same.out 2>&1 \
	  || { cat $(HANDOFF_BAD)/same.out; echo "test-handoff: FAIL: the delivered views failed with their own sign-off report"; exit 1; }
	@set -o pipefail; \
	good="$(HANDOFF_GOOD) $(HANDOFF_SPEFS)"; \
	slow=$(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib; typical=$(HANDOFF_DIR)/$(DESIGN)_tt_025C_1v80.lib; fast=$(HANDOFF_DIR)/$(DESIGN)_ff_n40C_1v95.lib; \
	for case in \
	  "no_pin|FAIL  every port has a pin|--lef $(HANDOFF_BAD)/no_pin.lef --netlist $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LIBERTY)" \
	  "no_cfg_arcs|FAIL  tt_025C_1v80: every port but the clocks|$$good --liberty ss_100C_1v60=$$slow --liberty tt_025C_1v80=$(HANDOFF_BAD)/no_cfg_arcs.lib --liberty ff_n40C_1v95=$$fast" \
	  "swapped|FAIL  ff_n40C_1v95 is faster|$$good --liberty ss_100C_1v60=$$fast --liberty tt_025C_1v80=$$typical --liberty ff_n40C_1v95=$$slow" \
	  "rc_swapped|FAIL  capacitance rises|$(HANDOFF_GOOD) $(HANDOFF_LIBERTY) --spef min=$(HANDOFF_DIR)/$(DESIGN).max.spef --spef max=$(HANDOFF_DIR)/$(DESIGN).min.spef" \
	  "other_stage|FAIL  the views come from stage|$$good $(HANDOFF_LIBERTY) --stage $(HANDOFF_OTHER_STAGE)" \
	  "other_commit|FAIL  the views come from commit|$$good $(HANDOFF_LIBERTY) --commit $$(git rev-parse $(HANDOFF_COMMIT)~1)" \
	  "modified_tree|FAIL  the tree was clean|$$good $(HANDOFF_LIBERTY) --stamp $(HANDOFF_BAD)/modified.stamp" \
	  "signoff_other|FAIL  the sign-off run judged this DEF|$$good $(HANDOFF_LIBERTY) --signoff $(HANDOFF_BAD)/signoff_other.json" \
	  "gds_other|FAIL  the GDS places the DEF's|$$good --gds $(HANDOFF_GDS) $(HANDOFF_LIBERTY) --def $(PNR_DIR)/$(HANDOFF_OTHER_STAGE).def" \
	  "one_arc|FAIL  ss_100C_1v60: the model agrees with flat timing|$$good --liberty ss_100C_1v60=$(HANDOFF_BAD)/one_arc.lib --liberty tt_025C_1v80=$$typical --liberty ff_n40C_1v95=$$fast $(HANDOFF_FLAT)"; do \
	  IFS='|' read -r name expected arguments <<< "$$case"; \
	  echo "test-handoff: case $$name"; \
	  if $(HANDOFF_CHECK) $$arguments > $(HANDOFF_BAD)/$$name.out 2>&1; then \
	    cat $(HANDOFF_BAD)/$$name.out; echo "test-handoff: FAIL: $$name passed the check"; exit 1; \
	  fi; \
	  grep -F "$$expected" $(HANDOFF_BAD)/$$name.out || { cat $(HANDOFF_BAD)/$$name.out; echo "test-handoff: FAIL: $$name was not reported"; exit 1; }; \
	done
	sed '0,/``sas0_rx_data\[31:0\]``/s/\(``sas0_rx_data\[31:0\]`` *input *32 *\)[0-9.]*/\11.00/' $(PIN_TABLE) > $(HANDOFF_BAD)/pins.rst
	@! python3 scripts/pin_table.py --design $(DESIGN) --def $(HANDOFF_DEF) --check $(HANDOFF_BAD)/pins.rst > $(HANDOFF_BAD)/pins.out 2>&1 \
	  || { cat $(HANDOFF_BAD)/pins.out; echo "test-handoff: FAIL: a moved pin passed the pin table check"; exit 1; }
	@grep -F "sas0_rx_data[31:0]" $(HANDOFF_BAD)/pins.out || { cat $(HANDOFF_BAD)/pins.out; echo "test-handoff: FAIL: the moved pin was not reported"; exit 1; }
	@echo "test-handoff: PASS (each bad view, source and table was reported)"

$(HANDOFF_GDS): $(PNR_DIR)/$(DESIGN).gds $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

# The banned-cell check of both delivered netlists and of the final DEF, fillers included
handoff-cells: $(HANDOFF_CELLS)
$(HANDOFF_CELLS): $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pwr.v $(HANDOFF_DEF) $(LIB_DIR)/summary.txt scripts/check_banned.tcl
	rm -f $@
	tclsh scripts/check_banned.tcl -lib $(LIB_DIR) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pwr.v $(HANDOFF_DEF) > $@.part 2>&1; \
	  status=$$?; cat $@.part; test $$status -eq 0 && mv $@.part $@

HANDOFF_STAGE_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(PNR_DIR)/$(HANDOFF_STAGE).$(corner).spef)

$(HANDOFF_VIEWS) &: $(HANDOFF_DB) $(HANDOFF_STAGE_SPEFS) $(HANDOFF_SOURCE) $(FLOW_DIR)/handoff.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(HANDOFF_VIEWS) $(HANDOFF_STAMP)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(PNR_DIR)/$(HANDOFF_STAGE).$(corner).spef $(HANDOFF_DIR)/$(DESIGN).$($(corner)_RC).spef &&) true
	HANDOFF_STEP=views HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR) -log $(HANDOFF_WORK)/views.log $(FLOW_DIR)/handoff.tcl
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view not written" >&2; exit 1; }; done

# Clock insertion of the final stage at each corner on its own RC, for the chip's tree
# The report's own verdict on the insertion limit is kept in the file but does
# not stop the hand-off; the limit is judged by make clock-report and sign-off.
HANDOFF_CLOCK_FIGURES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(corner).txt)
$(HANDOFF_CLOCKS): $(HANDOFF_CLOCK_FIGURES) scripts/clock_report.tcl
	rm -f $@
	tclsh scripts/clock_report.tcl $(HANDOFF_CLOCK_FIGURES) > $@.part; cat $@.part
	@for corner in $(HANDOFF_CORNERS); do for clock in core_clk cfg_clk; do \
	  grep -Eq "^$$corner +$$clock +all " $@.part || { echo "handoff: no $$clock insertion at $$corner in $@.part" >&2; exit 1; }; \
	done; done
	mv $@.part $@

# The models' constraints lack the driving cells, which would add the clock port's driver to every arc
$(HANDOFF_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell ' $(SDC_FILES) || { echo "handoff: no set_driving_cell line in $(SDC_FILES)" >&2; exit 1; }
	for sdc in $(SDC_FILES); do sed '/^set_driving_cell /d' $$sdc > $(@D)/$$(basename $$sdc); done

# One session a corner for the model, one for its clock insertion and one for the flat timing of the compared ports
define handoff_corner
$(HANDOFF_DIR)/$(DESIGN)_$(1).lib: $(HANDOFF_DIR)/$(DESIGN).$($(1)_RC).spef $(HANDOFF_SDC) $(HANDOFF_DB) $(FLOW_DIR)/handoff.tcl
	rm -f $$@
	HANDOFF_STEP=liberty HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN).$($(1)_RC).spef \
	  $(PNR) -log $(HANDOFF_WORK)/liberty_$(1).log $(FLOW_DIR)/handoff.tcl
	@test -s $$@ || { echo "handoff: $$@ not written" >&2; exit 1; }

$(HANDOFF_WORK)/clock_$(1).txt: $(HANDOFF_DIR)/$(DESIGN).$($(1)_RC).spef $(HANDOFF_DB) scripts/clock_report.tcl
	rm -f $$@
	CLOCK_DB=$(HANDOFF_DB) CLOCK_CORNER=$(1) CLOCK_PARASITICS=$(HANDOFF_DIR)/$(DESIGN).$($(1)_RC).spef CLOCK_OUT=$$@ \
	  $(PNR) -log $(HANDOFF_WORK)/clock_$(1).log scripts/clock_report.tcl > /dev/null
	@grep "^clock report" $(HANDOFF_WORK)/clock_$(1).log
	@test -s $$@ || { echo "handoff: $$@ not written" >&2; exit 1; }

$(HANDOFF_WORK)/ports_$(1).txt: $(HANDOFF_DIR)/$(DESIGN).$($(1)_RC).spef $(HANDOFF_DIR)/$(DESIGN).func.sdc $(HANDOFF_DB) $(FLOW_DIR)/handoff.tcl flow/handoff.mk
	rm -f $$@
	HANDOFF_STEP=ports HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN).$($(1)_RC).spef HANDOFF_PORTS="$(HANDOFF_PORTS)" HANDOFF_PORTS_OUT=$$@ \
	  $(PNR) -log $(HANDOFF_WORK)/ports_$(1).log $(FLOW_DIR)/handoff.tcl
	@test -s $$@ || { echo "handoff: $$@ not written" >&2; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))
