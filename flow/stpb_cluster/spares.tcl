# Spare cells

source [file dirname [info script]]/../lib/location.tcl

# Group mix by kind, cell and count, one tie cell more for the group's own inputs
set SPARE_MIX {
  inv inv_2 2  buf buf_4 1  nand2 nand2_2 2  nor2 nor2_2 2  nand3 nand3_2 1
  a21oi a21oi_2 1  o21ai o21ai_2 1  a22oi a22oi_2 1  mux2 mux2_2 1  xor2 xor2_2 1
  delay dlygate4sd3_1 2  diode diode_2 2  clockin clkinv_1 1  clockout clkinv_4 1
  sdfrtp sdfrtp_1 2  sdfxtp sdfxtp_1 2
}
set SPARE_SHARE 0.02
set SPARE_LOGIC_CELLS 68317
set SPARE_REGIONS {
  port0 {u_port0.*} port1 {u_port1.*} port2 {u_port2.*} port3 {u_port3.*}
  regs {u_regs.* u_cfg_reset_sync.*} counters {u_counters.*}
}
set SPARE_MIN_GROUPS {port0 2 port1 2 port2 2 port3 2 regs 6 counters 2}
# Added groups aim 30 um inside the 300 um bound, because a register of
# the buffers' capture stage moved 19 um outward after this stage
set SPARE_REACH 270.0
set SPARE_MAX_ADDED 20
set SPARE_KEEP_OUT 15.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 2.72
set site_width 0.46

# Find the SRAM rows' keep-out
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set keep_out [expr {$keep_out eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : \
      [list [expr {min([lindex $keep_out 0], [$box xMin])}] [expr {min([lindex $keep_out 1], [$box yMin])}] \
            [expr {max([lindex $keep_out 2], [$box xMax])}] [expr {max([lindex $keep_out 3], [$box yMax])}]]}]
  }
}
lassign [lmap value $keep_out {expr {double($value) / $dbu}}] sram_lx sram_ly sram_ux sram_uy
set rows_lx [expr {$sram_lx - $SPARE_KEEP_OUT}]
set rows_ly [expr {$sram_ly - $SPARE_KEEP_OUT}]
set rows_ux [expr {$sram_ux + $SPARE_KEEP_OUT}]
set rows_uy [expr {$sram_uy + $SPARE_KEEP_OUT}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Sort the registers by region
set region_registers [dict create]
set register_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found ""
  foreach {region patterns} $SPARE_REGIONS {
    foreach pattern $patterns {
      if {$found eq "" && [string match $pattern $name]} {
        set found $region
      }
    }
  }
  if {$found ne ""} {
    set box [$inst getBBox]
    dict lappend region_registers $found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
    incr register_count
  }
}

# Share the groups among the regions by register count
set group_size [expr {[tcl::mathop::+ {*}[lmap {kind cell count} $SPARE_MIX {set count}]] + 1}]
set group_total [expr {int(round($SPARE_SHARE * $SPARE_LOGIC_CELLS / $group_size))}]
set region_groups [dict create]
foreach {region patterns} $SPARE_REGIONS {
  if {![dict exists $region_registers $region]} {
    error "spares: no register in region $region"
  }
  set share [expr {double([llength [dict get $region_registers $region]]) / $register_count}]
  dict set region_groups $region [expr {max([dict get $SPARE_MIN_GROUPS $region], int(round($group_total * $share)))}]
}

