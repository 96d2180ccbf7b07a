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

# Copy every clock gate whose registers exceed one gate's load
# Each gate and copy takes a compact group of the registers and stands at its
# centre, so that no gate needs a buffer behind it. A gate left where the
# placer put it drove its registers over 1 mm of wire (1.05 ns slew). Every
# gate gets drive 4 to keep the last stage of the tree short. A group holds
# at most 9 registers and an estimated 23 fF of pins and wire. Release 1.1
# cut groups at 9 registers within 80 um by halving, which left 4.7
# registers a gate on average, and the gates' own power was a third of the
# clock network's. Filled to 40 fF or 30 fF, the gates were slow enough at
# ss that the latest register of trial layouts passed the 3.5 ns cap, and
# the repaired RTL's layout needed 23 fF to stay 80 ps below it.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_fanout 9
set gate_load 0.023
set ::clock_wire_cap 0.0002
set copies 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set net [$gated getNet]
  set loads [clock_loads $net]
  set located [lmap iterm $loads {concat [location_of $iterm] [list $iterm]}]
  set groups [cluster_by_load $located $gate_fanout $gate_load]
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
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]


# Clock registers without a gate through a pair of inverters
# A register clocked straight from a leaf would see the clock one gate delay,
# about 0.45 ns at ss, before the registers behind gates. The pair matches
# that delay and keeps the inversion count even.
set core_net [[$block findBTerm core_clk] getNet]
set stand_ins [add_stand_ins $core_net clock_pair $gate_fanout $gate_load \
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_4]
progress "[llength $stand_ins] inverter pairs ahead of registers without a gate"
set tree_sinks [clock_loads $core_net]

# Build the spine up the centre gap
# Every stage of the tree is a drive-8 inverter, and the clock gate is its
# only stage that does not invert. The spine, the channel arms and the gap
# arms carry the clock from the south pin to the middle of each logic band,
# so that the south band is reached by the same stages as the north band.
# One spine inverter drives the whole 1 mm to the channel in 0.36 ns, where
# two took 0.48 ns.
set inverter sky130_fd_sc_hd__clkinv_8
set spine [add_clock_stage clock_spine $inverter $pin_x [expr {$core_ly + 2.0}] $core_net]
set trunk_nets [list [clock_output $spine]]

