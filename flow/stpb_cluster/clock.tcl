# stpb_cluster clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/../lib/slack.tcl

stage_begin 7_cts
file delete $REPORTS_DIR/7_cts.slack

# Read the placed database, which may come from another run's folder
set place_dir [expr {[info exists ::env(PLACE_DIR)] ? $::env(PLACE_DIR) : $RESULTS_DIR}]
require_files "placed database" [list $place_dir/6_place.odb]
read_timing_views
read_db $place_dir/6_place.odb
apply_restricted_list
source $RC_FILE
progress "$place_dir/6_place.odb read"

# Leave scan_en and test_mode free, so that hold repair covers the shift paths
set ::env(TEST_CONTROLS_FREE) 1
read_constraints func $SDC_FUNC
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-met4
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Copy every clock gate that drives more than 9 registers or spread ones
# Each gate and copy takes a compact group of the registers and stands at its
# centre, so that no gate needs a buffer behind it. A gate left where the
# placer put it drove its registers over 1 mm of wire (1.05 ns slew). Every
# gate gets drive 4 to keep the last stage of the tree short. Gates with 14 to
# 16 registers over 150 um reached 250 ps of slew at the typical corner, where
# the limit is 150 ps, and 10 registers over 100 um still reached 155 ps.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_fanout 9
set gate_span 80.0
set copies 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set net [$gated getNet]
  set loads [clock_loads $net]
  set located [lmap iterm $loads {concat [location_of $iterm] [list $iterm]}]
  set groups [split_by_location $located $gate_fanout $gate_span]
  $inst swapMaster $gate_master
  set index 0
  foreach group $groups {
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$gate findITerm GCLK] connect $copy_net
      move_loads [lmap item $group {lindex $item 2}] $copy_net
      incr copies
    }
    lassign [centroid $group] x y
    $gate setLocation [expr {[micron $x] - [$gate_master getWidth] / 2}] [micron $y]
    $gate setPlacementStatus PLACED
    incr index
  }
}
progress "$copies clock gate copies added"

