# Physical flow of stpb_cluster

ifndef PNR
include tools/pnr.mk
endif

BUILD       ?= build
DESIGN      ?= stpb_cluster
PNR_DIR     ?= $(BUILD)/pnr
LIB_DIR     ?= $(BUILD)/lib
NETLIST     ?= $(BUILD)/synth/$(DESIGN).v
SDC_FUNC    ?= constraints/$(DESIGN).func.sdc
SDC_SHIFT   ?= constraints/$(DESIGN).shift.sdc
PDK_ROOT    ?= /opt/pdk
PDK         ?= sky130A
FLOW_HOME   ?= /opt/orfs/flow
TECH_LEF    ?= $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF      ?= $(LIB_DIR)/sky130_fd_sc_hd.lef
RC_FILE     ?= $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
LYT_FILE    ?= $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS    ?= $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS    ?= $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
# The SRAM views exist only after make lib, so an empty value from an outer make is found again
ifeq ($(strip $(MACRO_LEFS)),)
MACRO_LEFS   = $(or $(wildcard $(LIB_DIR)/sram/*.lef),$(wildcard $(LIB_DIR)/sky130_sram_*.lef))
endif
ifeq ($(strip $(MACRO_LIBS)),)
MACRO_LIBS   = $(or $(wildcard $(LIB_DIR)/sram/*.lib),$(wildcard $(LIB_DIR)/sky130_sram_*.lib))
endif
OPENROAD    ?= openroad

export RESULTS_DIR = $(PNR_DIR)
export REPORTS_DIR = $(PNR_DIR)/reports
export LIB_DIR NETLIST SDC_FUNC SDC_SHIFT TECH_LEF SC_LEF RC_FILE MACRO_LEFS MACRO_LIBS

SDC_FILES    = $(sort $(SDC_FUNC) $(SDC_SHIFT) $(wildcard $(dir $(SDC_FUNC))$(DESIGN).*.sdc))
FLOW_DIR     = flow/$(DESIGN)
# Procedures that only the stages after placement read
LATE_COMMON  = flow/lib/clock.tcl flow/lib/slack.tcl
FLOW_COMMON  = $(filter-out $(LATE_COMMON),$(wildcard flow/lib/*.tcl)) $(FLOW_DIR)/setup.tcl
LIB_VIEWS    = $(sort $(wildcard $(LIB_DIR)/*.lib) $(MACRO_LEFS) $(MACRO_LIBS) $(LIB_DIR)/dont_use.txt)
DESIGN_VIEWS = $(TECH_LEF) $(SC_LEF) $(RC_FILE) $(LIB_VIEWS)

STAGES = 1_floorplan 2_pdn 3_scan_swap 4_gplace 5_scan_stitch 6_place
ROUTE_STAGES = 7_cts 8_groute 9_route 10_eco

# Corners of the routed stages' timing, each with the kit's extraction rules
TIMING_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_DIR  ?= $(PDK_ROOT)/$(PDK)/libs.tech/openlane
RC_RULES       = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
stage_spefs    = $(foreach corner,$(TIMING_CORNERS),$(PNR_DIR)/$(1).$(corner).spef)

# The clock stage may read the placed database of another run's folder
PLACE_DIR ?= $(PNR_DIR)
export PLACE_DIR

# stage inputs besides the previous stage's database
1_floorplan_INPUTS   = $(NETLIST) $(FLOW_DIR)/floorplan.tcl
2_pdn_INPUTS         = $(PNR_DIR)/1_floorplan.odb $(FLOW_DIR)/pdn.tcl
3_scan_swap_INPUTS   = $(PNR_DIR)/2_pdn.odb $(FLOW_DIR)/scan.tcl
4_gplace_INPUTS      = $(PNR_DIR)/3_scan_swap.odb $(FLOW_DIR)/place.tcl $(SDC_FILES)
5_scan_stitch_INPUTS = $(PNR_DIR)/4_gplace.odb $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/spares.tcl $(SDC_FILES)
6_place_INPUTS       = $(PNR_DIR)/5_scan_stitch.odb $(FLOW_DIR)/place.tcl $(SDC_FILES)
7_cts_INPUTS         = $(PLACE_DIR)/6_place.odb $(FLOW_DIR)/clock.tcl $(SDC_FILES) $(LATE_COMMON)
8_groute_INPUTS      = $(PNR_DIR)/7_cts.odb $(FLOW_DIR)/route.tcl $(SDC_FILES) $(LATE_COMMON)
9_route_INPUTS       = $(PNR_DIR)/8_groute.odb $(REPORTS_DIR)/8_groute.overflow $(FLOW_DIR)/route.tcl $(SDC_FILES) $(LATE_COMMON) $(LIB_DIR)/approved.txt
10_eco_INPUTS        = $(PNR_DIR)/9_route.odb $(call stage_spefs,9_route) $(FLOW_DIR)/eco.tcl $(SDC_FILES) $(LATE_COMMON) \
                       $(LIB_DIR)/approved.txt $(ECO_LEAF_DELAYS)

1_floorplan_SCRIPT   = floorplan.tcl
2_pdn_SCRIPT         = pdn.tcl
3_scan_swap_SCRIPT   = scan.tcl
4_gplace_SCRIPT      = place.tcl
5_scan_stitch_SCRIPT = scan.tcl
6_place_SCRIPT       = place.tcl
7_cts_SCRIPT         = clock.tcl
8_groute_SCRIPT      = route.tcl
9_route_SCRIPT       = route.tcl
10_eco_SCRIPT        = eco.tcl

# ECO margins in ns, and a file of clock-leaf delays for port registers, one
# line each: the register's clock pin, the buffer master and a count. The
# hold margin keeps hold at ff at least at release 1.0's 0.058 ns; the route
# stage repairs to 0.05 ns on its estimate, which the extracted AXI input
# paths of release 1.1 undercut (0.042 ns).
ECO_SETUP_MARGIN ?= 0.0
ECO_HOLD_MARGIN  ?= 0.06
ECO_LEAF_DELAYS  ?=
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_LEAF_DELAYS
10_eco_SETTINGS = setup margin $(ECO_SETUP_MARGIN), hold margin $(ECO_HOLD_MARGIN), leaf delays $(or $(ECO_LEAF_DELAYS),none)

.PHONY: floorplan pdn scan-swap gplace place cts groute route eco gds clock-report picture clock-picture spare-picture check-floorplan clean-pnr FORCE

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan-swap: $(PNR_DIR)/3_scan_swap.odb
gplace: $(PNR_DIR)/5_scan_stitch.odb
	@test "$$(tail -n 1 $(REPORTS_DIR)/5_scan_stitch.checks 2>/dev/null)" = PASS \
	  || { echo "gplace: flow check of 5_scan_stitch did not pass, see $(REPORTS_DIR)/5_scan_stitch.checks"; exit 1; }
	@echo "gplace: flow check of 5_scan_stitch passed"
place: $(PNR_DIR)/6_place.odb
cts: $(PNR_DIR)/7_cts.odb
groute: $(PNR_DIR)/8_groute.odb
route: $(PNR_DIR)/9_route.odb $(REPORTS_DIR)/9_route.slack
eco: $(PNR_DIR)/10_eco.odb $(REPORTS_DIR)/9_route.slack $(REPORTS_DIR)/10_eco.slack
gds: $(PNR_DIR)/$(DESIGN).gds $(REPORTS_DIR)/9_route.slack $(REPORTS_DIR)/10_eco.slack

# A stage reruns only when the checksum of its inputs changes: the sum file is
# rewritten, and so dated anew, only when its content differs.
define stage_rules
$(PNR_DIR)/$(1).sum: FORCE $(filter %.odb %.spef %.overflow,$($(1)_INPUTS))
	@mkdir -p $(PNR_DIR)
	@for input in $$($(1)_INPUTS) $(FLOW_COMMON) $(DESIGN_VIEWS); do \
	  test -s $$$$input || { echo "$(1): missing input $$$$input" >&2; exit 1; }; \
	done
	@{ sha256sum $$($(1)_INPUTS) $(FLOW_COMMON) $(DESIGN_VIEWS) && echo "settings: $$($(1)_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sum
	@echo "== $(1): running $(FLOW_DIR)/$$($(1)_SCRIPT)"
	@rm -f $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def
	@start=$$$$(date +%s); \
	STAGE=$(1) $(PNR) -log $(PNR_DIR)/$(1).log $(FLOW_DIR)/$$($(1)_SCRIPT); \
	status=$$$$?; \
	echo "== $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s, log $(PNR_DIR)/$(1).log"; \
	exit $$$$status
	@test -s $$@ || { echo "$(1): no database written" >&2; exit 1; }
endef
$(foreach stage,$(STAGES) $(ROUTE_STAGES),$(eval $(call stage_rules,$(stage))))

# Parasitics and timing of the routed stages, as sign-off reads them
# The layout tool's own extraction gave 9% more capacitance than sign-off's
# with the same rules, and 0.235 ns less setup slack on the worst path, so
# OpenROAD extracts the stage's DEF, one corner a session, as sign-off does.
# A stage that left the layout of the stage before it as it was takes that
# stage's parasitics.
define timing_rules
$(call stage_spefs,$(1)) &: $(PNR_DIR)/$(1).odb $(FLOW_DIR)/extract.tcl $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(if $(2),$(call stage_spefs,$(2)))
	@rm -f $(call stage_spefs,$(1))
	@if [ -n "$(2)" ] && cmp -s $(PNR_DIR)/$(1).def $(PNR_DIR)/$(2).def; then \
	  echo "== $(1): layout as in $(2), parasitics copied"; \
	  for corner in $(TIMING_CORNERS); do cp $(PNR_DIR)/$(2).$$$$corner.spef $(PNR_DIR)/$(1).$$$$corner.spef || exit 1; done; \
	  exit 0; \
	fi; \
	echo "== $(1): extracting $(PNR_DIR)/$(1).def at $(TIMING_CORNERS)"; \
	start=$$$$(date +%s); pids=""; \
	for pair in $(RC_RULES); do \
	  corner=$$$${pair%:*}; \
	  EXTRACT_DEF=$(PNR_DIR)/$(1).def EXTRACT_SPEF=$(PNR_DIR)/$(1).$$$$corner.spef \
	    EXTRACT_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$$$${pair#*:}.calibre \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit $(FLOW_DIR)/extract.tcl > $(PNR_DIR)/$(1).$$$$corner.extract.log 2>&1 & \
	  pids="$$$$pids $$$$!"; \
	done; \
	status=0; for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	grep -h "^extract: wrote" $(foreach corner,$(TIMING_CORNERS),$(PNR_DIR)/$(1).$(corner).extract.log); \
	echo "== $(1): extraction exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status
	@for spef in $(call stage_spefs,$(1)); do test -s $$$$spef || { echo "$(1): no parasitics $$$$spef" >&2; exit 1; }; done

$(REPORTS_DIR)/$(1).slack: $(call stage_spefs,$(1)) $(FLOW_DIR)/timing.tcl $(SDC_FILES) $(LATE_COMMON) $(FLOW_COMMON)
	@echo "== $(1): timing on the extracted parasitics"
	@rm -f $$@ $(REPORTS_DIR)/$(1).paths.rpt
	@for corner in $(TIMING_CORNERS); do \
	  STAGE=$(1) TIMING_CORNER=$$$$corner $(PNR) -log $(PNR_DIR)/$(1).$$$$corner.timing.log $(FLOW_DIR)/timing.tcl \
	    || { echo "$(1): timing at $$$$corner failed, log $(PNR_DIR)/$(1).$$$$corner.timing.log" >&2; rm -f $$@; exit 1; }; \
	done
	@test -s $$@ || { echo "$(1): no timing report $$@" >&2; exit 1; }
	@grep -h "^extracted" $$@
endef
$(eval $(call timing_rules,9_route))
$(eval $(call timing_rules,10_eco,9_route))

# Global-route overflow, read from the router's own log
# Detailed routing starts only from a global route whose overflow was read
# and is zero.
ROUTE_OVERFLOW = tools/route_overflow.tcl
$(REPORTS_DIR)/8_groute.overflow: $(PNR_DIR)/8_groute.odb $(ROUTE_OVERFLOW)
	@mkdir -p $(REPORTS_DIR)
	@tclsh $(ROUTE_OVERFLOW) $(PNR_DIR)/8_groute.log > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "== 8_groute: global route $$(cat $@), read from $(PNR_DIR)/8_groute.log"

# Clock insertion at the three corners, one session each
CLOCK_STAGE   ?= 10_eco
CLOCK_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_FIGURES  = $(foreach corner,$(CLOCK_CORNERS),$(REPORTS_DIR)/$(CLOCK_STAGE).clock.$(corner))
# A routed stage is timed on its own corner's extraction
CLOCK_PARASITICS ?= $(if $(filter 7_cts,$(CLOCK_STAGE)),placement,$(if $(filter 9_route 10_eco,$(CLOCK_STAGE)),$(PNR_DIR)/$(CLOCK_STAGE).$$corner.spef,global_routing))
clock-report: scripts/clock_report.tcl
	@test -s $(PNR_DIR)/$(CLOCK_STAGE).odb || { echo "clock-report: no database $(PNR_DIR)/$(CLOCK_STAGE).odb"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	  rm -f $(REPORTS_DIR)/$(CLOCK_STAGE).clock.$$corner; \
	  CLOCK_DB=$(PNR_DIR)/$(CLOCK_STAGE).odb CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	    CLOCK_OUT=$(REPORTS_DIR)/$(CLOCK_STAGE).clock.$$corner \
	    $(PNR) -log $(REPORTS_DIR)/$(CLOCK_STAGE).clock.$$corner.log scripts/clock_report.tcl > /dev/null || exit 1; \
	  grep "^clock report" $(REPORTS_DIR)/$(CLOCK_STAGE).clock.$$corner.log; \
	done
	@cat $(REPORTS_DIR)/$(CLOCK_STAGE).clock.ss_100C_1v60.paths
	tclsh scripts/clock_report.tcl $(CLOCK_FIGURES) | tee $(REPORTS_DIR)/$(CLOCK_STAGE).clock.rpt; exit $${PIPESTATUS[0]}

# Merge the routed DEF with the cells' and SRAMs' GDS
# The run-time copy of the technology file names the LEFs by absolute path.
$(PNR_DIR)/$(DESIGN).lyt: $(LYT_FILE) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
	@for input in $^; do test -s $$input || { echo "gds: missing input $$input" >&2; exit 1; }; done
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $(LYT_FILE) > $@
	@grep -q '<lef-files>$(abspath $(TECH_LEF))</lef-files>' $@ || { echo "gds: no LEF paths set in $@" >&2; rm -f $@; exit 1; }

$(PNR_DIR)/$(DESIGN).gds: $(PNR_DIR)/10_eco.odb $(PNR_DIR)/$(DESIGN).lyt $(FLOW_DIR)/gds.py $(CELL_GDS) $(SRAM_GDS)
	@echo "== gds: merging $(PNR_DIR)/10_eco.def"
	rm -f $@
	GDS_DEF=$(PNR_DIR)/10_eco.def GDS_LYT=$(PNR_DIR)/$(DESIGN).lyt GDS_CELLS="$(CELL_GDS) $(SRAM_GDS)" GDS_OUT=$@ \
	  python3 $(FLOW_DIR)/gds.py
	@test -s $@ || { echo "gds: no GDS written" >&2; exit 1; }

# Layout pictures of a stage, the placed one unless PICTURE_STAGE names another
PICTURE_STAGE ?= 6_place
$(PNR_DIR)/layout.png $(PNR_DIR)/clock.png $(PNR_DIR)/spares.png: flow/picture.tcl FORCE
	@test -s $(PNR_DIR)/$(PICTURE_STAGE).def || { echo "picture: no layout $(PNR_DIR)/$(PICTURE_STAGE).def"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$@ \
	  PICTURE_CLOCK=$(if $(filter clock.png,$(notdir $@)),1,0) PICTURE_SPARES=$(if $(filter spares.png,$(notdir $@)),1,0) \
	  $(OPENROAD) -gui -no_splash -exit flow/picture.tcl

picture: $(PNR_DIR)/layout.png
clock-picture: $(PNR_DIR)/clock.png
spare-picture: $(PNR_DIR)/spares.png

# Floorplan and scan targets
CHECK_STAGE ?= 5_scan_stitch
# The checks read a built stage and never build one: a stage rule called
# here with another netlist would route the layout again from that netlist.
check-floorplan:
	@test -s $(PNR_DIR)/$(CHECK_STAGE).def || { echo "check-floorplan: no layout $(PNR_DIR)/$(CHECK_STAGE).def"; exit 1; }
	CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_DEF=$(PNR_DIR)/$(CHECK_STAGE).def \
	  CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The spare checks, seen to fail on a copy of the checked stage with spare
# faults planted, each of which must be reported
SPARES_TEST_DIR ?= $(BUILD)/spares_test
.PHONY: test-check-spares
test-check-spares:
	@test -s $(PNR_DIR)/$(CHECK_STAGE).def || { echo "test-check-spares: FAIL: no layout $(PNR_DIR)/$(CHECK_STAGE).def"; exit 1; }
	@mkdir -p $(SPARES_TEST_DIR)
	python3 scripts/plant_spare_faults.py $(PNR_DIR)/$(CHECK_STAGE).def $(PNR_DIR)/scan_chains.txt \
	  $(SPARES_TEST_DIR)/bad.def $(SPARES_TEST_DIR)/bad_chains.txt $(SPARES_TEST_DIR)/expected.txt
	@echo "test-check-spares: checking $(SPARES_TEST_DIR)/bad.def"
	@if CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_DEF=$(SPARES_TEST_DIR)/bad.def CHECK_CHAINS=$(SPARES_TEST_DIR)/bad_chains.txt \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(SPARES_TEST_DIR)/bad.out 2>&1; then \
	  grep -E '^(PASS|FAIL|INFO)' $(SPARES_TEST_DIR)/bad.out; echo "test-check-spares: FAIL: the check passed the planted faults"; exit 1; \
	fi
	@grep -q '^check_floorplan: [0-9]* checks, [0-9]* failed' $(SPARES_TEST_DIR)/bad.out \
	  || { tail -n 20 $(SPARES_TEST_DIR)/bad.out; echo "test-check-spares: FAIL: the check did not finish"; exit 1; }
	@while read -r expected; do \
	  grep -F "$$expected" $(SPARES_TEST_DIR)/bad.out \
	    || { grep '^FAIL' $(SPARES_TEST_DIR)/bad.out; echo "test-check-spares: FAIL: not reported: $$expected"; exit 1; }; \
	done < $(SPARES_TEST_DIR)/expected.txt
	@echo "test-check-spares: PASS ($$(wc -l < $(SPARES_TEST_DIR)/expected.txt) planted faults reported)"

clean-pnr:
	rm -rf $(PNR_DIR)
