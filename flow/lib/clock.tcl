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

# Point of a path, given as a list of corners x y ..., nearest to x y.
proc nearest_on_path {x y path} {
  set best ""
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set px [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
    set py [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [list $px $py]
    }
  }
  return $point
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Builds two levels below a tap net: leaf cells that drive compact groups of
# up to leaf_fanout sinks, and above them branch cells that drive compact
# groups of up to branch_fanout leaves. A register or macro clock pin is
# reached one cell sooner than the registers behind a clock gate, so its leaf
# gets a small buffer in front as a stand-in for the gate.
proc build_clock_levels {net prefix leaf_fanout leaf_span branch_fanout branch_span branch_master leaf_master pad_master} {
  set gate_pins {}
  set direct_pins {}
  foreach iterm [clock_loads $net] {
    set item [concat [location_of $iterm] [list $iterm]]
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      lappend gate_pins $item
    } else {
      lappend direct_pins $item
    }
  }
  set leaf_inputs {}
  set index 0
  foreach kind {gate direct} sinks [list $gate_pins $direct_pins] {
    if {[llength $sinks] == 0} {
      continue
    }
    foreach group [split_by_location $sinks $leaf_fanout $leaf_span] {
      lassign [centroid $group] x y
      set leaf [add_clock_buffer ${prefix}_leaf_$index $leaf_master $x $y]
      move_loads [lmap item $group {lindex $item 2}] [clock_output $leaf]
      set input [$leaf findITerm A]
      if {$kind eq "direct"} {
        set pad [add_clock_buffer ${prefix}_pad_$index $pad_master $x [expr {$y + 3.0}]]
        $input connect [clock_output $pad]
        set input [$pad findITerm A]
      }
      lappend leaf_inputs [list $x $y $input]
      incr index
    }
  }
  set branches [split_by_location $leaf_inputs $branch_fanout $branch_span]
  set index 0
  foreach group $branches {
    lassign [centroid $group] x y
    set branch [add_clock_buffer ${prefix}_branch_$index $branch_master $x $y]
    [$branch findITerm A] connect $net
    foreach item $group {
      [lindex $item 2] connect [clock_output $branch]
    }
    incr index
  }
  return [list [llength $branches] [llength $leaf_inputs]]
}