# Find the SRAM rows, the gaps between their columns and the logic bands
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set south_lo [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set north_hi [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set south_row {}
set north_lo $north_hi
foreach box $boxes {
  if {[lindex $box 1] == $south_lo} {
    lappend south_row $box
  } else {
    set north_lo [expr {min($north_lo, [lindex $box 1])}]
  }
}
set south_row [lsort -real -index 0 $south_row]
set south_hi [lindex $south_row 0 3]
set gap_x {}
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
  lappend gap_x [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
}
if {[llength $gap_x] != 3} {
  error "clock: expected three gaps between four SRAM columns, found [llength $gap_x]"
}
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set channel_y [expr {($south_hi + $north_lo) / 2}]
set band_y [list [expr {($core_ly + $south_lo) / 2}] [expr {($north_hi + $core_uy) / 2}]]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# Lay out the trunk
# Two roots at the pin drive the south and the north band branches. Each side
# of a gap between SRAM columns, in each logic band, gets a band branch of its
# own. The north branches start in the channel between the SRAM rows, where
# the trunk climbs the centre gap from the pin. The south branches start
# beside the pin and run along the south band, because the way through the
# channel took them about 1.5 mm further. The outer branches run to the gap
# and on along the band as far as the centre of their farthest tap group,
# and the north inner branches climb the centre gap and run along the north
# band to the gap. One branch for both sides of a gap drove over 40 taps and
# 0.56 pF, and its taps stood in a column at the gap, from where they drove
# single branch cells up to 900 um away, about 1 ns a stage.
# The sinks of core_clk are shared among the sides, and each side's sinks are
# cut into compact groups of similar size. A tap buffer for each group stands
# on its branch where the branch passes nearest to the group.
set west_x [lindex $gap_x 0]
set east_x [lindex $gap_x 2]
set points {}
foreach {side gap_middle outer_edge offset} [list west $west_x $core_lx -4.0 east $east_x $core_ux 4.0] {
  foreach band {south north} y $band_y band_offset {-3.0 3.0} {
    set branch_y [expr {$band eq "south" ? $y : $channel_y + $band_offset}]
    lappend points [list ${side}_$band $gap_middle $y [expr {$pin_x + $offset}] $branch_y $outer_edge]
  }
}

# Share the sinks among the sides of the band points
set core_net [[$block findBTerm core_clk] getNet]
set root_loads [clock_loads $core_net]
array set side_loads {}
foreach iterm $root_loads {
  lassign [location_of $iterm] x y
  set best ""
  foreach point $points {
    lassign $point name point_x point_y branch_x branch_y outer_edge
    foreach far [list $outer_edge $pin_x] direction {outer inner} {
      set centre_x [expr {($point_x + $far) / 2}]
      set distance [expr {abs($x - $centre_x) + abs($y - $point_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best ${name}_$direction
        set best_distance $distance
      }
    }
  }
  lappend side_loads($best) [concat [location_of $iterm] [list $iterm]]
}

# Build the trunk from drive-8 cells
# The root and the band branches are inverters, which are about 0.2 ns faster
# than buffers of the same drive at the slow corner but load their driver
# five times as much. Below them the tree is built from buffers, with one
# more pair of inverters at the branch and leaf levels, so every sink sees
# the clock upright.
set trunk_inverter sky130_fd_sc_hd__clkinv_8
set tap_buffer sky130_fd_sc_hd__clkbuf_8
set tap_sinks 260
set tap_span 450.0
set segment_taps 12
set segment_length 1000.0
set express_distance 500.0
set express_repeat 1500.0
set root_fanout 5
set trunk_nets [list $core_net]
set roots {}

# Root inverter of a band with room for one more load, added at the pin when all are full
proc band_root {band} {
  global roots trunk_nets core_net pin_x core_ly trunk_inverter root_fanout
  foreach root $roots {
    if {[string match *_${band}_* [$root getName]_] && [llength [[clock_output $root] getITerms]] <= $root_fanout} {
      return $root
    }
  }
  set index [llength $roots]
  set root [add_clock_buffer clock_trunk_root_${band}_$index $trunk_inverter $pin_x [expr {$core_ly + 3.0 + 2.72 * $index}]]
  [$root findITerm A] connect $core_net
  lappend trunk_nets [clock_output $root]
  lappend roots $root
  return $root
}
set taps {}
foreach point $points {
  lassign $point name point_x point_y branch_x branch_y outer_edge
  foreach direction {outer inner} offset {-4.0 4.0} {
    if {![info exists side_loads(${name}_$direction)]} {
      continue
    }
    set groups [split_by_location $side_loads(${name}_$direction) $tap_sinks $tap_span]
    set centres [lmap group $groups {centroid $group}]
    if {$direction eq "outer"} {
      set ends [concat $point_x [lmap centre $centres {lindex $centre 0}]]
      set outer_end [expr {$outer_edge < $point_x ? [tcl::mathfunc::min {*}$ends] : [tcl::mathfunc::max {*}$ends]}]
      set path [list $branch_x $branch_y $point_x $branch_y $point_x $point_y $outer_end $point_y]
    } else {
      set path [list $branch_x $branch_y $branch_x $point_y $point_x $point_y]
    }
    set branch [add_clock_buffer clock_trunk_${name}_$direction $trunk_inverter $branch_x [expr {$branch_y + $offset}]]
    set band [lindex [split $name _] 1]
    [$branch findITerm A] connect [clock_output [band_root $band]]
    lappend trunk_nets [clock_output $branch]

    # Order the taps along the branch
    set stops {}
    foreach group $groups centre $centres {
      lassign $centre group_x group_y
      lassign [nearest_on_path $group_x $group_y $path] tap_x tap_y
      lappend stops [list [path_position $tap_x $tap_y $path] $tap_x $tap_y $group]
    }
    set stops [lsort -real -index 0 $stops]

    # Share the taps among branch drivers, in order along the branch
    # One drive-8 inverter for the 18 taps of the west-north outer branch
    # gave 1.31 ns of slew at their inputs at ss, against the 0.75 ns limit.
    # Repeaters in series along the branch cut the slew but cost about 0.5 ns
    # each at the far end, and parallel drivers at the start still drove the
    # whole length of wire. So a far segment gets an inverter at the start
    # that drives only an express wire to the segment's own buffer.
    set feed [clock_output $branch]
    set segment_start 0.0
    set segment_count 0
    set segment 0
    set index 0
    foreach stop $stops {
      lassign $stop position tap_x tap_y group
      if {$segment_count >= $segment_taps || $position - $segment_start > $segment_length} {
        incr segment
        set start_inverter [add_clock_buffer clock_trunk_${name}_${direction}_start_$segment $trunk_inverter \
          $branch_x [expr {$branch_y + $offset + 2.72 * $segment}]]
        [$start_inverter findITerm A] connect [clock_output [band_root $band]]
        if {$position > $express_distance} {
          lappend trunk_nets [clock_output $start_inverter]
          set express [clock_output $start_inverter]
          set segment_master $tap_buffer
          if {$position > $express_repeat} {
            # An express wire of about 2 mm to the far west-north segment
            # reached 0.76 ns of slew. An inverter halfway, and an inverter
            # in place of the segment's buffer, cost less than a buffer halfway.
            lassign [point_at_position $path [expr {$position / 2}]] middle_x middle_y
            set repeater [add_clock_buffer clock_trunk_${name}_${direction}_express_$segment $trunk_inverter \
              [expr {$middle_x - $offset}] $middle_y]
            [$repeater findITerm A] connect $express
            set express [clock_output $repeater]
            lappend trunk_nets $express
            set segment_master $trunk_inverter
          }
          set driver [add_clock_buffer clock_trunk_${name}_${direction}_$segment $segment_master \
            [expr {$tap_x - $offset}] $tap_y]
          [$driver findITerm A] connect $express
        } else {
          set driver $start_inverter
        }
        set feed [clock_output $driver]
        lappend trunk_nets $feed
        set segment_start $position
        set segment_count 0
      }
      set tap [add_clock_buffer clock_tap_${name}_${direction}_$index $tap_buffer \
        [expr {$tap_x + $offset}] [expr {$tap_y + 2.72 * $index}]]
      [$tap findITerm A] connect $feed
      move_loads [lmap item $group {lindex $item 2}] [clock_output $tap]
      lappend taps $tap
      incr segment_count
      incr index
    }
  }
}
progress "[llength $roots] roots, [llength $trunk_nets] trunk nets, [llength $taps] taps"

# Build the levels below each tap and on cfg_clk
set leaf_fanout 12
set leaf_span 120.0
set branch_fanout 8
set branch_span 500.0
set branch_inverter sky130_fd_sc_hd__clkinv_8
set leaf_inverter sky130_fd_sc_hd__clkinv_4
set pad_buffer sky130_fd_sc_hd__clkbuf_2
set total_leaves 0
set total_branches 0
foreach tap $taps {
  lassign [build_clock_levels [clock_output $tap] [$tap getName] $leaf_fanout $leaf_span \
    $branch_fanout $branch_span $branch_inverter $leaf_inverter $pad_buffer] branches leaves
  incr total_branches $branches
  incr total_leaves $leaves
}
progress "$total_branches branches and $total_leaves leaves below the taps"
set cfg_net [[$block findBTerm cfg_clk] getNet]
lassign [build_clock_levels $cfg_net clock_cfg $leaf_fanout $leaf_span $branch_fanout $branch_span \
  $branch_inverter $leaf_inverter $pad_buffer] branches leaves
progress "cfg_clk: $leaves leaves, $branches branches"

# Give the trunk double spacing
# Double width added capacitance where the drive, not the wire's resistance,
# limits these nets.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
legalize_placement
set_propagated_clock [all_clocks]

# Delay the taps whose registers see the clock early
# Taps near the pin fed their registers up to 1.3 ns before those at the end of
# the west-north branch, and the port registers among them broke the 0.5 ns
# bound around the mean arrival.
lassign [balance_clock_cells $taps core_clk sky130_fd_sc_hd__clkbuf_1 1.0 0.25 0.1 8] aim spread_before spread_after added
progress [format "taps balanced to %.3f ns with %d delay buffers, spread of their means %.3f to %.3f ns" \
  $aim $added $spread_before $spread_after]
global_connect
legalize_placement

# Report the arrival at the taps
estimate_parasitics -placement
set tap_arrivals [lmap tap $taps {get_property [get_pins [$tap getName]/A] arrival_max_rise}]
progress [format "tap arrival %.3f to %.3f ns" [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals]]
set core_mean [mean [clock_arrivals core_clk]]
set cfg_mean [mean [clock_arrivals cfg_clk]]
progress [format "late mean arrival: core_clk %.3f ns, cfg_clk %.3f ns" $core_mean $cfg_mean]

# Delay cfg_clk to 0.1 ns before the mean arrival of core_clk
# The chain stands at the pin and grows by one buffer at a time until the
# means lie within half a buffer of that aim. Its buffers are drive 8, because
# a clkbuf_2 at the head of the cfg_clk tree added 0.9 ns in one step.
set cfg_lead 0.1
set cfg_pin_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set cfg_x [expr {([$cfg_pin_box xMin] + [$cfg_pin_box xMax]) / 2.0 / $dbu}]
set delay_buffer sky130_fd_sc_hd__clkbuf_8
set step 0.0
set count 0
while {$cfg_mean + $step / 2 < $core_mean - $cfg_lead} {
  set loads [clock_loads $cfg_net]
  set inst [add_clock_buffer clock_cfg_delay_$count $delay_buffer $cfg_x [expr {$core_ly + 3.0 + 3.0 * $count}]]
  move_loads $loads [clock_output $inst]
  [$inst findITerm A] connect $cfg_net
  incr count
  estimate_parasitics -placement
  set previous $cfg_mean
  set cfg_mean [mean [clock_arrivals cfg_clk]]
  set step [expr {$cfg_mean - $previous}]
  if {$count > 40} {
    error "clock: the cfg_clk delay chain does not converge"
  }
}
progress [format "cfg_clk delayed by %d buffers to a late mean arrival of %.3f ns" $count $cfg_mean]
global_connect
legalize_placement

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints func $SDC_FUNC
estimate_parasitics -placement
report_corner_slack "after the tree"

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup
progress "setup repaired"
repair_timing -hold -hold_margin 0.05
progress "hold repaired"

# Repair removal at the reset synchronizers in shift mode
# In test mode the tester drives the resets straight to the synchronizers'
# own flops, and the functional constraints have no hold or removal check
# from the reset pins.
read_constraints shift $SDC_SHIFT
if {[llength [get_scenes -modes shift]] < 2} {
  define_scene shift_$FAST_CORNER -mode shift -liberty [concat $FAST_LIBS $MACRO_LIBS]
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
progress "shift-mode hold and removal repaired"
legalize_placement

# Report, check and save
estimate_parasitics -placement
report_corner_slack "after repair"
report_stage_figures
check_flow_state 1
save_stage
