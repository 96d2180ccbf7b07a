# stpb_cluster hand-off views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

foreach name {HANDOFF_STEP HANDOFF_DIR HANDOFF_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: environment variable $name is not set"
  }
}
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set stage $::env(HANDOFF_STAGE)
file mkdir $out

if {$step eq "views"} {
  stage_begin handoff
  open_stage $stage
  unset -nocomplain ::env(TEST_CONTROLS_FREE)

  # Write the abstract with every layer in use blocked over the die
  write_abstract_lef -bloat_occupied_layers $out/$DESIGN_NAME.lef
  progress "abstract written"

  # Write the netlist with supplies, and one without cells that have supply pins alone
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd $out/$DESIGN_NAME.pwr.v
  write_verilog -remove_cells $physical $out/$DESIGN_NAME.v
  progress "netlists written, [llength $physical] physical-only masters left out of $DESIGN_NAME.v"

  # Take each RC corner's parasitics from the stage's own extraction
  # They are the flow's extraction with the kit's rules, which equals
  # sign-off's; the place-and-route tool's own extraction of the same layout
  # gave 9% more capacitance.
  require_files "stage parasitics" [lmap rc {min nom max} {expr {"$out/$DESIGN_NAME.$rc.spef"}}]

  # Write each mode's constraints as the timer holds them, as at sign-off
  set ::clock_tree_built 1
  read_constraints func $SDC_FUNC
  read_constraints shift $SDC_SHIFT
  read_spef -corner $SLOW_CORNER $out/$DESIGN_NAME.max.spef
  read_spef -corner $FAST_CORNER $out/$DESIGN_NAME.min.spef
  foreach mode {func shift} {
    write_sdc -mode $mode $out/$DESIGN_NAME.$mode.sdc
  }
  progress "constraints of modes func and shift written"
  exit
}

if {$step ni {liberty ports}} {
  error "handoff: unknown step $step"
}

foreach name {HANDOFF_CORNER HANDOFF_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: environment variable $name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
stage_begin ${step}_$corner

# Read this corner alone
# With several corners loaded, the fast model can get the slow corner's
# clock-to-output delays.
set libraries [concat [glob -nocomplain $LIB_DIR/sky130_fd_sc_hd__$corner.lib] $MACRO_LIBS]
require_files "Liberty of $corner" $libraries
foreach path $libraries {
  read_liberty $path
}
read_db $RESULTS_DIR/$stage.odb

if {$step eq "liberty"} {
  if {![info exists ::env(HANDOFF_SDC)] || $::env(HANDOFF_SDC) eq ""} {
    error "handoff: environment variable HANDOFF_SDC is not set"
  }

  # Time the functional mode with the test controls free, so that the scan
  # ports get arcs too. The constraints' copy has no driving cells, because
  # the model would count the clock port's driver into every arc.
  set ::env(TEST_CONTROLS_FREE) 1
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  progress "$corner timed with $::env(HANDOFF_SPEF)"

  write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $out/${DESIGN_NAME}_$corner.lib
  progress "timing model written"
  exit
}

foreach name {HANDOFF_PORTS HANDOFF_PORTS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: environment variable $name is not set"
  }
}

# Read the written functional constraints without port delays, drivers and case analysis
# The model was timed so: the test controls free, no driving cell, and each
# port's delay replaced by its own. A port delay with a reference pin cannot
# be replaced safely in the timer, so the measured ports get fresh ones.
set written $out/$DESIGN_NAME.func.sdc
require_files "written constraints" [list $written]
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_case_analysis)\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set bare [file rootname $::env(HANDOFF_PORTS_OUT)].sdc
set channel [open $bare w]
puts $channel [join $kept \n]
close $channel
read_sdc $bare
read_spef $::env(HANDOFF_SPEF)
progress "$corner timed with $::env(HANDOFF_SPEF), $dropped port, driver and case lines left out of $written"

# Give each measured port a zero delay against its clock
set ports $::env(HANDOFF_PORTS)
dict for {clock names} $ports {
  foreach name $names {
    set port [get_ports $name]
    if {$port eq ""} {
      error "handoff: no port $name"
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Measure each port as the model states it
# Setup is the data arrival less the capturing register's clock delay plus
# its setup time, and hold the clock delay less the arrival plus the hold
# time. An output's delay is its arrival after the clock edge at the port.
set lines {}
dict for {clock names} $ports {
  foreach name $names {
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$input} {
          set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -${edge}_to $port -from [get_clocks $clock] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $ends] == 0} {
          error "handoff: no $side path [expr {$input ? "from" : "to"}] $name on $clock"
        }
        set end [lindex $ends 0]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {$input} {
          set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
          set check [sta::time_sta_ui [$end margin]]
          if {$side eq "max"} {
            set kind setup
            set value [expr {$arrival - $clock_delay + $check}]
          } else {
            set kind hold
            set value [expr {$clock_delay - $arrival + $check}]
          }
        } else {
          set kind [expr {$side eq "max" ? "late" : "early"}]
          set value $arrival
        }
        lappend lines [format "%s %s %s %s %.4f %s" $name $clock $kind $edge $value [get_full_name [$end pin]]]
      }
    }
  }
}
set channel [open $::env(HANDOFF_PORTS_OUT) w]
puts $channel [join $lines \n]
close $channel
progress "[llength $lines] figures of [llength [concat {*}[dict values $ports]]] ports written to $::env(HANDOFF_PORTS_OUT)"
