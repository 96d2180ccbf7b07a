# Clock tree procedures

source [file dirname [info script]]/location.tcl

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Places a buffer or inverter at x y (um) with a new net on its output, named
# as the cell with _net added, and leaves its input open. A net named exactly
# as its cell stops netlist readers that keep both in one name space.
proc add_clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation [expr {[micron $x] - [$master getWidth] / 2}] [micron $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_output {inst} {
  return [[ord::get_db_block] findNet [$inst getName]_net]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Late arrivals of the clock at the clock pins of its edge-triggered
# registers and macros, clock gates left out.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "clock: $clock reaches no register"
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pin name as the timer prints it, without escapes
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Register and macro clock pins below a clock cell, through the buffers,
# inverters and clock gates of the tree
proc clock_sinks {inst} {
  set sinks {}
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [clock_loads $net] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp)_} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [plain_name [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Late arrival at every register and macro clock pin of a clock, by plain name
proc arrival_by_pin {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set arrivals [plain_name [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}


# Places an inverter or buffer at x y (um) fed by a net, and returns it
proc add_clock_stage {name master_name x y feed} {
  set inst [add_clock_buffer $name $master_name $x $y]
  [$inst findITerm A] connect $feed
  return $inst
}

# Builds an H-tree of inverters over located sinks {x y iterm}: an inverter
# at their centroid, fed by the given net, drives the trees of the two halves
# of the sinks, cut across the longer side of their spread so that both
# halves hold as many sinks. Below the given number of levels it returns
# {feed sinks} pairs, one for each group of sinks, all at the same depth.
proc build_h_tree {sinks feed prefix levels master} {
  if {$levels == 0} {
    return [list [list $feed $sinks]]
  }
  lassign [centroid $sinks] x y
  set node [add_clock_stage $prefix $master $x $y $feed]
  set xs [lmap item $sinks {lindex $item 0}]
  set ys [lmap item $sinks {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  set groups {}
  set index 0
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    lappend groups {*}[build_h_tree $half [clock_output $node] ${prefix}_$index [expr {$levels - 1}] $master]
    incr index
  }
  return $groups
}

# Clocks registers that have no gate of their own through a pair of
# inverters, in groups of up to max_count and max_load pF, so that they see the clock
# about as late as the registers behind a gate. Returns the input pins of
# the pairs, which take the registers' place on the net.
proc add_stand_ins {net prefix max_count max_load first_master second_master} {
  set registers {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    lappend registers [concat [location_of $iterm] [list $iterm]]
  }
  set inputs {}
  set index 0
  foreach group [cluster_by_load $registers $max_count $max_load] {
    lassign [centroid $group] x y
    set second [add_clock_buffer ${prefix}_${index}_second $second_master $x $y]
    move_loads [lmap item $group {lindex $item 2}] [clock_output $second]
    set first [add_clock_stage ${prefix}_${index}_first $first_master $x [expr {$y + 2.72}] $net]
    [$second findITerm A] connect [clock_output $first]
    lappend inputs [$first findITerm A]
    incr index
  }
  return $inputs
}

# Middle of the early and late arrival of an edge at a pin
proc middle_arrival {pin edge} {
  return [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2}]
}

# Cells of the tree from the clock port to a register or macro clock pin,
# each as {instance master arrival slew}, with the edge that reaches the
# pin rising; arrivals are the middle of early and late, and the port's own
# line carries the driver's delay.
proc clock_path_stages {pin_name} {
  set block [ord::get_db_block]
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set stages {}
  set edge rise
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock: [plain_name $pin_name] has no clock net"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set sta_pin [sta::db_to_sta_pin $iterm]
      set stages [linsert $stages 0 [list [[lindex [$net getBTerms] 0] getName] port \
        [middle_arrival $sta_pin $edge] [get_property $sta_pin slew_max_$edge]]]
      break
    }
    set inst [$driver getInst]
    set sta_pin [sta::db_to_sta_pin $driver]
    set master [[$inst getMaster] getName]
    set stages [linsert $stages 0 [list [$inst getName] [regsub {^sky130_fd_sc_hd__} $master {}] \
      [middle_arrival $sta_pin $edge] [get_property $sta_pin slew_max_$edge]]]
    if {[string match *clkinv* $master] || [string match *__inv_* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  }
  return $stages
}

# Prints the stages of a clock path with each stage's delay and slew
proc report_clock_path {title pin_name channel} {
  set stages [clock_path_stages $pin_name]
  set chip [lindex $stages 0 2]
  puts $channel "$title: [plain_name $pin_name]"
  puts $channel [format "  %-44s %-10s %8s %8s %8s" cell master delay slew arrival]
  set previous 0.0
  foreach stage $stages {
    lassign $stage name master arrival slew
    puts $channel [format "  %-44s %-10s %8.3f %8.3f %8.3f" $name $master [expr {$arrival - $previous}] $slew [expr {$arrival - $chip}]]
    set previous $arrival
  }
  set sink [get_pins $pin_name]
  set arrival [expr {[middle_arrival $sink rise] - $chip}]
  puts $channel [format "  %-44s %-10s %8.3f %8.3f %8.3f" [plain_name $pin_name] sink \
    [expr {[middle_arrival $sink rise] - $previous}] [get_property $sink slew_max_rise] $arrival]
  puts $channel [format "  insertion from the pin %.3f ns, and the outside driver's %.3f ns" $arrival $chip]
}

# The pins of a list with the latest and the earliest rising arrival
proc latest_and_earliest {pins} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $pin
      set earliest_arrival $arrival
    }
  }
  return [list $latest $earliest]
}

# Clock pins of the registers on a clock that a data port reaches or that
# reach a data port, through logic alone; test controls and resets aside
proc port_register_clock_pins {clock} {
  set clock_ports [lmap object [all_clocks] {get_full_name [get_property $object sources]}]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni {scan_en test_mode core_rst_n cfg_rst_n}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend pins $clock_pin
    }
  }
  foreach startpoint [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $startpoint is_port]} {
      lappend pins $startpoint
    }
  }
  set register_pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set names [lmap pin $register_pins {get_full_name $pin}]
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$name in $names} {
      dict set found $name $pin
    }
  }
  if {[dict size $found] == 0} {
    error "clock: no register of $clock on a port path"
  }
  return [dict values $found]
}


