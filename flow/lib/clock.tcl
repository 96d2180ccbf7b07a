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
# Buffers in place of the branch and leaf inverters were about 0.2 ns slower
# a level at ss.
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

# Point of a path, given as a list of corners x y ..., at a distance along it
proc point_at_position {path position} {
  set walked 0.0
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$walked + $length >= $position && $length > 0} {
      set share [expr {($position - $walked) / $length}]
      return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    }
    set walked [expr {$walked + $length}]
  }
  return [lrange $path end-1 end]
}

# Distance along a path, given as a list of corners x y ..., to its point
# nearest to x y.
proc path_position {x y path} {
  set best ""
  set walked 0.0
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set px [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
    set py [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set position [expr {$walked + abs($px - $x1) + abs($py - $y1)}]
    }
    set walked [expr {$walked + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $position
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

# Delays the clock cells whose registers see the clock early
# The aim is the given quantile of the cells' mean register arrivals, taken
# once before any delay is added, so that an overshoot does not raise it.
# Each round puts delay buffers in front of every cell whose mean is more
# than the threshold below the aim, one for each step of the shortfall and at
# least one, and times the tree again. Returns the aim, the spread of the
# means before and after, and the buffers added.
proc balance_clock_cells {cells clock delay_master quantile step threshold rounds} {
  set sinks [dict create]
  foreach cell $cells {
    set below [clock_sinks $cell]
    if {[llength $below]} {
      dict set sinks $cell $below
    }
  }
  set aim ""
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [arrival_by_pin $clock]
    set means [dict create]
    dict for {cell below} $sinks {
      set known [lmap pin $below { expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]} }]
      if {[llength $known] != [llength $below]} {
        error "clock: [expr {[llength $below] - [llength $known]}] registers below [$cell getName] have no arrival"
      }
      dict set means $cell [mean $known]
    }
    set sorted [lsort -real [dict values $means]]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    if {$aim eq ""} {
      set aim [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
      set first_spread $spread
      progress "clock: latest cell means before delays [join [lmap {cell value} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 9] {format "%s %.3f" [$cell getName] $value}] {, }]"
    }
    if {$round == $rounds} {
      break
    }
    set early [dict keys [dict filter $means script {cell value} { expr {$value < $aim - $threshold} }]]
    if {![llength $early]} {
      break
    }
    foreach cell $early {
      set count [expr {max(1, int(($aim - [dict get $means $cell]) / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        set input [$cell findITerm A]
        set feed [$input getNet]
        lassign [location_of $input] x y
        set delay [add_clock_buffer [$cell getName]_delay_${round}_$index $delay_master $x [expr {$y + 2.72}]]
        [$delay findITerm A] connect $feed
        $input disconnect
        $input connect [clock_output $delay]
        incr added
      }
    }
  }
  return [list $aim $first_spread $spread $added]
}
