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
