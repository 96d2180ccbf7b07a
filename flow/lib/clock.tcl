# Clock tree procedures

proc micron {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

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

# Splits located items {x y object} into groups of at most max_count items
# whose spread (width plus height) is at most max_span um, by halving the
# longer side of the spread, so that each group stays compact.
proc split_by_location {items max_count max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set size [llength $items]
  if {$size <= 1 || ($size <= $max_count && $width + $height <= $max_span)} {
    return [list $items]
  }
  set count [expr {max(2, int(ceil(double($size) / $max_count)))}]
  set first_count [expr {$count / 2}]
  set first_size [expr {int(ceil(double($size) * $first_count / $count))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$first_size - 1}]] $max_count $max_span] \
    [split_by_location [lrange $sorted $first_size end] $max_count $max_span]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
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
# inverters, compact groups of up to max_count, so that they see the clock
# about as late as the registers behind a gate. Returns the input pins of
# the pairs, which take the registers' place on the net.
proc add_stand_ins {net prefix max_count max_span first_master second_master} {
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
  foreach group [split_by_location $registers $max_count $max_span] {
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

