# stpb_cluster placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/reports.tcl

set stage $::env(STAGE)

if {$stage eq "4_gplace"} {
  stage_begin 4_gplace
  open_stage 3_scan_swap
  read_constraints func $SDC_FUNC
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

  # Place the cells
  global_placement -timing_driven -density $PLACE_DENSITY
  progress "global placement done"

  # Report and save
  estimate_parasitics -placement
  report_stage_figures
  save_stage
  exit
}

if {$stage ne "6_place"} {
  error "place: unknown stage $stage"
}

stage_begin 6_place
open_stage 5_scan_stitch
read_constraints func $SDC_FUNC
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
progress "design repaired"

# Repair setup at the slow corner
repair_timing -setup
progress "setup repaired"

# Remove the partial blockages of the floorplan, then legalize
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
legalize_placement

# Report, check and save
estimate_parasitics -placement
report_stage_figures
check_flow_state 1
save_stage
