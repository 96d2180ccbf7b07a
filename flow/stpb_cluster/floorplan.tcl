# stpb_cluster floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

stage_begin 1_floorplan
open_netlist

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Give each tie load its own tie cell
repair_tie_fanout -separation 0 $TIE_CELL/LO
repair_tie_fanout -separation 0 $TIE_CELL/HI

# Measure the netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_master $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "floorplan: expected eight SRAM macros, found [llength $macros]"
}
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {8 * $macro_width * $macro_height}]
progress [format "standard cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# Size the outline
# The die is a times as wide as tall, and the core keeps a margin m on every
# side, so (a H - 2m)(H - 2m) = A gives H = (m (a + 1) + sqrt(m^2 (a - 1)^2 + a A)) / a.
# A margin of eight rows leaves room for the pins' wires to turn into the core.
set utilization 0.46
set aspect 1.6
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  error "floorplan: no site $PLACE_SITE"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_y [expr {8 * $row_height}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]
set margin [expr {($margin_x + $margin_y) / 2}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {($margin * ($aspect + 1) + sqrt($margin ** 2 * ($aspect - 1) ** 2 + $aspect * $core_target)) / $aspect}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($core_target / $core_height) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
progress [format "outline derived from this netlist: core %.2f x %.2f um" $core_width $core_height]

# Keep the outline frozen at RTL freeze
# The core was derived as above from the frozen netlist (835,162 um2 of cells),
# and a later netlist is placed in the same outline.
set frozen_core_width 3302.34
set frozen_core_height 2048.16
if {abs($core_width - $frozen_core_width) > 0.01 || abs($core_height - $frozen_core_height) > 0.01} {
  progress [format "this netlist would give another outline; the frozen core %.2f x %.2f um is kept" \
    $frozen_core_width $frozen_core_height]
}
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
progress [format "die %.2f x %.2f um (ratio %.3f), core %.2f x %.2f um, utilization %.2f %%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Place the SRAMs
# Each port has one buffer per direction. The drive-to-host buffers are read
# on the SAS side and sit in the west half, the host-to-drive ones in the east
# half; ports 0 and 1 take the north row, ports 2 and 3 the south row, and
# ports 0 and 3 the outer columns. Read data (dout1) faces the logic band of
# its row and the write pins face the channel between the rows; the read
# address side faces the reader.
set halo 10.0
set column_gap 60.0
set centre_gap 120.0
set channel 80.0
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set row_width [expr {4 * $macro_width + 2 * $column_gap + $centre_gap}]
set side [expr {($core_width - $row_width) / 2}]
if {$side < 0} {
  error [format "floorplan: the SRAM row (%.1f um) is wider than the core (%.1f um)" $row_width $core_width]
}

# Rows too short for a tap would be left beside the outer SRAMs, so those go
# flush with the core edge and the centre gap takes the rest.
if {$side < $halo + 14.0} {
  set centre_gap [expr {$centre_gap + 2 * $side}]
  set side 0.0
}
set x [expr {$core_lx + round($side / $site_width) * $site_width}]
set column_x {}
foreach gap [list $column_gap $centre_gap $column_gap 0] {
  lappend column_x $x
  set x [expr {ceil(($x + $macro_width + $gap) / $site_width - 1e-6) * $site_width}]
}

# Put each row's top edge 0.8 um above a multiple of 6.9 um, which routed
# cleanly beside SRAMs on this kit. With both rows on that grid the channel
# becomes 80.26 um.
set middle [expr {($core_ly + $core_uy) / 2}]
set south_top [expr {round(($middle - $channel / 2 - 0.8) / 6.9) * 6.9 + 0.8}]
set channel [expr {ceil(($channel + $macro_height) / 6.9) * 6.9 - $macro_height}]
set south_y [expr {$south_top - $macro_height}]
set north_y [expr {$south_top + $channel}]
if {$south_y < $core_ly || $north_y + $macro_height > $core_uy} {
  error "floorplan: the SRAM rows do not fit the core height"
}

# Row, column and orientation of each buffer
array set slot {
  0,d2h {north 0 MY}    0,h2d {north 3 R0}
  1,d2h {north 1 MY}    1,h2d {north 2 R0}
  2,d2h {south 1 R180}  2,h2d {south 2 MX}
  3,d2h {south 0 R180}  3,h2d {south 3 MX}
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_port([0-3])\W+u_(d2h|h2d)_buf\W} $name -> port direction]} {
    error "floorplan: SRAM $name is not a port buffer"
  }
  lassign $slot($port,$direction) row column orientation
  set x [lindex $column_x $column]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  progress [format "placed %s at (%.2f, %.2f) %s" $name $x $y $orientation]
}

# Keep the gaps beside the SRAM columns for wires
# The SRAMs block met1 to met4, so every wire between the bands and the
# channel passes through these gaps, and the placer would fill them.
set gap_edges [list $core_lx]
foreach x $column_x {
  lappend gap_edges $x [expr {$x + $macro_width}]
}
lappend gap_edges $core_ux
foreach {gap_lx gap_ux} $gap_edges {
  if {$gap_ux - $gap_lx > 1.0} {
    create_blockage -region [list $gap_lx $south_y $gap_ux [expr {$north_y + $macro_height}]] -soft
  }
}