# Share the gates, pairs and SRAM clock pins among the quarters of each band
# A sink goes to the nearer band and to its west or east half. Each half's
# sinks are then cut by count into an outer and an inner quarter, so that
# the two branches below a band arm drive as many sinks. Cut by the gaps
# instead, the sparse east columns held a third of the sinks of the dense
# ones beside them, and their registers saw the clock up to 0.9 ns earlier.
set bands [dict create south [list $core_ly $south_lo] north [list $north_hi $core_uy]]
set half_sinks [dict create]
set reach_sinks [dict create west {} east {}]
set reach_beyond 200.0
set outside 0
set farthest 0.0
foreach iterm $tree_sinks {
  lassign [location_of $iterm] x y
  set beyond [expr {$y < $channel_y ? $y - $south_lo : $north_hi - $y}]
  if {$beyond > $reach_beyond && ![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend reach_sinks [expr {$x < $pin_x ? "west" : "east"}] [list $x $y $iterm]
    continue
  }
  dict lappend half_sinks [expr {$y < $channel_y ? "south" : "north"}],[expr {$x < $pin_x ? "west" : "east"}] \
    [list $x $y $iterm]
  set distance [expr {$y < $channel_y ? $y - $south_lo : $north_hi - $y}]
  if {$distance > 0 && ![[[$iterm getInst] getMaster] isBlock]} {
    incr outside
    set farthest [expr {max($farthest, $distance)}]
  }
}
progress [format "%d gates and pairs lie between the SRAM rows' outer edges, the farthest %.0f um from its band" $outside $farthest]
set quarter_sinks [dict create]
foreach band {south north} {
  foreach side {west east} first {0 2} {
    if {![dict exists $half_sinks $band,$side] || [llength [dict get $half_sinks $band,$side]] < 16} {
      error "clock: fewer than 16 sinks in the $side half of the $band band"
    }
    set sorted [lsort -real -index 0 [dict get $half_sinks $band,$side]]
    set middle [expr {[llength $sorted] / 2}]
    dict set quarter_sinks $band,$first [lrange $sorted 0 [expr {$middle - 1}]]
    dict set quarter_sinks $band,[expr {$first + 1}] [lrange $sorted $middle end]
  }
}

# Build the channel, gap and band arms, then an H-tree over each quarter
# A band arm at the gap feeds the middle of each neighbouring quarter. Four
# more levels halve the quarter's sinks, so that every group of the same
# depth holds about as many sinks wherever the registers crowd. Without the
# band arm, a gap arm that fed both quarters took 0.57 ns, and with three
# levels the groups of 80 sinks needed tips of up to 0.55 ns.
set tip_groups {}
foreach side {west east} gap [list [lindex $gap_x 0] [lindex $gap_x 2]] offset {-3.0 3.0} \
    side_quarters [list {0 1} {2 3}] {
  set channel_arm [add_clock_stage clock_channel_$side $inverter [expr {$pin_x + $offset}] $channel_y \
    [clock_output $spine]]
  lappend trunk_nets [clock_output $channel_arm]
  foreach band {south north} band_offset {-3.0 3.0} {
    lassign [dict get $bands $band] band_lo band_hi
    set band_middle [expr {($band_lo + $band_hi) / 2}]
    set gap_arm [add_clock_stage clock_gap_${side}_$band $inverter $gap [expr {$channel_y + $band_offset}] \
      [clock_output $channel_arm]]
    lappend trunk_nets [clock_output $gap_arm]
    foreach index $side_quarters column_offset {-3.0 3.0} {
      set name [expr {$index % 2 == 0 ? "west" : "east"}]
      set band_arm [add_clock_stage clock_band_${side}_${band}_$name $inverter [expr {$gap + $column_offset}] \
        $band_middle [clock_output $gap_arm]]
      lappend trunk_nets [clock_output $band_arm]
      lappend tip_groups {*}[build_h_tree [dict get $quarter_sinks $band,$index] [clock_output $band_arm] \
        clock_h_${side}_${band}_$name 4 $inverter]
    }
  }
}
progress "[llength $trunk_nets] trunk nets, [llength $tip_groups] tip groups"

# Reach the gates and pairs far between the SRAM rows from the channel arm
# A sink more than 200 um beyond its band edge, put in a band's H-tree, hung
# a tip 440 um from its H node and made the latest registers (3.54 ns at
# ss). Four inverters from the channel arm, walking to the sinks' centroid,
# keep the count of inversions even with the six stages from the channel
# arm to a tip's feed. Their registers see the clock about 1 ns before the
# mean, which their paths' slack allows.
set reach_count 0
foreach side {west east} {
  set sinks [dict get $reach_sinks $side]
  if {![llength $sinks]} {
    continue
  }
  set arm [$block findInst clock_channel_$side]
  set arm_box [$arm getBBox]
  set arm_x [expr {[$arm_box xMin] / double($dbu)}]
  set arm_y [expr {[$arm_box yMin] / double($dbu)}]
  lassign [centroid $sinks] sink_x sink_y
  set feed [clock_output $arm]
  for {set step 1} {$step <= 4} {incr step} {
    set x [expr {$arm_x + ($sink_x - $arm_x) * ($step - 1) / 3.0}]
    set y [expr {$arm_y + ($sink_y - $arm_y) * ($step - 1) / 3.0}]
    set stage [add_clock_stage clock_reach_${side}_$step $inverter $x $y $feed]
    set feed [clock_output $stage]
    lappend trunk_nets $feed
  }
  lappend tip_groups [list $feed $sinks]
  incr reach_count [llength $sinks]
}
progress "$reach_count gates and pairs more than $reach_beyond um beyond their band reached from the channel arms"

# Drive each group's sinks from leaf inverters and the leaves from tip inverters
# Groups are cut by count: a leaf drives up to 13 sinks within 250 um (half
# perimeter) and a tip up to 4 leaves. A leaf without the span bound drove
# 12 gates and a branch 190 um up a gap between SRAM columns, 0.36 ns at ss.
# Leaves and tips cut by load as well came out in uneven numbers,
# and the groups whose tips then outnumbered their node's budget could not
# be split within it. Each SRAM clock pin gets a leaf of its own beside it:
# the write clock pins face the gaps, some 400 um from the nearest band leaf,
# and a band leaf that reached them gave them 0.30 ns of slew at tt.
set leaf_fanout 13
set tip_fanout 4
set leaf_input [pin_capacitance [[[ord::get_db] findMaster $inverter] findMTerm A]]
set tips 0
set leaf_insts {}
set group_index 0
set sram_leaves {}
foreach group $tip_groups {
  lassign $group feed sinks
  set sram_pins [lmap item $sinks {expr {[[[[lindex $item 2] getInst] getMaster] isBlock] ? $item : [continue]}}]
  set others [lmap item $sinks {expr {[[[[lindex $item 2] getInst] getMaster] isBlock] ? [continue] : $item}}]
  set leaf_groups [lmap leaf_sinks [split_by_location $others $leaf_fanout 250.0] {
    concat [centroid $leaf_sinks] [list $leaf_input $leaf_sinks]
  }]
  foreach item $sram_pins {
    lappend leaf_groups [list [lindex $item 0] [lindex $item 1] $leaf_input [list $item]]
  }
  foreach tip_group [split_by_location $leaf_groups $tip_fanout 100000.0] {
    lassign [centroid $tip_group] x y
    set tip [add_clock_stage clock_tip_${group_index}_$tips $inverter $x $y $feed]
    foreach leaf_group $tip_group {
      lassign $leaf_group x y - leaf_sinks
      set leaf [add_clock_stage clock_leaf_[llength $leaf_insts] $inverter $x [expr {$y + 2.72}] [clock_output $tip]]
      move_loads [lmap item $leaf_sinks {lindex $item 2}] [clock_output $leaf]
      lappend leaf_insts $leaf
      if {[[[[lindex $leaf_sinks 0 2] getInst] getMaster] isBlock]} {
        lappend sram_leaves $leaf
      }
    }
    incr tips
  }
  incr group_index
}
if {[llength [clock_loads $core_net]] != 1} {
  error "clock: [expr {[llength [clock_loads $core_net]] - 1}] sinks left on core_clk"
}
progress "[llength $leaf_insts] leaves below $tips tips"
set ::tree_twins 0
progress "[enforce_tree_budgets $block] tree cells split to keep their drivers within budget"

# Build cfg_clk from its pin: an inverter, leaves, then gates or pairs
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_pin_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set cfg_x [expr {([$cfg_pin_box xMin] + [$cfg_pin_box xMax]) / 2.0 / $dbu}]
set cfg_pairs [add_stand_ins $cfg_net clock_cfg_pair $gate_fanout $gate_load \
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_4]
set cfg_sinks [lmap iterm [clock_loads $cfg_net] {concat [location_of $iterm] [list $iterm]}]
set cfg_root [add_clock_stage clock_cfg_root $inverter $cfg_x [expr {$core_ly + 2.0}] $cfg_net]
set index 0
foreach group [split_by_location $cfg_sinks $leaf_fanout 200.0] {
  lassign [centroid $group] x y
  set leaf [add_clock_stage clock_cfg_leaf_$index $inverter $x [expr {$y + 2.72}] [clock_output $cfg_root]]
  move_loads [lmap item $group {lindex $item 2}] [clock_output $leaf]
  incr index
}
progress "cfg_clk: [llength $cfg_pairs] pairs, $index leaves"

# Give the trunk, the H-tree levels and the tips double spacing
# Double width added capacitance where the drive, not the wire's resistance,
# limits these nets. With the kit's extraction the levels below the band arms
# were 10% slower than the flow's estimate, much of it coupling to their
# neighbours, so they are spaced as the trunk is.
create_ndr -name clock_trunk -spacing *2
set spaced_nets $trunk_nets
foreach inst [$block getInsts] {
  if {[regexp {^clock_(h|tip)_} [$inst getName]]} {
    lappend spaced_nets [clock_output $inst]
  }
}
foreach net $spaced_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
progress "[llength $spaced_nets] clock nets with double spacing"
global_connect
legalize_placement
set_propagated_clock [all_clocks]

global_connect
legalize_placement
set_propagated_clock [all_clocks]

# Slow the leaves whose registers see the clock early
# A leaf whose registers' mean arrival lies more than 0.15 ns before the mean
# of all registers is made one size smaller, which delays its own registers
# and speeds its tip's other leaves by a few ps, and the tree is timed again.
# A leaf whose output slew at ss has reached 0.3 ns is left as it is, so that
# the gates and pairs below it keep their input slew.
set leaf_masters {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
set leaf_early 0.15
set leaf_slew 0.3
set leaf_registers [dict create]
foreach leaf $leaf_insts {
  if {$leaf ni $sram_leaves} {
    dict set leaf_registers $leaf [clock_sinks $leaf]
  }
}
set resized 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [arrival_by_pin core_clk]
  set aim [expr {[mean [dict values $arrivals]] - $leaf_early}]
  set slowed 0
  dict for {leaf pins} $leaf_registers {
    set known [lmap pin $pins { expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]} }]
    set size [lsearch $leaf_masters [[$leaf getMaster] getName]]
    set slew [get_property [get_pins [$leaf getName]/Y] slew_max]
    if {[llength $known] && [mean $known] < $aim && $size < [llength $leaf_masters] - 1 && $slew < $leaf_slew} {
      $leaf swapMaster [[ord::get_db] findMaster [lindex $leaf_masters [expr {$size + 1}]]]
      incr slowed
    }
  }
  incr resized $slowed
  if {$slowed == 0} {
    break
  }
}
progress "$resized leaf resizes to slow early registers"

