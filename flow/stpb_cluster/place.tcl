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

  # Pad the tag maps' and the receive logs' registers by a site on each side
  # Their table, request queue and split registers are the densest pin
  # clusters of each port; without the padding the global route kept three
  # to five gcells one met1 track over there. With the spares and the fuller
  # clock gates of release 1.2 the receive logs' registers, read through
  # a22oi muxes, left one or two met1 edges over in the same way.
  set padded [get_cells -quiet {u_port*.u_tagmap.* u_port*.u_sata_rx.g_log*}]
  set_placement_padding -instances $padded -left 1 -right 1
  progress "[llength $padded] tag map and receive log cells padded by a site on each side"

  # Place the cells
  global_placement -timing_driven -density $PLACE_DENSITY -routability_target_rc_metric $PLACE_ROUTABILITY_TARGET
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

# Buffer every port that switches
# The ports are buffered only now, after the scan chains have been stitched to
# scan_in and scan_out, so that each buffer drives the port's final loads.
set cells_before [llength [[ord::get_db_block] getInsts]]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
progress "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] port buffers added"

# Buffer the ports that buffer_ports leaves out, and keep every port buffer
# It skips outputs that case analysis holds, such as scan_out behind its
# test_mode gate, and a later repair folded one input buffer into a gate.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
proc port_cells {bterm clock_ports} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    return {}
  }
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[lsearch -regexp [lmap inst $cells {[$inst getMaster] getName}] {__conb_}] >= 0} {
    return {}
  }
  return $cells
}
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set cells [port_cells $bterm $clock_ports]
  if {[llength $cells] > 1 || ([llength $cells] == 1 && ![regexp {__(buf|clkbuf)_[0-9]+$} [[[lindex $cells 0] getMaster] getName]])} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]] -buffer_name port_buffer
    incr added
  }
}
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set cells [port_cells $bterm $clock_ports]
  if {[llength $cells] == 1 && [regexp {__(buf|clkbuf)_[0-9]+$} [[[lindex $cells 0] getMaster] getName]]} {
    [lindex $cells 0] setDoNotTouch 1
    lappend port_buffers [lindex $cells 0]
  }
}
progress "$added more port buffers added, [llength $port_buffers] kept from repair"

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