proc clock_tips {block} {
  return [lmap inst [$block getInsts] {expr {[string match clock_tip_* [$inst getName]] ? $inst : [continue]}}]
}

# Loads that a tree cell may drive: an H-tree and a twin for a band arm, two
# halves and a twin for an H-tree node, four leaves for a tip. The trunk
# above the band arms takes no twin.
proc tree_budget {inst} {
  switch -glob -- [$inst getName] {
    clock_band_* { return 2 }
    clock_h_* { return 3 }
    clock_tip_* { return 4 }
    clock_leaf_* { return 13 }
    default { return 0 }
  }
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Adds a twin of a tree cell on its input net and moves to it the loads on
# the far side of a cut across the longer side of their spread. A driver
# without room for the twin is split first while levels are left, and a
# twin that would load the trunk is not made. Returns the twin, or an empty
# string.
proc split_tree_cell {inst {levels 1}} {
  set feed [[$inst findITerm A] getNet]
  set driver [net_driver_inst $feed]
  if {$driver eq "" || [tree_budget $driver] == 0} {
    return ""
  }
  if {[llength [clock_loads $feed]] + 1 > [tree_budget $driver]} {
    if {$levels == 0 || [split_tree_cell $driver [expr {$levels - 1}]] eq ""} {
      return ""
    }
    set feed [[$inst findITerm A] getNet]
  }
  set located [lmap iterm [clock_loads [clock_output $inst]] {concat [location_of $iterm] [list $iterm]}]
  if {[llength $located] < 2} {
    return ""
  }
  lassign [split_by_location $located [expr {([llength $located] + 1) / 2}] 100000.0] kept moved
  lassign [centroid $moved] x y
  set twin [add_clock_stage [$inst getName]_t[incr ::tree_twins] [[$inst getMaster] getName] $x $y $feed]
  move_loads [lmap item $moved {lindex $item 2}] [clock_output $twin]
  lassign [centroid $kept] x y
  $inst setLocation [expr {[micron $x] - [[$inst getMaster] getWidth] / 2}] [micron $y]
  if {[regexp {^clock_(h|tip)_} [$twin getName]] && [[ord::get_db_block] findNonDefaultRule clock_trunk] ne "NULL"} {
    assign_ndr -ndr clock_trunk -net [[clock_output $twin] getName]
  }
  return $twin
}

# Splits every H-tree node and tip that drives more than its budget
proc enforce_tree_budgets {block} {
  set split 0
  foreach inst [$block getInsts] {
    while {[tree_budget $inst] > 0 && [regexp {^clock_(h|tip)_} [$inst getName]] \
        && [llength [clock_loads [clock_output $inst]]] > [tree_budget $inst]} {
      if {[split_tree_cell $inst] eq ""} {
        break
      }
      incr split
    }
  }
  return $split
}

# Counts the H-tree nodes, tips and leaves by the number of loads they drive
proc tree_load_summary {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(h|tip|leaf)_} [$inst getName]] && ![string match clock_cfg_* [$inst getName]]} {
      set kind [lindex [split [$inst getName] _] 1]
      dict incr counts "$kind [llength [clock_loads [clock_output $inst]]]"
    }
  }
  return [join [lmap key [lsort -dictionary [dict keys $counts]] {format "%s: %d" $key [dict get $counts $key]}] ", "]
}