# Split the tips and leaves whose registers see the clock late
# A tip or leaf whose latest register lies more than 0.3 ns after the mean
# shares its loads with a new cell of its size on the same net, tips first
# and then leaves, each timed afresh. The latest registers were port
# registers of the tag maps, 0.46 ns after the mean at ss, against the 0.5 ns
# that the port budgets allow, below tips of 0.42 ns that drove four leaves
# over a wide group.
# A twin is a new load on its driver, so a driver that has used its budget
# is split first, one level up at most. In release 1.1 the twins of two
# rounds hung on one sixteenth-level node, which then drove six tips at
# 0.40 ns and 0.47 ns of slew, and its port registers came 0.2 ns late.
# Splitting full drivers in turn, up to the band arms, loaded whole quarters
# instead: a trial layout's latest register came 0.09 ns later.
set late_limit 0.3
foreach kind {tips leaves tips} {
  set insts [expr {$kind eq "tips" ? [clock_tips $block] : $leaf_insts}]
  estimate_parasitics -placement
  set arrivals [arrival_by_pin core_clk]
  set aim [expr {[mean [dict values $arrivals]] + $late_limit}]
  set split 0
  foreach inst $insts {
    if {$inst in $sram_leaves} {
      continue
    }
    set known [lmap pin [clock_sinks $inst] { expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]} }]
    if {[llength $known] == 0 || [tcl::mathfunc::max {*}$known] <= $aim || [llength [clock_loads [clock_output $inst]]] < 2} {
      continue
    }
    if {[split_tree_cell $inst 1] ne ""} {
      incr split
    }
  }
  legalize_placement
  progress "$split late $kind split"
}

