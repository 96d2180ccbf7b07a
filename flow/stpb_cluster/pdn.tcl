# stpb_cluster power grid

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

stage_begin 2_pdn
open_stage 1_floorplan

# Join supply pins
add_global_connection -net $POWER_NET -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $GROUND_NET -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# Build the core grid
# met5 straps run out to the die edge as the block's supply pins, where the
# chip's straps continue them. The met4 and met5 pitches keep the static drop
# well inside the limit at the SRAMs' 6 mW each.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_TOP_LAYER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer $PDN_TOP_LAYER -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $PDN_TOP_LAYER]

# Join the SRAMs' met4 supply pins to the met5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MX MY R180} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 $PDN_TOP_LAYER]

pdngen
progress "grid built"

# Check the grid reaches every supply pin
foreach net [list $POWER_NET $GROUND_NET] {
  check_power_grid -net $net -floorplanning -error_file $REPORTS_DIR/2_pdn.$net.rpt
}
progress "grid checked"

save_stage
