# stpb_cluster settings

set DESIGN_NAME stpb_cluster

# inputs from make
foreach name {RESULTS_DIR REPORTS_DIR LIB_DIR NETLIST SDC_FUNC SDC_SHIFT TECH_LEF SC_LEF RC_FILE MACRO_LEFS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup: environment variable $name is not set"
  }
  set $name $::env($name)
}

# restricted views
set SLOW_LIBS [lsort [glob -nocomplain $LIB_DIR/sky130_fd_sc_hd__ss_100C_1v60*.lib]]
set FAST_LIBS [lsort [glob -nocomplain $LIB_DIR/sky130_fd_sc_hd__ff_n40C_1v95*.lib]]
set DONT_USE_FILE $LIB_DIR/dont_use.txt

# corners
set SLOW_CORNER ss_100C_1v60
set FAST_CORNER ff_n40C_1v95

# library cells
# Low-power cells want supplies or isolation that this block lacks, so the
# flow bars them beside the restricted list. Repair also brought in and2_0,
# whose npc layer breaks npc.2 against a neighbouring decap, o21ai_0 or
# clkbuf_1 (35 markers in the routed layout), so it is barred too.
set FLOW_DONT_USE {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__and2_0}
set PLACE_SITE unithd
set TAP_CELL sky130_fd_sc_hd__tapvpwrvgnd_1
set TIE_CELL sky130_fd_sc_hd__conb_1
set SCAN_OUT_GATE sky130_fd_sc_hd__and2_2

# supplies
set POWER_NET VDD
set GROUND_NET VSS

# layers
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set PDN_TOP_LAYER met5
set IO_LAYER_HORIZONTAL met3
set IO_LAYER_VERTICAL met2

# scan
# cfg_clk registers take the chains that the constraints time on cfg_clk.
set SCAN_CHAIN_COUNT 16
set SCAN_CLOCK_CHAINS {cfg_clk {14 15}}

# placement
# The density is a ceiling for each bin, not a spread: the placer packs each
# port's logic up to it between the port's pins and its SRAMs and leaves the
# rest of the band empty, so the 1.1 netlist, 7,400 cells smaller, takes less
# of each band rather than thinning out. A ceiling of 0.65 made the clusters
# denser and left 9 congested gcells against 5 at 0.60.
# The placer stops making room for wires once its own estimate of the global
# routes reaches this share of capacity. The clock tree and the repairs add
# some 11,600 cells and 7,000 clock nets after it, so it aims below 1.0; at
# 0.85 it also thins the tag maps, where the last congested gcells were.
set PLACE_DENSITY 0.60
set PLACE_ROUTABILITY_TARGET 0.85
