# stpb_cluster hand-off views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

foreach name {HANDOFF_STEP HANDOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: environment variable $name is not set"
  }
}
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $out

if {$step eq "views"} {
  stage_begin handoff
  open_stage 9_route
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

  # Extract each RC corner
  require_files "extraction rules" [dict values $::env(HANDOFF_RC_RULES)]
  dict for {rc rules} $::env(HANDOFF_RC_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$DESIGN_NAME.$rc.spef
    progress "$rc parasitics written with $rules"
  }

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

if {$step ne "liberty"} {
  error "handoff: unknown step $step"
}

foreach name {HANDOFF_CORNER HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: environment variable $name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
stage_begin handoff_$corner

# Read this corner alone
# With several corners loaded, the fast model can get the slow corner's
# clock-to-output delays.
set libraries [concat [glob -nocomplain $LIB_DIR/sky130_fd_sc_hd__$corner.lib] $MACRO_LIBS]
require_files "Liberty of $corner" $libraries
foreach path $libraries {
  read_liberty $path
}
read_db $RESULTS_DIR/9_route.odb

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
