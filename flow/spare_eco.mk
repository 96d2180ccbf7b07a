# Trial of a metal-only change on the spare cells
#
# make spare-eco draws the specification's next planned fix (a register bit
# with its next-state logic in each port, from one spare group each) on the
# routed final stage, in a folder of its own, and judges it: routing
# violations and antennas, the metal-only check against the final stage,
# extraction and timing at the three corners, the slack of the tapped nets
# and new registers before and after, the scan flush of the changed netlist
# and the changed GDS. make spare-eco-signoff then runs sign-off's layout
# checks on the changed layout. The release flow and its folder are left as
# they are.

SPARE_ECO_DIR     ?= $(BUILD)/spare_eco
SPARE_ECO_REPORTS  = $(SPARE_ECO_DIR)/reports
SPARE_ECO_STAGE    = 11_spare_eco
SPARE_ECO_BASE     = $(PNR_DIR)/10_eco
SPARE_ECO_INPUTS   = $(SPARE_ECO_BASE).odb $(FLOW_DIR)/spare_eco.tcl $(SDC_FILES) $(FLOW_COMMON) $(DESIGN_VIEWS)
SPARE_ECO_DB       = $(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).odb
SPARE_ECO_DEF      = $(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).def
SPARE_ECO_PATCH    = $(SPARE_ECO_REPORTS)/$(SPARE_ECO_STAGE).patch
SPARE_ECO_SPEFS    = $(foreach corner,$(TIMING_CORNERS),$(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).$(corner).spef)
SPARE_ECO_NETS     = $(SPARE_ECO_REPORTS)/nets.txt
# Sign-off reads the changed layout under the final stage's file names
SPARE_ECO_VIEW     = $(SPARE_ECO_DIR)/view
SPARE_ECO_SIGNOFF  = $(SPARE_ECO_DIR)/signoff
SPARE_ECO_CHECKS  ?= routing,antenna,parasitics,electrical,slack,clocks,lvs,drc

.PHONY: spare-eco spare-eco-signoff spare-eco-floorplan test-check-metal-only

spare-eco: $(SPARE_ECO_NETS) $(SPARE_ECO_VIEW)/$(DESIGN).gds
	python3 scripts/check_metal_only.py --base $(SPARE_ECO_BASE).def --changed $(SPARE_ECO_DEF) \
	  | tee $(SPARE_ECO_REPORTS)/metal_only.txt; exit $${PIPESTATUS[0]}
	NETLIST=$(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).v CHAINS=$(PNR_DIR)/scan_chains.txt SCAN_FLUSH_DIR=$(SPARE_ECO_DIR)/scan_flush \
	  scripts/scan_flush.sh | tee $(SPARE_ECO_REPORTS)/scan_flush.txt; exit $${PIPESTATUS[0]}
	@cat $(SPARE_ECO_PATCH)
	@grep -h "^extracted" $(SPARE_ECO_REPORTS)/$(SPARE_ECO_STAGE).slack
	@cat $(SPARE_ECO_NETS)

# The change, rerun when the content of its inputs changes
$(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).sum: FORCE $(SPARE_ECO_BASE).odb
	@mkdir -p $(SPARE_ECO_DIR)
	@for input in $(SPARE_ECO_INPUTS); do test -s $$input || { echo "spare-eco: missing input $$input" >&2; exit 1; }; done
	@sha256sum $(SPARE_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_ECO_DB): $(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).sum
	@echo "== $(SPARE_ECO_STAGE): running $(FLOW_DIR)/spare_eco.tcl"
	@rm -f $@ $(SPARE_ECO_DEF)
	STAGE=$(SPARE_ECO_STAGE) RESULTS_DIR=$(SPARE_ECO_DIR) REPORTS_DIR=$(SPARE_ECO_REPORTS) SPARE_ECO_FROM=$(SPARE_ECO_BASE).odb \
	  $(PNR) -log $(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).log $(FLOW_DIR)/spare_eco.tcl
	@test -s $@ || { echo "spare-eco: no database written" >&2; exit 1; }
	@test "$$(tail -n 1 $(SPARE_ECO_REPORTS)/$(SPARE_ECO_STAGE).checks)" = PASS \
	  || { echo "spare-eco: flow check failed, see $(SPARE_ECO_REPORTS)/$(SPARE_ECO_STAGE).checks" >&2; exit 1; }
	@grep -q "^violations 0$$" $(SPARE_ECO_PATCH) || { echo "spare-eco: routing violations, see $(SPARE_ECO_PATCH)" >&2; exit 1; }