# Give every spare group a leaf with room for an ECO register
# An ECO register takes its clock from a leaf that drives fewer than 13 sinks
# within 300 um of its group (the specification's Spare cells section). With
# leaves bounded to 250 um and gates at 23 fF, most leaves are full, and one
# group's nearest leaf with room lay 405 um away. Where a group has none
# within 250 um, which leaves room for legalization, the nearest full leaf
# is split.
# A leaf's sinks are counted as the floorplan check counts them, through
# inverters and buffers (the pairs) to the gates and registers.
proc leaf_sink_count {net} {
  set count 0
  foreach iterm [clock_loads $net] {
    set load [$iterm getInst]
    set output [clock_output $load]
    if {[regexp {__(inv|clkinv|bufinv|buf|clkbuf|dlygate)} [[$load getMaster] getName]] && $output ne "NULL"} {
      incr count [leaf_sink_count $output]
    } else {
      incr count
    }
  }
  return $count
}

set room_reach 250.0
set spare_sums [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z0-9]+_[0-9]{2})_} [$inst getName] -> prefix]} {
    set box [$inst getBBox]
    lassign [expr {[dict exists $spare_sums $prefix] ? [dict get $spare_sums $prefix] : {0.0 0.0 0}}] sum_x sum_y count
    dict set spare_sums $prefix [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [incr count]]
  }
}
set room_splits 0
dict for {prefix sums} $spare_sums {
  lassign $sums sum_x sum_y count
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set room 1e9
    set full ""
    set full_distance 1e9
    foreach leaf [$block getInsts] {
      if {![regexp {^clock_leaf_[0-9]+(_t[0-9]+)?$} [$leaf getName]]} {
        continue
      }
      set box [$leaf getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
      if {[leaf_sink_count [clock_output $leaf]] < $leaf_fanout} {
        set room [expr {min($room, $distance)}]
      } elseif {$distance < $full_distance && [llength [clock_loads [clock_output $leaf]]] > 1} {
        set full $leaf
        set full_distance $distance
      }
    }
    if {$room <= $room_reach || $full eq "" || [split_tree_cell $full 1] eq ""} {
      break
    }
    incr room_splits
  }
}
legalize_placement
progress "$room_splits full leaves split to give every spare group a leaf with room within $room_reach um"
progress "tree nodes by load: [tree_load_summary $block]"
progress "gates and pairs by registers driven: [register_histogram $block]"