# Estimated load in pF of a group of located pins {x y iterm}: the pins'
# capacitance and a wire of the group's half perimeter, lengthened for the
# branches that more than three pins need
proc estimated_load {items} {
  set load 0.0
  foreach item $items {
    set load [expr {$load + [pin_capacitance [lindex $item 2]]}]
  }
  set count [llength $items]
  if {$count < 2} {
    return [expr {$load + $::clock_wire_cap * 5.0}]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set factor [expr {$count <= 3 ? 1.0 : 0.6 + 0.4 * sqrt($count / 3.0)}]
  return [expr {$load + $::clock_wire_cap * $span * $factor}]
}

proc pin_capacitance {iterm} {
  if {[string is double -strict $iterm]} {
    return $iterm
  }
  if {[string match *MTerm* $iterm]} {
    set pin [lindex [get_lib_pins -quiet */[[$iterm getMaster] getName]/[$iterm getName]] 0]
    return [expr {$pin eq "" ? 0.0025 : [get_property $pin capacitance]}]
  }
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_capacitances($key)]} {
    set pin [lindex [get_lib_pins -quiet */$key] 0]
    set ::pin_capacitances($key) [expr {$pin eq "" ? 0.0025 : [get_property $pin capacitance]}]
  }
  return $::pin_capacitances($key)
}

# Groups located pins {x y iterm} so that each group holds at most max_count
# pins and an estimated load of at most max_load pF. Each group starts from
# the pin farthest from the centre of those left and takes the pin nearest
# its own centre while both bounds hold. Large sets are first cut by count,
# to keep the search short.
proc cluster_by_load {items max_count max_load} {
  if {[llength $items] > 200} {
    set groups {}
    foreach part [split_by_location $items 200 1e9] {
      lappend groups {*}[cluster_by_load $part $max_count $max_load]
    }
    return $groups
  }
  set groups {}
  set left $items
  while {[llength $left]} {
    lassign [centroid $left] cx cy
    set seed 0
    set best -1.0
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
      if {$distance > $best} {
        set best $distance
        set seed $index
      }
      incr index
    }
    set group [list [lindex $left $seed]]
    set left [lreplace $left $seed $seed]
    while {[llength $group] < $max_count && [llength $left]} {
      lassign [centroid $group] gx gy
      set nearest 0
      set best 1e9
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 0] - $gx) + abs([lindex $item 1] - $gy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      if {[estimated_load [concat $group [list [lindex $left $nearest]]]] > $max_load} {
        break
      }
      lappend group [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
    }
    lappend groups $group
  }
  return $groups
}


# Tree cells that drive more than their budget, as {name loads budget}
proc tree_budget_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    set budget [tree_budget $inst]
    if {$budget == 0 || [string match clock_cfg_* [$inst getName]]} {
      continue
    }
    set loads [llength [clock_loads [clock_output $inst]]]
    if {$loads > $budget} {
      lappend faults [list [$inst getName] $loads $budget]
    }
  }
  return $faults
}

# Registers a clock gate or pair drives, as a count of cells by register count
proc register_histogram {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      dict incr counts [llength [clock_loads [$gated getNet]]]
    } elseif {[string match clock_pair_*_second $name]} {
      dict incr counts [llength [clock_loads [clock_output $inst]]]
    }
  }
  return [join [lmap key [lsort -integer [dict keys $counts]] {format "%d: %d" $key [dict get $counts $key]}] ", "]
}
