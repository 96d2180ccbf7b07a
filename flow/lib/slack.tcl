# Slack by corner

# Prints and records the worst and total negative slack of setup and hold at
# the slow and the fast corner.
proc report_corner_slack {label} {
  set channel [open $::REPORTS_DIR/$::flow_stage.slack a]
  foreach corner [list $::SLOW_CORNER $::FAST_CORNER] {
    set line [format "%-13s %-14s setup %7.3f ns (total %9.3f), hold %7.3f ns (total %9.3f)" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $channel $line
    progress $line
  }
  close $channel
}

# Sign-off timing

# Sign-off times the typical corner too
set TYPICAL_CORNER tt_025C_1v80

proc timing_corners {} {
  list $::SLOW_CORNER $::TYPICAL_CORNER $::FAST_CORNER
}

proc stage_spef {stage corner} {
  return $::RESULTS_DIR/$stage.$corner.spef
}

# Times both modes at the given corners on a stage's extracted parasitics,
# with the test controls held by case analysis, as sign-off does. The session
# must have read the timing views of exactly these corners.
proc read_signoff_timing {stage corners} {
  require_files "parasitics of $stage" [lmap corner $corners {stage_spef $stage $corner}]

  # Read the parasitics ahead of the constraints
  # The port delays count from the register nearest the mean clock arrival,
  # which the constraints pick while they are read, so that pick needs the
  # wires. With several corners in the session the pick is one register for
  # all of them, where sign-off picks one a corner.
  foreach corner $corners {
    read_spef -corner $corner [stage_spef $stage $corner]
  }
  unset -nocomplain ::env(TEST_CONTROLS_FREE)
  set ::clock_tree_built 1
  read_constraints func $::SDC_FUNC
  read_constraints shift $::SDC_SHIFT [lindex $corners 0]
  set shift_scenes [lmap scene [get_scenes -modes shift] {$scene name}]
  foreach corner $corners {
    if {"shift_$corner" ni $shift_scenes} {
      define_scene shift_$corner -mode shift -liberty [concat [corner_libs $corner] $::MACRO_LIBS]
    }
  }

  # Read the parasitics again
  # A load that the constraints set after their first arrival query reaches
  # the timer only with a new reading.
  foreach corner $corners {
    read_spef -corner $corner [stage_spef $stage $corner]
    read_spef -corner shift_$corner [stage_spef $stage $corner]
  }
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  progress "both modes timed at [join $corners {, }] on the parasitics of $stage"
}

# Prints and records worst and total negative slack of setup and hold in
# each mode at the given corners, and the limit violations of slew,
# capacitance and fanout, in the stage's slack report or the file named.
proc report_signoff_slack {label corners {report ""}} {
  if {$report eq ""} {
    set report $::REPORTS_DIR/$::flow_stage.slack
  }
  set channel [open $report a]
  foreach mode {func shift} {
    foreach corner $corners {
      set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
      set line [format "%-10s %-5s %-13s setup %8.4f ns (total %9.3f), hold %8.4f ns (total %9.3f)" $label $mode $corner \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
      puts $channel $line
      progress $line
    }
  }
  set line [format "%-10s %-19s limits: %d slew, %d capacitance, %d fanout violations" $label [join $corners ,] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $channel $line
  progress $line
  close $channel
}