# Stop on a node over its budget
set faults [tree_budget_faults $block]
if {[llength $faults]} {
  error "clock: [llength $faults] tree cells drive more than their budget: [lrange $faults 0 9]"
}

# Report the insertion from the pin, without the outside driver
estimate_parasitics -placement
set chip_delay [get_property [get_pins clock_spine/A] arrival_max_rise]
set core_arrivals [clock_arrivals core_clk]
set core_mean [expr {[mean $core_arrivals] - $chip_delay}]
set core_latest [expr {[tcl::mathfunc::max {*}$core_arrivals] - $chip_delay}]
set core_earliest [expr {[tcl::mathfunc::min {*}$core_arrivals] - $chip_delay}]
progress [format "core_clk insertion at ss %.3f to %.3f ns, mean %.3f ns, outside driver %.3f ns" \
  $core_earliest $core_latest $core_mean $chip_delay]

# Delay cfg_clk to 0.25 ns before the mean arrival of core_clk
# Pairs of inverters at the pin are added one at a time until the means lie
# within half a pair of that aim. The placement estimate prices core_clk's
# long arms about 0.3 ns slower than their extraction after routing, while
# the short cfg_clk chain keeps its delay, so an aim of 0.1 ns left cfg_clk
# 0.22 ns after core_clk in the routed layout.
set cfg_lead 0.25
set cfg_chip [get_property [get_pins clock_cfg_root/A] arrival_max_rise]
set cfg_mean [expr {[mean [clock_arrivals cfg_clk]] - $cfg_chip}]
set step 0.0
set count 0
while {$cfg_mean + $step / 2 < $core_mean - $cfg_lead} {
  set y [expr {$core_ly + 5.44 * ($count + 1)}]
  set first [add_clock_buffer clock_cfg_delay_${count}_first sky130_fd_sc_hd__clkinv_2 $cfg_x $y]
  set second [add_clock_stage clock_cfg_delay_${count}_second sky130_fd_sc_hd__clkinv_2 $cfg_x [expr {$y + 2.72}] \
    [clock_output $first]]
  move_loads [clock_loads $cfg_net] [clock_output $second]
  [$first findITerm A] connect $cfg_net
  estimate_parasitics -placement
  set cfg_chip [get_property [get_pins clock_cfg_delay_${count}_first/A] arrival_max_rise]
  set previous $cfg_mean
  set cfg_mean [expr {[mean [clock_arrivals cfg_clk]] - $cfg_chip}]
  set step [expr {$cfg_mean - $previous}]
  incr count
  if {$count > 20} {
    error "clock: the cfg_clk delay does not converge"
  }
}
progress [format "cfg_clk delayed by %d inverter pairs to a mean insertion of %.3f ns" $count $cfg_mean]
global_connect
legalize_placement

# Record the stages of the latest register's and the earliest port register's clock paths
estimate_parasitics -placement
set channel [open $REPORTS_DIR/7_cts.clock_paths w]
lassign [latest_and_earliest [all_registers -clock core_clk -edge_triggered -clock_pins]] latest_pin
lassign [latest_and_earliest [port_register_clock_pins core_clk]] - earliest_port_pin
report_clock_path "latest register" [get_full_name $latest_pin] $channel
report_clock_path "earliest port register" [get_full_name $earliest_port_pin] $channel
close $channel
progress "clock paths in $REPORTS_DIR/7_cts.clock_paths"
# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints func $SDC_FUNC
estimate_parasitics -placement
report_corner_slack "after the tree"

# Repair the limits of the nets that the gate copies loaded
# Each copy of a clock gate puts its SCE pin on the original's scan_en net,
# which placement repaired before the copies existed. With the test controls
# free here the timer sees those nets; in one trial layout a buffer drove 33
# SCE pins at 1.17 ns of slew at ss, which sign-off's slew check counted.
repair_design
progress "limits repaired after the gate copies"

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
