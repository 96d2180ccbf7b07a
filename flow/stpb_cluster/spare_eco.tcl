# stpb_cluster trial of a metal-only change on the spare cells
#
# Draws the specification's next planned fix (Spare cells, What an ECO draws)
# on the routed final stage: in each port a new register bit with its
# next-state logic, from one spare group of that port. For port N:
#
#   eco_pN_load_n = nand2(tap_a, tap_b)         nand2_0
#   eco_pN_load   = inv(eco_pN_load_n)           inv_0
#   eco_pN_d      = mux2(eco_pN_q, tap_d, load)  mux2_0, hold or load
#   eco_pN_q      = sdfrtp(eco_pN_d)             sdfrtp_0, the port's reset
#   clock         = leaf -> clockin -> clockout  the group's own pair
#
# The taps are the outputs of the three registers of the port with an
# asynchronous reset that lie nearest the group, and the reset is the net on
# the nearest one's RESET_B. The pair's input goes on the nearest leaf
# inverter of core_clk that drives fewer than 13 sinks. The scan pins of the
# new flop stay tied, so it is in no chain. Every cell keeps its master,
# place and orientation: only connections and wires change.
#
# The group of each port is the one with the most of the port's registers
# within 150 um of its centre, the densest place the port offers.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/checks.tcl

stage_begin 11_spare_eco
set patch_report $REPORTS_DIR/11_spare_eco.patch
file delete $patch_report

# Read the routed final stage from the flow's folder
if {![info exists ::env(SPARE_ECO_FROM)]} {
  error "spare_eco: SPARE_ECO_FROM must name the routed database"
}
set from $::env(SPARE_ECO_FROM)
require_files "routed database" [list $from]
read_timing_views
read_db $from
apply_restricted_list
source $RC_FILE
set ::clock_tree_built 1
read_constraints func $SDC_FUNC
progress "$from read"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare {prefix kind} {
  set inst [$::block findInst ${prefix}_$kind]
  if {$inst eq "NULL"} {
    error "spare_eco: no spare ${prefix}_$kind"
  }
  return $inst
}

# Moves a pin of a spare from its tie net to the net given
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_eco: [$inst getName] has no pin $pin"
  }
  if {[$net isDoNotTouch]} {
    error "spare_eco: net [$net getName] is dont_touch"
  }
  # The spares and their tie nets are dont_touch until an ECO takes them
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "spare_eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::touched $name
  return $net
}

# Sinks of a clock net, counted through the inverter pairs below it
proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clock_pair_*_first [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [clock_sinks [$out getNet]]
        }
      }
    } elseif {[string match clock_pair_*_second [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [llength [lmap i [[$out getNet] getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Leaves that can take one more sink
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_leaf_[0-9]+(_t[0-9]+)?$} [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net ne "NULL" && [clock_sinks $net] < 13} {
    lappend leaves [list $inst [centre $inst]]
  }
}
progress "[llength $leaves] clock leaves drive fewer than 13 sinks"

# Registers with the asynchronous reset, by port, and the spare groups
array set registers {}
array set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(port[0-3])_([0-9]+)_tie$} $name -> region index]} {
    lappend groups($region) [list spare_${region}_$index]
  } elseif {[regexp {^u_port([0-3])\.} $name -> port] && [string match sky130_fd_sc_hd__sdfrtp_* [[$inst getMaster] getName]]} {
    lappend registers($port) [list $inst [centre $inst]]
  }
}