# Thin the cells at the mouths of the gaps and in the channel
# Wires between the bands and the channel turn into the gaps at their mouths,
# where global routes overflowed beside dense cells. Up to about 300 wires
# cross the SRAM rows in one gap, and at some 3 horizontal tracks per um they
# need about 100 um of band height to turn. The partial blockages steer only
# global placement: the placement stage removes them before legalizing,
# because the legalizer counts the taps beneath them as faults.
set mouth_depth 100.0
set mouth_flare 40.0
set mouth_density 30
set channel_density 50
foreach {gap_lx gap_ux} $gap_edges {
  if {$gap_ux - $gap_lx <= 1.0} {
    continue
  }
  set lx [expr {max($core_lx, $gap_lx - $mouth_flare)}]
  set ux [expr {min($core_ux, $gap_ux + $mouth_flare)}]
  create_blockage -region [list $lx [expr {$south_y - $mouth_depth}] $ux $south_y] -max_density $mouth_density
  create_blockage -region [list $lx [expr {$north_y + $macro_height}] $ux [expr {$north_y + $macro_height + $mouth_depth}]] -max_density $mouth_density
}
create_blockage -region [list $core_lx [expr {$south_y + $macro_height}] $core_ux $north_y] -max_density $channel_density

# Cut rows and place taps
tapcell -distance 14 -tapcell_master $TAP_CELL -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Place the pins
# West pins of ports 0 and 1 run beside the north band, those of ports 2 and
# 3 beside the south band, in port order from north to south; east pins
# likewise. Pins spread evenly over their band's tracks, one track apart at
# the least.
proc place_pin_list {names layer track_pitch first last edge die_width} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tracks [expr {int(floor(($last - $first) / $track_pitch))}]
  if {$tracks < $count} {
    error "floorplan: [llength $names] pins need more than $tracks tracks of $layer on the $edge edge"
  }
  set step [expr {double($tracks) / $count}]
  set index 0
  foreach name $names {
    set offset [expr {$first + $track_pitch * int(floor(($index + 0.5) * $step))}]
    switch $edge {
      west  {set location [list 0.5 $offset]; set size {1.0 0.3}}
      east  {set location [list [expr {$die_width - 0.5}] $offset]; set size {1.0 0.3}}
      south {set location [list $offset 0.5]; set size {0.14 1.0}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name]} {
      lappend names $name
    }
  }
  return $names
}

proc on_track {value offset pitch} {
  return [expr {$offset + $pitch * ceil(($value - $offset) / $pitch)}]
}

set north_band [list [on_track [expr {$north_y + $macro_height + $halo}] 0.34 0.68] $core_uy]
set south_band [list [on_track $core_ly 0.34 0.68] [expr {$south_y - $halo}]]
foreach {edge prefix} {west sas east sata} {
  set north_names {}
  foreach port {0 1} {
    lappend north_names {*}[ports_matching ${prefix}${port}_*]
  }
  set south_names {}
  foreach port {2 3} {
    lappend south_names {*}[ports_matching ${prefix}${port}_*]
  }
  place_pin_list [lreverse $north_names] $IO_LAYER_HORIZONTAL 0.68 {*}$north_band $edge $die_width
  place_pin_list [lreverse $south_names] $IO_LAYER_HORIZONTAL 0.68 {*}$south_band $edge $die_width
  progress "[llength $north_names] + [llength $south_names] pins on the $edge edge"
}

# South pins sit on met2 around the centre gap with core_clk in the middle,
# the write side of the register bus to the west and the read side to the
# east, each side spreading over at most the width of the gap.
set west_patterns {scan_in* scan_en test_mode axi_aw* axi_w* axi_b* cfg_rst_n cfg_clk}
set east_patterns {core_rst_n axi_ar* axi_r* axi_irq scan_out*}
set west_names {}
foreach pattern $west_patterns {
  lappend west_names {*}[ports_matching $pattern]
}
set east_names {}
foreach pattern $east_patterns {
  lappend east_names {*}[ports_matching $pattern]
}
set centre_x [expr {[lindex $column_x 1] + $macro_width + $centre_gap / 2}]
set centre_track [on_track $centre_x 0.23 0.46]
set step [expr {max(1, int(floor($centre_gap / 0.46 / max([llength $west_names], [llength $east_names]))))}]
place_pin -pin_name core_clk -layer $IO_LAYER_VERTICAL -location [list $centre_track 0.5] -pin_size {0.14 1.0}
set index 0
foreach name [lreverse $west_names] {
  incr index
  place_pin -pin_name $name -layer $IO_LAYER_VERTICAL -location [list [expr {$centre_track - 0.46 * $step * $index}] 0.5] -pin_size {0.14 1.0}
}
set index 0
foreach name $east_names {
  incr index
  place_pin -pin_name $name -layer $IO_LAYER_VERTICAL -location [list [expr {$centre_track + 0.46 * $step * $index}] 0.5] -pin_size {0.14 1.0}
}
progress "[expr {[llength $west_names] + [llength $east_names] + 1}] pins on the south edge, $step tracks apart"

# Check every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      set placed 1
    }
  }
  if {!$placed} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

save_stage
