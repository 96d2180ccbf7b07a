# stpb_cluster closure ECO

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/slack.tcl

# Records each placed cell's master, place and connections
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      list [[$iterm getMTerm] getName] [$net getName]
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Routes the nets without wires, and returns the violations left
proc route_open_nets {} {
  set report $::REPORTS_DIR/10_eco.drc.rpt
  file delete $report
  detailed_route -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER \
    -output_drc $report -droute_time_limit 4800 -verbose 1
  if {![file exists $report]} {
    error "eco: no violation report $report"
  }
  set channel [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $violations
}

stage_begin 10_eco
set changes_report $REPORTS_DIR/10_eco.eco
file delete $changes_report
foreach name {ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "eco: $name must be a number of ns"
  }
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Time the routed layout as sign-off does
open_stage 9_route [timing_corners]
read_signoff_timing 9_route [timing_corners]
report_signoff_slack "routed" [timing_corners] $changes_report
set block [ord::get_db_block]

# Read the clock-leaf delays that the clock stage hands over
# Each line names a register's clock pin, a buffer master and how many of
# them go in front of that pin.
set leaf_delays {}
if {[info exists ::env(ECO_LEAF_DELAYS)] && $::env(ECO_LEAF_DELAYS) ne ""} {
  require_files "clock-leaf delays" [list $::env(ECO_LEAF_DELAYS)]
  set channel [open $::env(ECO_LEAF_DELAYS)]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]] || [lindex $line 2] < 1} {
      error "eco: $::env(ECO_LEAF_DELAYS) line $number: want a clock pin, a buffer master and a count"
    }
    lassign $line pin master count
    if {[llength [get_pins -quiet $pin]] != 1} {
      error "eco: $::env(ECO_LEAF_DELAYS) line $number: no pin $pin"
    }
    set barred {}
    foreach pattern $::restricted_cells {
      if {[string match $pattern $master]} {
        lappend barred $pattern
      }
    }
    if {[[ord::get_db] findMaster $master] eq "NULL" || [llength $barred] > 0} {
      error "eco: $::env(ECO_LEAF_DELAYS) line $number: $master is not an approved cell"
    }
    lappend leaf_delays [list $pin $master $count]
  }
  close $channel
  progress "[llength $leaf_delays] clock-leaf delays read from $::env(ECO_LEAF_DELAYS)"
} else {
  progress "no clock-leaf delays handed over"
}

# Find what is left to repair
set worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {worst_slack -max -scene [$scene name]}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {worst_slack -min -scene [$scene name]}]]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set repairs {}
if {$limit_violations > 0} {
  lappend repairs "$limit_violations limit violations"
}
if {$worst_setup < $setup_margin} {
  lappend repairs [format "setup %.4f ns under a margin of %.3f ns" $worst_setup $setup_margin]
}
if {$worst_hold < $hold_margin} {
  lappend repairs [format "hold %.4f ns under a margin of %.3f ns" $worst_hold $hold_margin]
}
if {[llength $leaf_delays] > 0} {
  lappend repairs "[llength $leaf_delays] clock-leaf delays"
}
set channel [open $changes_report a]
puts $channel [format "before: worst setup %.4f ns, worst hold %.4f ns, %d limit violations" $worst_setup $worst_hold $limit_violations]

# Leave the routed layout as it is when nothing is left
if {[llength $repairs] == 0} {
  puts $channel "0 changes"
  close $channel
  progress "0 changes: nothing left to repair"
  check_flow_state 1
  save_stage
  exit
}
progress "to repair: [join $repairs {, }]"
set before [cell_states]

# Open the rows and the routes for edits
remove_fillers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-met4
global_route -start_incremental

# Delay the clock leaves
foreach leaf_delay $leaf_delays {
  lassign $leaf_delay pin master count
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name eco_leaf_delay -net_name eco_leaf_delay
  }
}

# Repair limits, setup and hold
if {$limit_violations > 0} {
  repair_design
  progress "limits repaired"
}
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
  progress "setup repaired"
}
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  progress "hold repaired"
}

# Legalize the new and resized cells alone
# Every other placed cell is locked, so that legalization moves nothing that
# already has its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $TIE_CELL -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "[llength $locked] cells locked during legalization"

# Compare the cells with the routed layout
set after [cell_states]
array set added {}
array set resized {}
set removed 0
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added([lindex $state 0])
    lappend touched {*}[lmap pin [lindex $state 3] {lindex $pin 1}]
  } elseif {[dict get $before $name] ne $state} {
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      set pair "[lindex $old 0] -> [lindex $state 0]"
      incr resized($pair)
    }
    lappend touched {*}[lmap pin [concat [lindex $old 3] [lindex $state 3]] {lindex $pin 1}]
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    lappend touched {*}[lmap pin [lindex $state 3] {lindex $pin 1}]
  }
}

# Take the wires off every touched net, so that they are routed again
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion
progress "$rerouted nets opened for routing"

# Route the opened nets, and repair antennas on them
set violations 0
if {$rerouted > 0} {
  set violations [route_open_nets]
  progress "$violations routing violations"
}
for {set round 1} {$round <= 3 && $rerouted > 0} {incr round} {
  set antenna_nets [check_antennas -report_file $REPORTS_DIR/10_eco.antenna.rpt]
  if {$antenna_nets == 0} {
    break
  }
  set cells_before [llength [$block getInsts]]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  set diodes [expr {[llength [$block getInsts]] - $cells_before}]
  incr added(sky130_fd_sc_hd__diode_2) $diodes
  progress "round $round: $antenna_nets antenna faults, $diodes diodes added"
  set violations [route_open_nets]
  progress "$violations routing violations"
}
set antenna_nets [check_antennas -report_file $REPORTS_DIR/10_eco.antenna.rpt]
progress "$antenna_nets antenna faults"

# Fill the rows again
fill_rows

# Report the changes
set changes [expr {$removed + $rerouted}]
foreach master [lsort [array names added]] {
  incr changes $added($master)
  puts $channel [format "added   %5d  %s" $added($master) $master]
}
foreach pair [lsort [array names resized]] {
  incr changes $resized($pair)
  puts $channel [format "resized %5d  %s" $resized($pair) $pair]
}
puts $channel [format "removed %5d" $removed]
puts $channel [format "rerouted %4d nets" $rerouted]
puts $channel "violations $violations"
puts $channel "antenna $antenna_nets"
puts $channel "[expr {$changes == 0 ? "0 changes" : "changed"}]"
close $channel
progress "changes in $changes_report"

# Check and save
# The layout is timed after this stage, on the kit's extraction of its DEF.
check_flow_state 1
save_stage