# Extraction at each corner, one session each, as for the flow's stages
$(SPARE_ECO_SPEFS) &: $(SPARE_ECO_DB) $(FLOW_DIR)/extract.tcl
	@rm -f $(SPARE_ECO_SPEFS)
	@pids=""; for pair in $(RC_RULES); do \
	  corner=$${pair%:*}; \
	  EXTRACT_DEF=$(SPARE_ECO_DEF) EXTRACT_SPEF=$(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).$$corner.spef \
	    EXTRACT_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$${pair#*:}.calibre \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit $(FLOW_DIR)/extract.tcl > $(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).$$corner.extract.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@for spef in $(SPARE_ECO_SPEFS); do test -s $$spef || { echo "spare-eco: no parasitics $$spef" >&2; exit 1; }; done

# Timing of the changed stage, and the slack of the changed nets before and after
$(SPARE_ECO_NETS): $(SPARE_ECO_SPEFS) $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/spare_eco_timing.tcl $(call stage_spefs,10_eco)
	@rm -f $@ $(SPARE_ECO_REPORTS)/$(SPARE_ECO_STAGE).slack $(SPARE_ECO_REPORTS)/$(SPARE_ECO_STAGE).paths.rpt
	@for corner in $(TIMING_CORNERS); do \
	  STAGE=$(SPARE_ECO_STAGE) TIMING_CORNER=$$corner RESULTS_DIR=$(SPARE_ECO_DIR) REPORTS_DIR=$(SPARE_ECO_REPORTS) \
	    $(PNR) -log $(SPARE_ECO_DIR)/$(SPARE_ECO_STAGE).$$corner.timing.log $(FLOW_DIR)/timing.tcl > /dev/null \
	    || { echo "spare-eco: timing at $$corner failed" >&2; exit 1; }; \
	done
	@for stage in 10_eco $(SPARE_ECO_STAGE); do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  dir=$$([ $$stage = 10_eco ] && echo $(PNR_DIR) || echo $(SPARE_ECO_DIR)); \
	  STAGE=$$stage TIMING_CORNER=$$corner RESULTS_DIR=$$dir REPORTS_DIR=$(SPARE_ECO_REPORTS) \
	    SPARE_ECO_PATCH=$(SPARE_ECO_PATCH) SPARE_ECO_OUT=$@.part \
	    $(PNR) -log $(SPARE_ECO_DIR)/nets.$$stage.$$corner.log $(FLOW_DIR)/spare_eco_timing.tcl > /dev/null \
	    || { echo "spare-eco: net timing of $$stage at $$corner failed" >&2; rm -f $@.part; exit 1; }; \
	done; done
	@mv $@.part $@

# The changed layout under the names that sign-off reads
$(SPARE_ECO_VIEW)/$(DESIGN).gds: $(SPARE_ECO_DB) $(PNR_DIR)/$(DESIGN).lyt $(FLOW_DIR)/gds.py $(CELL_GDS) $(SRAM_GDS)
	@mkdir -p $(SPARE_ECO_VIEW)
	cp $(SPARE_ECO_DEF) $(SPARE_ECO_VIEW)/10_eco.def
	rm -f $@
	GDS_DEF=$(SPARE_ECO_VIEW)/10_eco.def GDS_LYT=$(PNR_DIR)/$(DESIGN).lyt GDS_CELLS="$(CELL_GDS) $(SRAM_GDS)" GDS_OUT=$@ \
	  python3 $(FLOW_DIR)/gds.py
	@test -s $@ || { echo "spare-eco: no GDS written" >&2; exit 1; }

# Sign-off's layout checks on the changed layout
spare-eco-signoff: $(SPARE_ECO_VIEW)/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) --only $(SPARE_ECO_CHECKS) --out $(SPARE_ECO_SIGNOFF) \
	  -D pnr=$(SPARE_ECO_VIEW) -D synth=$(dir $(NETLIST)) | tee $(SPARE_ECO_DIR)/signoff.log; exit $${PIPESTATUS[0]}

