# stpb_cluster routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/slack.tcl

if {$::env(STAGE) ne "8_groute"} {
  error "route: unknown stage $::env(STAGE)"
}

stage_begin 8_groute
file delete $REPORTS_DIR/8_groute.slack
open_stage 7_cts
set ::env(TEST_CONTROLS_FREE) 1
set ::clock_tree_built 1
read_constraints func $SDC_FUNC

# Set the layers and their global-route cuts
# Vertical wires between the bands and the channel pass only through the
# 60 um gaps between the SRAM columns, where met2 and met4 are needed in full:
# with cuts of 0.35 and 0.1 on them the west gap overflowed by about a
# quarter of its tracks.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.0

# Route on the gcell grid
set congestion $REPORTS_DIR/8_groute.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
progress "global route done"

# Protect long wires into gates with diodes
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
progress "antennas repaired"

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corner_slack "routed"
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.05
legalize_placement
global_route -end_incremental -allow_congestion
progress "timing repaired on the global routes"

# Count overflow and antenna faults
set overflow "unknown, no congestion report"
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all -line {^\s*violation type: Horizontal congestion|^\s*violation type: Vertical congestion} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $REPORTS_DIR/8_groute.antenna.rpt]
progress "$overflow congested gcells, $antenna_nets antenna faults"

# Report, check and save
estimate_parasitics -global_routing
report_corner_slack "repaired"
report_stage_figures
check_flow_state 1
set channel [open $REPORTS_DIR/8_groute.route w]
puts $channel "overflow $overflow"
puts $channel "antenna $antenna_nets"
puts $channel "setup [format %.3f [worst_slack -max -scene $SLOW_CORNER]]"
close $channel
save_stage
