# stpb_cluster timing of a routed stage at one corner

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/slack.tcl

set stage $::env(STAGE)
set corner $::env(TIMING_CORNER)
if {$corner ni [timing_corners]} {
  error "timing: unknown corner $corner"
}
stage_begin $stage

# Time the saved layout on its extracted parasitics
# One corner a session, as sign-off does, so that the port delays count from
# that corner's own mean clock arrival.
require_files "database of $stage" [list $RESULTS_DIR/$stage.odb]
read_timing_views [list $corner]
read_db $RESULTS_DIR/$stage.odb
apply_restricted_list
read_signoff_timing $stage [list $corner]
report_signoff_slack "extracted" [list $corner]

# Write the worst paths of each mode
set report $REPORTS_DIR/$stage.paths.rpt
set count [expr {$corner eq $SLOW_CORNER ? 5 : 1}]
foreach mode {func shift} {
  set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
  foreach delay {max min} {
    set channel [open $report a]
    puts $channel "\n==== $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}]\n"
    close $channel
    report_checks -path_delay $delay -scenes $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
  }
}
progress "worst paths in $report"

# Report the figures of the slow corner
if {$corner eq $SLOW_CORNER} {
  report_stage_figures
}
