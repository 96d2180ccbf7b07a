# stpb_cluster timing of the spare ECO's nets at one corner
#
# Reads a routed stage on its extracted parasitics, one corner a session as
# sign-off does, and prints the worst setup and hold slack through each net
# that the trial spare ECO tapped and at each new register's data pin, so
# that the stage before the change and the stage after it can be compared.
# A net or pin that the stage lacks prints as absent.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/slack.tcl

foreach name {STAGE TIMING_CORNER SPARE_ECO_PATCH SPARE_ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_eco_timing: environment variable $name is not set"
  }
}
set stage $::env(STAGE)
set corner $::env(TIMING_CORNER)
if {$corner ni [timing_corners]} {
  error "spare_eco_timing: unknown corner $corner"
}
stage_begin ${stage}_spare_nets
require_files "database of $stage" [list $RESULTS_DIR/$stage.odb]
require_files "spare ECO patch report" [list $::env(SPARE_ECO_PATCH)]
read_timing_views [list $corner]
read_db $RESULTS_DIR/$stage.odb
apply_restricted_list
read_signoff_timing $stage [list $corner]

# The nets and pins that the patch report names
set taps {}
set endpoints {}
set channel [open $::env(SPARE_ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^tap (\S+)$} $line -> name]} {
    lappend taps $name
  } elseif {[regexp {^endpoint (\S+)$} $line -> name]} {
    lappend endpoints $name
  }
}
close $channel
if {[llength $taps] == 0 || [llength $endpoints] == 0} {
  error "spare_eco_timing: no tap or endpoint in $::env(SPARE_ECO_PATCH)"
}

proc slack_text {paths} {
  if {[llength $paths] == 0} {
    return "no path"
  }
  return [format "%.4f" [get_property [lindex $paths 0] slack]]
}

set out [open $::env(SPARE_ECO_OUT) a]
foreach name $taps {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts $out [format "%-12s %-13s tap      %-60s absent" $stage $corner $name]
    continue
  }
  set setup [slack_text [find_timing_paths -through $net -path_delay max -scenes $corner]]
  set hold [slack_text [find_timing_paths -through $net -path_delay min -scenes $corner]]
  puts $out [format "%-12s %-13s tap      %-60s setup %9s hold %9s" $stage $corner $name $setup $hold]
}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts $out [format "%-12s %-13s endpoint %-60s absent" $stage $corner $name]
    continue
  }
  set setup [slack_text [find_timing_paths -to $pin -path_delay max -scenes $corner]]
  set hold [slack_text [find_timing_paths -to $pin -path_delay min -scenes $corner]]
  puts $out [format "%-12s %-13s endpoint %-60s setup %9s hold %9s" $stage $corner $name $setup $hold]
}
set line [format "%-12s %-13s worst    %-60s setup %9.4f hold %9.4f" $stage $corner "func mode" \
  [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
puts $out $line
close $out
progress $line
