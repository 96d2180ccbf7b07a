# Stage reports

# Writes slack by clock and the ten worst paths at the slow corner, the
# utilization and the cells by master.
proc report_stage_figures {} {
  set report $::REPORTS_DIR/$::flow_stage.rpt
  set corner $::SLOW_CORNER

  # Gather every endpoint's worst late path
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack -scenes $corner]
  array set worst {}
  array set total {}
  array set ends {}
  foreach path $paths {
    set endpoint_clock [get_property $path endpoint_clock]
    set clock [expr {$endpoint_clock eq "" ? "unclocked" : [get_property $endpoint_clock full_name]}]
    set slack [get_property $path slack]
    if {![info exists worst($clock)] || $slack < $worst($clock)} {
      set worst($clock) $slack
    }
    if {![info exists total($clock)]} {
      set total($clock) 0.0
      set ends($clock) 0
    }
    if {$slack < 0} {
      set total($clock) [expr {$total($clock) + $slack}]
      incr ends($clock)
    }
  }
  set lines {}
  foreach clock [lsort [array names worst]] {
    lappend lines [format "%-9s worst slack %7.3f ns, total negative slack %9.3f ns over %d ends" \
      $clock $worst($clock) $total($clock) $ends($clock)]
  }

  # Count cells by kind and master
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  array set count {}
  array set kinds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr count([$master getName])
    set kind [cell_kind $inst]
    incr kinds($kind)
    # Leave the fill out of the utilization
    if {$kind eq "fill"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "utilization %.2f %% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), %d instances" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area [llength [$block getInsts]]]
  lappend lines [join [lmap kind [lsort [array names kinds]] {format "%s %d" $kind $kinds($kind)}] ", "]

  # Write the report
  set channel [open $report w]
  puts $channel "Stage $::flow_stage at $corner\n"
  puts $channel [join $lines "\n"]
  puts $channel "\nTen worst paths\n"
  close $channel
  foreach line $lines {
    progress $line
  }
  foreach path [lrange $paths 0 9] {
    report_checks -path_delay max -to [get_property $path endpoint] -scenes $corner -fields {slew cap fanout} -digits 3 >> $report
  }
  set channel [open $report a]
  puts $channel "Cells by master\n"
  foreach name [lsort [array names count]] {
    puts $channel [format "%7d  %s" $count($name) $name]
  }
  close $channel
  progress "figures in $report"
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return SRAMs
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    return taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    return fill
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    return "clock gates"
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    return "scan registers"
  } elseif {[$inst findITerm CLK] ne "NULL" || [$inst findITerm CLK_N] ne "NULL"} {
    return "other registers"
  } elseif {[regexp {__(buf|clkbuf|dlygate)} $name]} {
    return buffers
  } elseif {[regexp {__(inv|clkinv)_} $name]} {
    return inverters
  } elseif {[regexp {__conb} $name]} {
    return "tie cells"
  }
  return logic
}