# Moves a point out of the SRAM rows' keep-out, to the nearer band or strip,
# far enough for the group's two rows and its half width to stay clear
proc spare_spot {x y} {
  upvar rows_lx lx rows_ly ly rows_ux ux rows_uy uy core_lx core_lx core_ux core_ux core_ly core_ly core_uy core_uy
  set clear_y 6.0
  set clear_x 40.0
  if {$x > $lx - $clear_x && $x < $ux + $clear_x && $y > $ly - $clear_y && $y < $uy + $clear_y} {
    set moves [list [list [expr {$y - $ly}] $x [expr {$ly - $clear_y}]] [list [expr {$uy - $y}] $x [expr {$uy + $clear_y}]] \
      [list [expr {$x - $lx}] [expr {$lx - $clear_x}] $y] [list [expr {$ux - $x}] [expr {$ux + $clear_x}] $y]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  return [list [expr {min(max($x, $core_lx + 30.0), $core_ux - 30.0)}] [expr {min(max($y, $core_ly + 10.0), $core_uy - 10.0)}]]
}

# Find the groups' spots, shared between the bands so that no group stands between two clusters
set channel_y [expr {($rows_ly + $rows_uy) / 2}]
set spots {}
foreach {region patterns} $SPARE_REGIONS {
  set registers [dict get $region_registers $region]
  set wanted [dict get $region_groups $region]
  set south [lmap item $registers {expr {[lindex $item 1] < $channel_y ? $item : [continue]}}]
  set north [lmap item $registers {expr {[lindex $item 1] < $channel_y ? [continue] : $item}}]
  set south_groups [expr {int(round($wanted * double([llength $south]) / [llength $registers]))}]
  set south_groups [expr {[llength $south] == 0 ? 0 : [llength $north] == 0 ? $wanted : min(max($south_groups, 1), $wanted - 1)}]
  foreach band_registers [list $south $north] count [list $south_groups [expr {$wanted - $south_groups}]] {
    if {$count == 0} {
      continue
    }
    foreach group [split_by_location $band_registers [expr {int(ceil(double([llength $band_registers]) / $count))}] 1e9] {
      lappend spots [list $region {*}[spare_spot {*}[centroid $group]]]
    }
  }
}
set counted [llength $spots]

# Add groups at the band registers farthest from any group
# Groups cut by count stand among the dense clusters, so the sparse edges of
# the bands, such as the buffers' far capture registers, get their own.
set band_registers {}
dict for {region registers} $region_registers {
  foreach item $registers {
    lassign $item x y
    if {!($x > $sram_lx && $x < $sram_ux && $y > $sram_ly && $y < $sram_uy)} {
      lappend band_registers [list $x $y $region 1e9]
    }
  }
}
proc nearest_spot {registers spot} {
  lassign $spot - sx sy
  return [lmap item $registers {
    lassign $item x y region distance
    list $x $y $region [expr {min($distance, abs($x - $sx) + abs($y - $sy))}]
  }]
}
foreach spot $spots {
  set band_registers [nearest_spot $band_registers $spot]
}
while {1} {
  set farthest [lindex [lsort -real -decreasing -index 3 $band_registers] 0]
  if {[lindex $farthest 3] <= $SPARE_REACH || [llength $spots] >= $counted + $SPARE_MAX_ADDED} {
    break
  }
  set spot [list [lindex $farthest 2] {*}[spare_spot [lindex $farthest 0] [lindex $farthest 1]]]
  lappend spots $spot
  set band_registers [nearest_spot $band_registers $spot]
}
progress "[llength $spots] spare groups, $counted by register count and [expr {[llength $spots] - $counted}] at the bands' far registers"

# Place each group's cells in two rows about its spot
# Every input is tied to the group's own tie cell, every output is left
# open, and the cells and their tie nets are kept from repair and resizing.
# An input whose pin lies on met1 (xor2 B, sdfrtp RESET_B) goes to HI and the
# rest to LO. The router spaces mcon vias of one net by its own rule, not by
# the DRC deck's 0.19 um, and put a li1 pin's via 0.17 um from the cell's own
# mcon under the met1 pin when both were on one net.
proc pin_on_layer {mterm layer} {
  foreach pin [$mterm getMPins] {
    foreach shape [$pin getGeometry] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} {
        return 1
      }
    }
  }
  return 0
}

set tie_master [[ord::get_db] findMaster $TIE_CELL]
set masters [list [list tie $tie_master]]
foreach {kind cell count} $SPARE_MIX {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL" || [is_restricted [$master getName]]} {
    error "spares: sky130_fd_sc_hd__$cell is not an approved cell"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend masters [list ${kind}_$copy $master]
  }
}
set width 0
foreach item $masters {
  incr width [[lindex $item 1] getWidth]
}
set created 0
set spare_groups {}
set region_index [dict create]
foreach spot [lsort -index 0 $spots] {
  lassign $spot region x y
  dict incr region_index $region
  set prefix [format "spare_%s_%02d" $region [expr {[dict get $region_index $region] - 1}]]
  set row_y [expr {$core_ly + round(($y - $core_ly) / $row_height - 1) * $row_height}]
  set cursor [expr {$x - $width / 4.0 / $dbu}]
  set placed_width 0
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set tie_high_net [odb::dbNet_create $block ${prefix}_tie_hi]
  set cells {}
  foreach item $masters {
    lassign $item kind master
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    if {$placed_width >= $width / 2} {
      set cursor [expr {$x - $width / 4.0 / $dbu}]
      set row_y [expr {$row_y + $row_height}]
      set placed_width -1000000000
    }
    $inst setLocation [micron [expr {$site_width * round($cursor / $site_width)}]] [micron $row_y]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + double([$master getWidth]) / $dbu}]
    incr placed_width [$master getWidth]
    if {$kind eq "tie"} {
      [$inst findITerm LO] connect $tie_net
      [$inst findITerm HI] connect $tie_high_net
    } else {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[pin_on_layer [$iterm getMTerm] met1]} {
          $iterm connect $tie_high_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
    incr created
  }
  $tie_net setDoNotTouch 1
  $tie_high_net setDoNotTouch 1
  lappend spare_groups [list $prefix {*}[centroid $cells] [llength $masters]]
}
global_connect
foreach region [dict keys $region_index] {
  progress "[dict get $region_index $region] spare groups in region $region ([llength [dict get $region_registers $region]] registers)"
}
progress "$created spare cells in [llength $spare_groups] groups of $group_size"

# Report the largest distance from a register to its nearest group, in the bands and between the SRAM rows
set farthest [dict create band 0.0 rows 0.0]
set farthest_name [dict create band "" rows ""]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set rx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set ry [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach group $spare_groups {
    set nearest [expr {min($nearest, abs($rx - [lindex $group 1]) + abs($ry - [lindex $group 2]))}]
  }
  set place [expr {$rx > $sram_lx && $rx < $sram_ux && $ry > $sram_ly && $ry < $sram_uy ? "rows" : "band"}]
  if {$nearest > [dict get $farthest $place]} {
    dict set farthest $place $nearest
    dict set farthest_name $place [$inst getName]
  }
}
set channel [open $REPORTS_DIR/spare_groups.txt w]
puts $channel "# group x y cells (um, centre of the group)"
foreach group $spare_groups {
  puts $channel [format "%s %.1f %.1f %d" {*}$group]
}
close $channel
foreach place {band rows} title {"in the bands" "between the SRAM rows"} {
  progress [format "farthest register %s from a spare group: %.0f um (%s)" $title [dict get $farthest $place] [dict get $farthest_name $place]]
}
