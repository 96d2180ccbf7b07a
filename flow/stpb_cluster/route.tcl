# stpb_cluster routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/slack.tcl

set stage $::env(STAGE)

if {$stage eq "9_route"} {
  stage_begin 9_route
  open_stage 8_groute
  set ::env(TEST_CONTROLS_FREE) 1
  set ::clock_tree_built 1
  read_constraints func $SDC_FUNC

  # Route on the tracks along the global routes
  # The time limit stops a route that does not converge, with its violations
  # left in the report.
  set drc_report $REPORTS_DIR/9_route.drc.rpt
  file delete $drc_report
  set route_time_limit 4800
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
  progress "detailed route done"

  # Repair the antenna faults that the router left, and the nets near the limit
  # Sign-off's fresh reading of the DEF found seven nets up to 3.5% over the
  # ratio where this session's check found none, so every net within the
  # margin gets a diode and the changed nets are routed again.
  set antenna_report $REPORTS_DIR/9_route.antenna.rpt
  set antenna_nets [check_antennas -report_file $antenna_report]
  progress "$antenna_nets antenna faults after routing"
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  set diodes [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  progress "$diodes diodes added within a 30% margin"
  if {$diodes > 0} {
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
      -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
  }
  set antenna_nets [check_antennas -report_file $antenna_report]
  progress "$antenna_nets antenna faults"

  # Count the violations left
  # The router leaves the report empty when none are left.
  if {![file exists $drc_report]} {
    error "route: no violation report $drc_report"
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  progress "$violations routing violations"

  # Fill the rows
  fill_rows

  # Check and save
  # The layout is timed after this stage, on the kit's extraction of its DEF.
  check_flow_state 1
  set channel [open $REPORTS_DIR/9_route.route w]
  puts $channel "violations $violations"
  puts $channel "antenna $antenna_nets"
  close $channel
  save_stage
  exit
}

if {$stage ne "8_groute"} {
  error "route: unknown stage $stage"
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
# quarter of its tracks. In the bands the overflow is horizontal, on met1
# and met3 together across each port's tag map, while the vertical layers
# carry a quarter of their tracks or less. met3 holds no cell pins and no
# rails there, so it keeps no reserve. met1 keeps its cut for pin access.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Route on the gcell grid
# The router's early end stopped the rounds against overflow after seven,
# with 142 gcell edges one track over, while they were still gaining. A fixed
# limit of rounds turns the early end off, and 26 rounds left 9 edges.
set congestion $REPORTS_DIR/8_groute.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose
progress "global route done"

# Count the congested gcells of a report
# The router writes the report only while gcells stay over capacity, so a
# route that returns without one has none.
proc congested_gcells {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type: Horizontal congestion|^\s*violation type: Vertical congestion} [read $channel]]
  close $channel
  return $count
}
set first_overflow [congested_gcells $congestion]
file delete $congestion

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
set overflow [congested_gcells $congestion]
set antenna_nets [check_antennas -report_file $REPORTS_DIR/8_groute.antenna.rpt]
progress "$overflow congested gcells ($first_overflow after the first route), $antenna_nets antenna faults"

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
