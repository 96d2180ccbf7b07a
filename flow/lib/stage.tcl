# Stage procedures

proc stage_begin {stage} {
  set ::flow_stage $stage
  set ::flow_start [clock milliseconds]
  file mkdir $::RESULTS_DIR $::REPORTS_DIR
  progress "start"
}

proc progress {message} {
  set seconds [expr {([clock milliseconds] - $::flow_start) / 1000.0}]
  puts [format "== %s %8.1f s  %s" $::flow_stage $seconds $message]
  flush stdout
}

proc require_files {what files} {
  if {[llength $files] == 0} {
    error "$what: no file found"
  }
  foreach path $files {
    if {![file isfile $path] || [file size $path] == 0} {
      error "$what: missing or empty file $path"
    }
  }
}

proc read_layout_views {} {
  require_files "technology LEF" [list $::TECH_LEF]
  require_files "cell LEF" [list $::SC_LEF]
  require_files "macro LEF" $::MACRO_LEFS
  read_lef $::TECH_LEF
  read_lef $::SC_LEF
  foreach lef $::MACRO_LEFS {
    read_lef $lef
  }
}

proc read_timing_views {} {
  require_files "slow Liberty" $::SLOW_LIBS
  require_files "fast Liberty" $::FAST_LIBS
  require_files "macro Liberty" $::MACRO_LIBS
  require_files "dont_use list" [list $::DONT_USE_FILE]
  define_corners $::SLOW_CORNER $::FAST_CORNER
  foreach lib [concat $::SLOW_LIBS $::MACRO_LIBS] {
    read_liberty -corner $::SLOW_CORNER $lib
  }
  foreach lib [concat $::FAST_LIBS $::MACRO_LIBS] {
    read_liberty -corner $::FAST_CORNER $lib
  }
}

proc apply_restricted_list {} {
  set channel [open $::DONT_USE_FILE]
  set cells {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend cells {*}$line
    }
  }
  close $channel
  if {[llength $cells] == 0} {
    error "dont_use list $::DONT_USE_FILE names no cell"
  }
  lappend cells {*}$::FLOW_DONT_USE
  set_dont_use $cells
  set ::restricted_cells $cells
  progress "[llength $cells] cell patterns barred"
}

proc open_netlist {} {
  require_files "netlist" [list $::NETLIST]
  read_layout_views
  read_timing_views
  read_verilog $::NETLIST
  link_design $::DESIGN_NAME
  apply_restricted_list
  source $::RC_FILE
  progress "netlist $::NETLIST linked"
}

proc open_stage {previous} {
  set database $::RESULTS_DIR/$previous.odb
  require_files "database of $previous" [list $database]
  read_timing_views
  read_db $database
  apply_restricted_list
  source $::RC_FILE
  progress "$previous read"
}

proc save_stage {} {
  write_db $::RESULTS_DIR/$::flow_stage.odb
  write_def $::RESULTS_DIR/$::flow_stage.def
  # Write the logical netlist for the equivalence check, without the well taps
  write_verilog -remove_cells [list $::TAP_CELL] $::RESULTS_DIR/$::flow_stage.v
  progress "written $::RESULTS_DIR/$::flow_stage.odb, .def and .v"
}

# Reads an SDC into a mode and records every object query that found nothing.
proc read_constraints {mode path} {
  require_files "constraints of mode $mode" [list $path]
  if {![info exists ::unmatched_queries]} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
      rename ::$command {}
      proc ::$command args [string map [list COMMAND $command] {
        set objects [::sta::COMMAND {*}$args]
        if {$::recording_queries && $objects eq "" && "-quiet" ni $args} {
          lappend ::unmatched_queries($::recording_mode) "COMMAND $args"
        }
        return $objects
      }]
    }
    set ::recording_queries 0
  }
  set ::unmatched_queries($mode) {}
  set ::recording_mode $mode
  set ::recording_queries 1
  read_sdc -mode $mode $path
  set ::recording_queries 0

  # A mode after the first is timed at the slow corner only
  if {[llength [get_scenes -modes $mode]] == 0} {
    define_scene ${mode}_$::SLOW_CORNER -mode $mode -liberty [concat $::SLOW_LIBS $::MACRO_LIBS]
  }
  progress "constraints of mode $mode read from $path"
}

# Pads tie cells before each legalization, as they break npc.2 beside some cells.
proc legalize_placement {} {
  set_placement_padding -masters $::TIE_CELL -left 1 -right 1
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  progress "cells legalized"
}
