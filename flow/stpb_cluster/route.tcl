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

  # Start only from a global route without overflow
  set overflow_file $REPORTS_DIR/8_groute.overflow
  require_files "global-route overflow" [list $overflow_file]
  set channel [open $overflow_file]
  set overflow_line [string trim [read $channel]]
  close $channel
  if {![regexp {^overflow (\d+)$} $overflow_line -> overflow]} {
    error "route: cannot read the global-route overflow from $overflow_file"
  }
  if {$overflow != 0} {
    error "route: global route left an overflow of $overflow"
  }
  progress "global route without overflow"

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
# rails there, so it keeps no reserve. met1 keeps a cut for pin access, of
# 0.40: at 0.45 the route ended with one to seven met1 edges one track over,
# each with free tracks left, and detailed routing of a layout routed at 0.40
# still ended without violations.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-met4
set_global_routing_layer_adjustment met1 0.40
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

# Spread the cells under the gcell edges that the route leaves over capacity
# The router ends its rounds once every edge over its cut capacity still has
# free tracks, and in release 1.2 it left two to four met1 edges one track
# over, each where the pins of a register cluster crowd. Those cells get as
# many sites of padding on each side as the round's number for one
# legalization, and the moved cells are routed again, up to five times. The
# padding is taken off again, since the ECO stage's legalization checks it.
# The report exists only while edges stay over.
proc relieve_congestion {report round} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $channel]]
  close $channel
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin 6.9
  set cells {}
  foreach {- x1 y1 x2 y2} $boxes {
    set lx [expr {round(($x1 - $margin) * $dbu)}]
    set ly [expr {round(($y1 - $margin) * $dbu)}]
    set ux [expr {round(($x2 + $margin) * $dbu)}]
    set uy [expr {round(($y2 + $margin) * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy
          && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
        lappend cells $inst
      }
    }
  }
  if {[llength $cells] == 0} {
    return 0
  }
  global_route -start_incremental
  set_placement_padding -instances [lsort -unique $cells] -left $round -right $round
  legalize_placement
  set_placement_padding -instances [lsort -unique $cells] -left 0 -right 0
  file delete $report
  global_route -end_incremental -allow_congestion -verbose
  progress "round $round: [llength [lsort -unique $cells]] cells under [expr {[llength $boxes] / 5}] edges over capacity padded and routed again"
  return 1
}
for {set round 1} {$round <= 5 && [relieve_congestion $congestion $round]} {incr round} {}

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
# Print the congestion table of the updated routes, from which make reads the overflow
global_route -end_incremental -allow_congestion -verbose
progress "timing repaired on the global routes"
for {set round 1} {$round <= 5 && [relieve_congestion $congestion $round]} {incr round} {}

# Count antenna faults
set antenna_nets [check_antennas -report_file $REPORTS_DIR/8_groute.antenna.rpt]
progress "$antenna_nets antenna faults"

# Report, check and save
estimate_parasitics -global_routing
report_corner_slack "repaired"
report_stage_figures
check_flow_state 1
set channel [open $REPORTS_DIR/8_groute.route w]
puts $channel "antenna $antenna_nets"
puts $channel "setup [format %.3f [worst_slack -max -scene $SLOW_CORNER]]"
close $channel
save_stage
