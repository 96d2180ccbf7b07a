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

# Reads the slow and the fast corner, or the corners named
proc read_timing_views {{corners {}}} {
  if {[llength $corners] == 0} {
    set corners [list $::SLOW_CORNER $::FAST_CORNER]
  }
  require_files "macro Liberty" $::MACRO_LIBS
  require_files "dont_use list" [list $::DONT_USE_FILE]
  define_corners {*}$corners
  foreach corner $corners {
    set libs [corner_libs $corner]
    require_files "Liberty of $corner" $libs
    foreach lib [concat $libs $::MACRO_LIBS] {
      read_liberty -corner $corner $lib
    }
  }
}

proc corner_libs {corner} {
  if {$corner eq $::SLOW_CORNER} {
    return $::SLOW_LIBS
  } elseif {$corner eq $::FAST_CORNER} {
    return $::FAST_LIBS
  }
  return [lsort [glob -nocomplain $::LIB_DIR/sky130_fd_sc_hd__$corner*.lib]]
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

proc open_stage {previous {corners {}}} {
  set database $::RESULTS_DIR/$previous.odb
  require_files "database of $previous" [list $database]
  read_timing_views $corners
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
proc read_constraints {mode path {corner {}}} {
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

  # A mode after the first is timed at the slow corner, or at the corner named
  if {$corner eq ""} {
    set corner $::SLOW_CORNER
  }
  if {[llength [get_scenes -modes $mode]] == 0} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libs $corner] $::MACRO_LIBS]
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

# Fills the rows with the approved filler and decap cells
# decap_12 is left out, as the restricted library bars it.
proc fill_rows {} {
  set approved_file $::LIB_DIR/approved.txt
  require_files "approved cell list" [list $approved_file]
  set channel [open $approved_file]
  set fillers {}
  foreach name [split [read $channel] "\n"] {
    set name [string trim $name]
    if {[regexp {^sky130_fd_sc_hd__(fill|decap)_[0-9]+$} $name] && $name ne "sky130_fd_sc_hd__decap_12"} {
      lappend fillers $name
    }
  }
  close $channel
  if {[llength $fillers] == 0} {
    error "no filler cell in $approved_file"
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  progress "rows filled with [join $fillers {, }]"
}