# The floorplan check on the changed layout. It holds unused spares tied, open
# and out of the chains, so it fails on each spare pin that the change took
# and on the new flops, which are in no chain; its exit status is the
# check's.
spare-eco-floorplan: $(SPARE_ECO_DB)
	CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_DEF=$(SPARE_ECO_DEF) CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl | tee $(SPARE_ECO_REPORTS)/floorplan.txt; exit $${PIPESTATUS[0]}

# The metal-only check seen to fail on a changed DEF with one cell moved by a
# site and on one with a wire put on li1
test-check-metal-only:
	@test -s $(SPARE_ECO_DEF) || { echo "test-check-metal-only: FAIL: missing $(SPARE_ECO_DEF) (make spare-eco)"; exit 1; }
	@mkdir -p $(SPARE_ECO_DIR)/bad
	@python3 scripts/check_metal_only.py --base $(SPARE_ECO_BASE).def --changed $(SPARE_ECO_DEF) > $(SPARE_ECO_DIR)/bad/good.out \
	  || { cat $(SPARE_ECO_DIR)/bad/good.out; echo "test-check-metal-only: FAIL: the trial's DEF failed"; exit 1; }
	@awk 'BEGIN{done=0} /^COMPONENTS/{c=1} c && !done && /spare_port0_.*_nand2_0/ && /PLACED \(/ { match($$0, /PLACED \( [0-9]+/); x=substr($$0, RSTART+9, RLENGTH-9); sub("PLACED \\( " x, "PLACED ( " x+460); done=1 } {print}' \
	  $(SPARE_ECO_DEF) > $(SPARE_ECO_DIR)/bad/moved.def
	@! cmp -s $(SPARE_ECO_DEF) $(SPARE_ECO_DIR)/bad/moved.def || { echo "test-check-metal-only: FAIL: no cell was moved"; exit 1; }
	@! python3 scripts/check_metal_only.py --base $(SPARE_ECO_BASE).def --changed $(SPARE_ECO_DIR)/bad/moved.def > $(SPARE_ECO_DIR)/bad/moved.out \
	  || { cat $(SPARE_ECO_DIR)/bad/moved.out; echo "test-check-metal-only: FAIL: a moved cell passed"; exit 1; }
	@grep "^FAIL" $(SPARE_ECO_DIR)/bad/moved.out
	@awk 'BEGIN{done=0} /^NETS/{n=1} n && !done && /(ROUTED|NEW) met1 \( [0-9]+ [0-9*]+ \) \(/ { sub(/ met1 \(/, " li1 ("); done=1 } {print}' \
	  $(SPARE_ECO_DEF) > $(SPARE_ECO_DIR)/bad/li1.def
	@! cmp -s $(SPARE_ECO_DEF) $(SPARE_ECO_DIR)/bad/li1.def || { echo "test-check-metal-only: FAIL: no wire was put on li1"; exit 1; }
	@! python3 scripts/check_metal_only.py --base $(SPARE_ECO_BASE).def --changed $(SPARE_ECO_DIR)/bad/li1.def > $(SPARE_ECO_DIR)/bad/li1.out \
	  || { cat $(SPARE_ECO_DIR)/bad/li1.out; echo "test-check-metal-only: FAIL: a wire on li1 passed"; exit 1; }
	@grep "^FAIL" $(SPARE_ECO_DIR)/bad/li1.out
	@echo "test-check-metal-only: PASS (the trial passes; a moved cell and a wire on li1 fail)"