set ::touched {}
set channel [open $patch_report w]
puts $channel "# Trial spare ECO on $from"
foreach port {0 1 2 3} {
  if {![info exists groups(port$port)] || ![info exists registers($port)]} {
    error "spare_eco: port $port has no spare group or no register with a reset"
  }

  # The densest group of the port
  set best ""
  set best_count -1
  foreach group [lsort $groups(port$port)] {
    set prefix [lindex $group 0]
    set cells {}
    foreach kind {nand2_0 inv_0 mux2_0 sdfrtp_0 clockin_0 clockout_0} {
      lappend cells [centre [spare $prefix $kind]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap c $cells {lindex $c 0}]] / [llength $cells]}]
    set y [expr {[tcl::mathop::+ {*}[lmap c $cells {lindex $c 1}]] / [llength $cells]}]
    set count 0
    foreach register $registers($port) {
      if {[distance [lindex $register 1] [list $x $y]] <= 150.0} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best [list $prefix $x $y]
    }
  }
  lassign $best prefix x y
  set here [list $x $y]

  # The nearest registers give the taps and the reset
  set nearest [lrange [lsort -real -index 1 [lmap register $registers($port) {
    list [lindex $register 0] [distance [lindex $register 1] $here]
  }]] 0 2]
  set taps {}
  foreach item $nearest {
    set net [[[lindex $item 0] findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "spare_eco: [[lindex $item 0] getName] drives no net"
    }
    lappend taps $net
  }
  set reset_net [[[lindex $nearest 0 0] findITerm RESET_B] getNet]
  if {$reset_net eq "NULL"} {
    error "spare_eco: [[lindex $nearest 0 0] getName] has no reset net"
  }

  # The nearest leaf with room
  set leaf [lindex [lsort -real -index 1 [lmap item $leaves {list [lindex $item 0] [distance [lindex $item 1] $here]}]] 0]
  set leaf_net [output_net [lindex $leaf 0]]

  # Draw the fix
  set load_n [new_net eco_p${port}_load_n]
  set load [new_net eco_p${port}_load]
  set d [new_net eco_p${port}_d]
  set q [new_net eco_p${port}_q]
  set clock_n [new_net eco_p${port}_clk_n]
  set clock [new_net eco_p${port}_clk]
  set nand [spare $prefix nand2_0]
  set inv [spare $prefix inv_0]
  set mux [spare $prefix mux2_0]
  set flop [spare $prefix sdfrtp_0]
  set first [spare $prefix clockin_0]
  set second [spare $prefix clockout_0]
  connect_pin $nand A [lindex $taps 0]
  connect_pin $nand B [lindex $taps 1]
  connect_pin $nand Y $load_n
  connect_pin $inv A $load_n
  connect_pin $inv Y $load
  connect_pin $mux A0 $q
  connect_pin $mux A1 [lindex $taps 2]
  connect_pin $mux S $load
  connect_pin $mux X $d
  connect_pin $flop D $d
  connect_pin $flop RESET_B $reset_net
  connect_pin $flop Q $q
  connect_pin $first A $leaf_net
  connect_pin $first Y $clock_n
  connect_pin $second A $clock_n
  connect_pin $second Y $clock
  connect_pin $flop CLK $clock
  $clock setSigType CLOCK
  $clock_n setSigType CLOCK

  set line [format "port %d group %s (%d registers within 150 um) taps %s reset %s leaf %s (%.0f um) flop %s" \
    $port $prefix $best_count [join [lmap net $taps {$net getName}] ,] [$reset_net getName] \
    [[lindex $leaf 0] getName] [lindex $leaf 1] [$flop getName]]
  puts $channel $line
  progress $line
  foreach net $taps {
    puts $channel "tap [$net getName]"
  }
  puts $channel "endpoint [$flop getName]/D"
}

# Route the changed nets again
# The tie nets lose pins and the tapped, reset and leaf nets gain them, so
# each of them is routed afresh, as the specification's Metal-only changes
# describe.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-met4
global_route -start_incremental
set touched [lsort -unique $::touched]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
progress "[llength $touched] nets opened for routing"
set drc_report $REPORTS_DIR/11_spare_eco.drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $drc_report -droute_time_limit 4800 -verbose 1
if {![file exists $drc_report]} {
  error "spare_eco: no violation report $drc_report"
}
set drc_channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
close $drc_channel
set antenna_nets [check_antennas -report_file $REPORTS_DIR/11_spare_eco.antenna.rpt]
puts $channel "nets $touched"
puts $channel "rerouted [llength $touched]"
puts $channel "violations $violations"
puts $channel "antenna $antenna_nets"
close $channel
progress "$violations routing violations, $antenna_nets antenna faults"

check_flow_state 1
save_stage
