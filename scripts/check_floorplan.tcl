# Floorplan and scan check

# Targets
set target_aspect 1.6
set frozen_die {3345.58 2091.68}
set frozen_core {3302.34 2048.16}
set frozen_cell_area 835162.0
set target_utilization 46.0
set utilization_tolerance 0.5
set placed_utilization_limit 60.0
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_count 8
set sram_halo 10.0
set column_gap 60.0
set centre_gap 120.0
set channel 80.0
set chain_count 16
set chain_balance 0.05
set signal_layers {met1 met2 met3 met4}
set supply_layer met5
set spare_mix {
  inv inv_2 2  buf buf_4 1  nand2 nand2_2 2  nor2 nor2_2 2  nand3 nand3_2 1
  a21oi a21oi_2 1  o21ai o21ai_2 1  a22oi a22oi_2 1  mux2 mux2_2 1  xor2 xor2_2 1
  delay dlygate4sd3_1 2  diode diode_2 2  clockin clkinv_1 1  clockout clkinv_4 1
  sdfrtp sdfrtp_1 2  sdfxtp sdfxtp_1 2  tie conb_1 1
}
set spare_group_size 24
set spare_region_groups {port0 14 port1 14 port2 14 port3 14 regs 6 counters 2}
set spare_group_range {64 84}
set spare_flop_masters {sdfrtp_1 sdfxtp_1}
set spare_keep_out 15.0
set spare_reach_band 300.0
set spare_reach_rows 700.0
set eco_leaf_fanout 13
set eco_leaf_reach 300.0

set failures 0
set checks 0

proc pass {message} {
  incr ::checks
  puts "PASS  $message"
}

proc fail {message} {
  incr ::checks
  incr ::failures
  puts "FAIL  $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc finish {} {
  puts "check_floorplan: $::checks checks, $::failures failed"
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# Read the inputs
puts "check_floorplan: reading inputs"
foreach name {TECH_LEF SC_LEF MACRO_LEFS CHECK_FLOORPLAN_DEF CHECK_DEF CHECK_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input $name is given"
    finish
  }
}
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)]
foreach path [concat $lefs [list $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_DEF) $::env(CHECK_CHAINS)]] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $path exists"
  }
}
if {[llength $lefs] < 3} {
  fail "an SRAM LEF is given"
}
if {$failures > 0} {
  finish
}
if {[catch {source [file dirname [info script]]/../flow/stpb_cluster/setup.tcl} message]} {
  fail "flow settings read: $message"
  finish
}

proc read_layout {def} {
  set db [odb::dbDatabase_create]
  foreach lef $::lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || $chip eq ""} {
    fail "DEF $def read"
    finish
  }
  return [$chip getBlock]
}

set floorplan [read_layout $::env(CHECK_FLOORPLAN_DEF)]
set block [read_layout $::env(CHECK_DEF)]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline and starting utilization
set die [$floorplan getDieArea]
set core [$floorplan getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {abs($aspect - $target_aspect) <= 0.01} [format "die width over height %.3f is %.1f" $aspect $target_aspect]
lassign $frozen_die frozen_width frozen_height
expect {abs([um [$die dx]] - $frozen_width) < 0.005 && abs([um [$die dy]] - $frozen_height) < 0.005} \
  [format "die %.2f x %.2f um is the frozen %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
lassign $frozen_core frozen_width frozen_height
expect {abs([um [$core dx]] - $frozen_width) < 0.005 && abs([um [$core dy]] - $frozen_height) < 0.005} \
  [format "core %.2f x %.2f um is the frozen %.2f x %.2f um" [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]

# The utilization target applies to the netlist of the RTL freeze; later fixes add cells to the same outline
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($frozen_cell_area + $macro_area) / $core_area}]
expect {abs($utilization - $target_utilization) <= $utilization_tolerance} [format "starting utilization at the freeze %.2f %% is %.0f %%" $utilization $target_utilization]
puts [format "INFO  starting utilization of this netlist %.2f %%" [expr {100.0 * $area / $core_area}]]

# Placed utilization
set die [$block getDieArea]
set core [$block getCoreArea]
# Fill and decap cells, added last, fill the rows and are left out
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__(fill|decap)_[0-9]+$} [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
expect {$placed_utilization <= $placed_utilization_limit} [format "placed utilization %.2f %% is at most %.0f %%" $placed_utilization $placed_utilization_limit]
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
expect {$unplaced == 0} "every instance is placed ($unplaced are not)"

# Cells stand on the rows once legalized; before that only fixed cells are
# held to the keep-outs.
array set row_y {}
foreach row [$block getRows] {
  set row_y([[$row getBBox] yMin]) 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![info exists row_y([[$inst getBBox] yMin])]} {
    set legal 0
    break
  }
}
puts "check_floorplan: cells are [expr {$legal ? {legalized} : {not legalized yet}}]"

# SRAM placement
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
expect {[llength $srams] == $sram_count} "$sram_count SRAMs found ([llength $srams])"
set grid [expr {[[$block getTech] hasManufacturingGrid] ? [[$block getTech] getManufacturingGrid] : 1}]
array set slot {}
foreach inst $srams {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {![regexp {u_port([0-3])\W+u_(d2h|h2d)_buf\W} $name -> port direction] || [[$inst getMaster] getName] ne $sram_master} {
    fail "SRAM $name is a port buffer of $sram_master"
    continue
  }
  set row [expr {$port < 2 ? "north" : "south"}]
  set slot($port,$direction) $inst
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  expect {[$inst getOrient] in {R0 MX MY R180}} "$name is turned [$inst getOrient], one of R0 MX MY R180"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
  expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name at ($x, $y) is on the manufacturing grid"
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name lies in the core"

  # Pin faces
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set read_pin [[$inst findITerm {dout1[0]}] getBBox]
  set write_pin [[$inst findITerm {din0[0]}] getBBox]
  set address_pin [[$inst findITerm {addr1[4]}] getBBox]
  set read_face [expr {[$read_pin yMin] > $centre_y ? "north" : "south"}]
  set write_face [expr {[$write_pin yMin] > $centre_y ? "north" : "south"}]
  set address_face [expr {[$address_pin xMin] > $centre_x ? "east" : "west"}]
  set reader [expr {$direction eq "d2h" ? "west" : "east"}]
  set half [expr {$centre_x < ([$die xMin] + [$die xMax]) / 2.0 ? "west" : "east"}]
  expect {$read_face eq $row} "$name read data face the $row band ($read_face)"
  expect {$write_face ne $row} "$name write data face the central channel ($write_face)"
  expect {$address_face eq $reader} "$name read address faces its reader on the $reader side ($address_face)"
  expect {$half eq $reader} "$name lies in the $reader half ($half)"
  set top [expr {[um [$box yMax]] - 0.8}]
  expect {abs($top / 6.9 - round($top / 6.9)) * 6.9 < 0.006} [format "%s top edge %.3f um is 0.8 um above a multiple of 6.9 um" $name [um [$box yMax]]]

  # Keep-out
  set halo [expr {round($sram_halo * $dbu) - $grid}]
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
      incr rows
    }
  }
  expect {$rows == 0} "no row within the $sram_halo um halo of $name ($rows found)"
  set near 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || (!$legal && [$other getPlacementStatus] ni {FIRM LOCKED})} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr near
    }
  }
  set which [expr {$legal ? "cell" : "fixed cell"}]
  expect {$near == 0} "no $which within the $sram_halo um halo of $name ($near found)"
}

# SRAM overlaps
foreach first $srams {
  foreach second $srams {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "SRAMs [$first getName] and [$second getName] do not overlap"
    }
  }
}

# SRAM rows, columns and gaps
if {[array size slot] == $sram_count} {
  foreach {west east} {0,d2h 1,d2h 1,d2h 1,h2d 1,h2d 0,h2d 3,d2h 2,d2h 2,d2h 2,h2d 2,h2d 3,h2d} {
    set gap [um [expr {[[$slot($east) getBBox] xMin] - [[$slot($west) getBBox] xMax]}]]
    set wanted [expr {$west eq "1,d2h" || $west eq "2,d2h" ? $centre_gap : $column_gap}]
    expect {$gap >= $wanted - 0.5} [format "gap between %s and %s is %.2f um, at least %.0f um" $west $east $gap $wanted]
  }
  foreach {north south} {0,d2h 3,d2h 1,d2h 2,d2h 1,h2d 2,h2d 0,h2d 3,h2d} {
    set gap [um [expr {[[$slot($north) getBBox] yMin] - [[$slot($south) getBBox] yMax]}]]
    expect {abs($gap - $channel) <= 1.0 && [[$slot($north) getBBox] xMin] == [[$slot($south) getBBox] xMin]} [format "channel between %s and %s is %.2f um, about %.0f um, in one column" $north $south $gap $channel]
  }
  set north_bottom [[$slot(0,d2h) getBBox] yMin]
  set north_top [[$slot(0,d2h) getBBox] yMax]
  set south_top [[$slot(3,d2h) getBBox] yMax]
  set south_bottom [[$slot(3,d2h) getBBox] yMin]
  set gap_centre [expr {([[$slot(1,d2h) getBBox] xMax] + [[$slot(1,h2d) getBBox] xMin]) / 2.0}]
}

# Pins
set sides {west 0 east 0 south 0 north 0}
array set pin_y {}
set south_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    expect {[llength $layers] > 0 && [lsort -unique $layers] eq $supply_layer} "supply port $name has its pins on $supply_layer alone ([lsort -unique $layers])"
    continue
  }
  if {[llength $pins] != 1} {
    fail "port $name has one pin ([llength $pins])"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [$shape xMin]
  set y [$shape yMin]
  if {[$shape xMin] <= [$die xMin]} {
    set side west
  } elseif {[$shape xMax] >= [$die xMax]} {
    set side east
  } elseif {[$shape yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  dict incr sides $side
  if {[regexp {^sas([0-3])_} $name -> port]} {
    set wanted west
    set wanted_layer $IO_LAYER_HORIZONTAL
    lappend pin_y(west,$port) $y
  } elseif {[regexp {^sata([0-3])_} $name -> port]} {
    set wanted east
    set wanted_layer $IO_LAYER_HORIZONTAL
    lappend pin_y(east,$port) $y
  } else {
    set wanted south
    set wanted_layer $IO_LAYER_VERTICAL
    lappend south_x $x
    if {$name eq "core_clk"} {
      set core_clk_x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    }
  }
  if {$side ne $wanted || $layer ne $wanted_layer} {
    fail "port $name lies on the $wanted edge on $wanted_layer ($side, $layer)"
  }
  if {$layer ni $signal_layers} {
    fail "port $name is on a signal layer ($layer)"
  }
}
pass "ports sit on their edges: [join [lmap {side count} $sides {format {%d %s} $count $side}] {, }]"
foreach side {west east} {
  for {set port 0} {$port < 4} {incr port} {
    if {![info exists pin_y($side,$port)]} {
      fail "port $port has pins on the $side edge"
      continue
    }
    set low($port) [tcl::mathfunc::min {*}$pin_y($side,$port)]
    set high($port) [tcl::mathfunc::max {*}$pin_y($side,$port)]
  }
  if {[array size low] == 4 && [info exists north_top]} {
    expect {$low(0) > $high(1) && $low(2) > $high(3)} "$side pins run in port order from north to south"
    expect {$low(1) >= $north_top && $high(2) <= $south_bottom} "$side pins of ports 0 and 1 lie beside the north band, of ports 2 and 3 beside the south band"
  }
}
if {[info exists core_clk_x] && [info exists gap_centre]} {
  expect {abs($core_clk_x - $gap_centre) <= 1.0 * $dbu} [format "core_clk sits in the middle of the centre gap (%.2f um off)" [um [expr {$core_clk_x - $gap_centre}]]]
  set span [expr {[[$slot(1,h2d) getBBox] xMax] - [[$slot(1,d2h) getBBox] xMin]}]
  set spread [expr {max([tcl::mathfunc::max {*}$south_x] - $gap_centre, $gap_centre - [tcl::mathfunc::min {*}$south_x])}]
  expect {$spread <= $span / 2} [format "south pins lie within %.0f um of the centre gap" [um $spread]]
} else {
  fail "core_clk is on the south edge"
}

# Routing layers
expect {$MIN_ROUTING_LAYER eq [lindex $signal_layers 0] && $MAX_ROUTING_LAYER eq [lindex $signal_layers end]} "flow routes signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
expect {$PDN_TOP_LAYER eq $supply_layer} "flow puts the grid's top on $PDN_TOP_LAYER"
# Read the layer of every wire of the signal nets from the DEF
set signal_wires 0
set routed_wires 0
set tie_statements [dict create]
set tie_net ""
puts "check_floorplan: reading the signal wires"
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    # Keep the whole statement of each spare tie net for its own checks
    set text [string trimleft $line]
    if {[string index $text 0] eq "-"} {
      set tie_net ""
      regexp {^-\s+(spare_\S+_tie_(?:lo|hi))\s} $text -> tie_net
    }
    if {$tie_net ne ""} {
      dict append tie_statements $tie_net " $text"
    }
    # A via statement names its bottom layer, li1 at the cells' pins, and has no second point
    foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)\s+(?:\([^)]*\)\s+\(|\([^)]*\)\s+RECT)} $line] {
      incr routed_wires
      if {$layer ni $signal_layers} {
        incr signal_wires
      }
    }
  }
}
close $channel
expect {$signal_wires == 0} "no signal wire leaves $signal_layers ($signal_wires of $routed_wires found)"
set special_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    incr special_signal
  }
}
expect {$special_signal == 0} "only supply nets have special wires ($special_signal signal nets do)"

# Spare cells
puts "check_floorplan: reading the spare cells"
set library sky130_fd_sc_hd__
set wanted_cells [dict create]
set spare_kinds {}
foreach {kind cell count} $spare_mix {
  if {$kind eq "tie"} {
    dict set wanted_cells tie $library$cell
  } else {
    for {set copy 0} {$copy < $count} {incr copy} {
      dict set wanted_cells ${kind}_$copy $library$cell
    }
  }
  lappend spare_kinds $kind
}
set spare_groups [dict create]
set misnamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^(spare_[a-z0-9]+_[0-9]{2})_(tie|[a-z0-9]+_[0-9]+)$} $name -> prefix suffix]} {
    dict set spare_groups $prefix $suffix $inst
  } elseif {[incr misnamed] <= 5} {
    fail "spare $name is named spare_<region>_<group>_<kind>_<copy>"
  }
}
expect {$misnamed == 0} "every spare is named by region, group, kind and copy ($misnamed are not)"

# Group mix and centres
array set region_groups {}
array set region_kinds {}
array set region_cells {}
array set region_numbers {}
set spare_cells 0
set odd_mix 0
set centres {}
dict for {prefix cells} $spare_groups {
  regexp {^spare_([a-z0-9]+)_([0-9]{2})$} $prefix -> region number
  incr region_groups($region)
  lappend region_numbers($region) [scan $number %d]
  set sum_x 0.0
  set sum_y 0.0
  dict for {suffix inst} $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr region_kinds($region,[regsub {_[0-9]+$} $suffix {}])
    incr region_cells($region)
    incr spare_cells
  }
  lappend centres $prefix [um [expr {$sum_x / [dict size $cells]}]] [um [expr {$sum_y / [dict size $cells]}]]
  set found [dict map {suffix inst} $cells {[$inst getMaster] getName}]
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $wanted_cells]} {
    set differences {}
    dict for {suffix master} $wanted_cells {
      if {![dict exists $found $suffix]} {
        lappend differences "no $suffix"
      } elseif {[dict get $found $suffix] ne $master} {
        lappend differences "$suffix is [dict get $found $suffix]"
      }
    }
    dict for {suffix master} $found {
      if {![dict exists $wanted_cells $suffix]} {
        lappend differences "extra $suffix"
      }
    }
    if {[incr odd_mix] <= 5} {
      fail "group $prefix holds the mix of $spare_group_size cells ([join $differences {, }])"
    }
  }
}
set group_total [dict size $spare_groups]
expect {$odd_mix == 0} "every spare group holds the mix of $spare_group_size cells ($odd_mix of $group_total do not)"

# Count by region and kind
set columns [concat region groups $spare_kinds cells]
set regions [lsort -unique [concat [dict keys $spare_region_groups] [array names region_groups]]]
set widths [lmap column $columns {expr {max([string length $column], 4) + 2}}]
lset widths 0 [expr {[tcl::mathfunc::max {*}[lmap region $regions {string length $region}]] + 2}]
puts "INFO  spare cells by region and kind"
puts "INFO  [string trimright [join [lmap column $columns width $widths {format %-${width}s $column}] {}]]"
foreach region $regions {
  set row [list $region [expr {[info exists region_groups($region)] ? $region_groups($region) : 0}]]
  foreach kind $spare_kinds {
    lappend row [expr {[info exists region_kinds($region,$kind)] ? $region_kinds($region,$kind) : 0}]
  }
  lappend row [expr {[info exists region_cells($region)] ? $region_cells($region) : 0}]
  puts "INFO  [string trimright [join [lmap value $row width $widths {format %-${width}s $value}] {}]]"
}
foreach {region wanted} $spare_region_groups {
  set count [expr {[info exists region_groups($region)] ? $region_groups($region) : 0}]
  expect {$count >= $wanted} "region $region holds at least $wanted spare groups ($count)"
  if {$count > 0} {
    set numbers [lsort -integer $region_numbers($region)]
    expect {[lindex $numbers 0] == 0 && [lindex $numbers end] == $count - 1} \
      [format "region %s numbers its spare groups 00 to %02d without a gap (%s)" $region [expr {$count - 1}] \
        [join [lmap number $numbers {format %02d $number}] { }]]
  }
}
foreach region [array names region_groups] {
  if {![dict exists $spare_region_groups $region]} {
    fail "spare region $region is one of [dict keys $spare_region_groups]"
  }
}
lassign $spare_group_range fewest most
expect {$group_total >= $fewest && $group_total <= $most} "$group_total spare groups, between $fewest and $most"
expect {$spare_cells == $group_total * $spare_group_size} "$spare_cells spare cells, $spare_group_size in each of the $group_total groups"

# Keep-out around the SRAM rows
set rows_box {}
foreach inst $srams {
  set box [$inst getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {$rows_box eq ""} {
    set rows_box $corners
  } else {
    lassign $rows_box lx ly ux uy
    set rows_box [list [expr {min($lx, [lindex $corners 0])}] [expr {min($ly, [lindex $corners 1])}] \
      [expr {max($ux, [lindex $corners 2])}] [expr {max($uy, [lindex $corners 3])}]]
  }
}
if {$rows_box eq ""} {
  fail "the SRAM rows are found for the spare keep-out"
  set rows_box {0 0 0 0}
}
lassign $rows_box rows_lx rows_ly rows_ux rows_uy
set inside 0
foreach {prefix x y} $centres {
  set depth [expr {min($x - ($rows_lx - $spare_keep_out), ($rows_ux + $spare_keep_out) - $x, \
    $y - ($rows_ly - $spare_keep_out), ($rows_uy + $spare_keep_out) - $y)}]
  if {$depth > 0 && [incr inside] <= 5} {
    fail [format "group %s at (%.1f, %.1f) stands outside the SRAM rows and %.0f um from them (%.1f um inside)" \
      $prefix $x $y $spare_keep_out $depth]
  }
}
expect {$inside == 0} [format "no spare group stands between the SRAM rows or within %.0f um of an SRAM (%d do)" $spare_keep_out $inside]

# Spare flops
# A spare flop is known by its name and by its clock pin on its own group's
# tie net, so that a spare moved onto a clock is held to the scan chains.
set spare_flops [dict create]
dict for {prefix cells} $spare_groups {
  dict for {suffix inst} $cells {
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm SCD] ne "NULL" && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" \
        && [[$clock_pin getNet] getName] eq "${prefix}_tie_lo"} {
      dict set spare_flops [$inst getName] $inst
    }
  }
}
set other_masters 0
dict for {name inst} $spare_flops {
  set master [[$inst getMaster] getName]
  if {[string range $master [string length $library] end] ni $spare_flop_masters && [incr other_masters] <= 5} {
    fail "spare flop $name is one of $spare_flop_masters ($master)"
  }
}
expect {$other_masters == 0} "[dict size $spare_flops] spare flops are the scan masters [join $spare_flop_masters { and }] ($other_masters are not)"

# Distance from the registers to the groups
set farthest {band 0.0 rows 0.0}
set farthest_name {band "" rows ""}
set beyond {band 0 rows 0}
set counted {band 0 rows 0}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $spare_flops [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set nearest 1e9
  foreach {prefix group_x group_y} $centres {
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set place [expr {$x > $rows_lx && $x < $rows_ux && $y > $rows_ly && $y < $rows_uy ? "rows" : "band"}]
  dict incr counted $place
  if {$nearest > [dict get $farthest $place]} {
    dict set farthest $place $nearest
    dict set farthest_name $place [$inst getName]
  }
  if {$nearest > ($place eq "rows" ? $spare_reach_rows : $spare_reach_band)} {
    dict incr beyond $place
  }
}
foreach place {band rows} bound [list $spare_reach_band $spare_reach_rows] title {"in the bands and side strips" "between the SRAM rows"} {
  expect {[dict get $beyond $place] == 0} [format "the %d registers %s lie within %.0f um of a spare group (%d do not, farthest %.0f um, %s)" \
    [dict get $counted $place] $title $bound [dict get $beyond $place] [dict get $farthest $place] [dict get $farthest_name $place]]
}

# Tie nets and open outputs
proc pin_on_met1 {mterm} {
  foreach pin [$mterm getMPins] {
    foreach shape [$pin getGeometry] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met1"} {
        return 1
      }
    }
  }
  return 0
}

proc unloaded {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}
set untied 0
set undriven 0
set loaded 0
set foreign 0
set tie_pins [dict create]
dict for {prefix cells} $spare_groups {
  set net [$block findNet ${prefix}_tie_lo]
  set high_net [$block findNet ${prefix}_tie_hi]
  if {![dict exists $cells tie] || $net eq "NULL" || $high_net eq "NULL"} {
    if {[incr undriven] <= 5} {
      fail "group $prefix has its tie cell and tie nets ${prefix}_tie_lo and ${prefix}_tie_hi"
    }
    continue
  }
  set group_pins [dict create $net {} $high_net {}]
  set tie [dict get $cells tie]
  foreach output {LO HI} tie_net [list $net $high_net] {
    set iterm [$tie findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] ne $tie_net} {
      if {[incr undriven] <= 5} {
        fail "[$tie_net getName] is driven by $output of [$tie getName]"
      }
    } else {
      dict lappend group_pins $tie_net $iterm
    }
  }
  dict for {suffix inst} $cells {
    if {$suffix eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set wanted [expr {[pin_on_met1 $mterm] ? $high_net : $net}]
        if {[$iterm getNet] ne $wanted} {
          set other [expr {[$iterm getNet] eq "NULL" ? "open" : "on [[$iterm getNet] getName]"}]
          if {[incr untied] <= 5} {
            fail "[$inst getName] [$mterm getName] is on [$wanted getName] ($other)"
          }
        } else {
          dict lappend group_pins $wanted $iterm
        }
      } elseif {![unloaded $iterm] && [incr loaded] <= 5} {
        fail "[$inst getName] [$mterm getName] is left open (on [[$iterm getNet] getName])"
      }
    }
  }
  dict for {tie_net pins} $group_pins {
    foreach iterm [$tie_net getITerms] {
      if {$iterm ni $pins && [incr foreign] <= 5} {
        fail "[$tie_net getName] holds only its group's pins ([[$iterm getInst] getName] [[$iterm getMTerm] getName])"
      }
    }
    foreach bterm [$tie_net getBTerms] {
      if {[incr foreign] <= 5} {
        fail "[$tie_net getName] holds only its group's pins (port [$bterm getName])"
      }
    }
    dict set tie_pins [$tie_net getName] $pins
  }
}
expect {$undriven == 0} "every group's tie nets are driven by its [dict get $wanted_cells tie] LO and HI ($undriven are not)"
expect {$untied == 0} "every spare input is on its group's tie net, HI for a pin on met1 and LO for the rest ($untied are not)"
expect {$foreign == 0} "the tie nets hold their groups' pins alone ($foreign other pins)"
expect {$loaded == 0} "every spare output is left open ($loaded are loaded)"

# Routing of the tie nets
# A via statement names its bottom layer, so the mcon access via of a pin
# reads as li1 and is allowed. A wire or patch on li1 is a base-layer shape
# that a metal-only change could not remove.
proc read_routing {statement} {
  set tech [$::block getTech]
  set scale [expr {double([$tech getDbUnitsPerMicron]) / [$::block getDefUnits]}]
  set wires {}
  set vias {}
  set patches {}
  set unread {}
  set layer ""
  set routing 0
  set tokens [regexp -all -inline {[()]|[^\s()]+} $statement]
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq "+"} {
      set keyword [lindex $tokens [incr index]]
      if {$keyword in {ROUTED FIXED COVER NOSHIELD}} {
        set routing 1
        set layer [lindex $tokens [incr index]]
        set points {}
      } elseif {$routing && $keyword eq "SHAPE"} {
        incr index
      } else {
        set routing 0
      }
    } elseif {!$routing} {
      continue
    } elseif {$token eq "NEW"} {
      set layer [lindex $tokens [incr index]]
      set points {}
    } elseif {$token eq "("} {
      set end [lsearch -exact -start $index $tokens ")"]
      set values [lrange $tokens $index+1 $end-1]
      set index $end
      lassign [expr {[llength $points] ? [lrange $points end-1 end] : {0 0}}] last_x last_y
      lassign $values x y
      set x [expr {$x eq "*" ? $last_x : round($x * $scale)}]
      set y [expr {$y eq "*" ? $last_y : round($y * $scale)}]
      if {[llength $points]} {
        lappend wires [list $layer $last_x $last_y $x $y]
      }
      lappend points $x $y
    } elseif {$token eq "RECT"} {
      set end [lsearch -exact -start $index $tokens ")"]
      lassign [lrange $tokens $index+2 $end-1] left bottom right top
      lassign [lrange $points end-1 end] x y
      lappend patches [list $layer [expr {$x + round($left * $scale)}] [expr {$y + round($bottom * $scale)}] \
        [expr {$x + round($right * $scale)}] [expr {$y + round($top * $scale)}]]
      set index $end
    } elseif {$token eq ";"} {
      set routing 0
    } elseif {$token in {MASK STYLE TAPERRULE}} {
      incr index
    } elseif {$token eq "TAPER"} {
      continue
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        set via [$::block findVia $token]
      }
      if {$via eq "NULL" || [llength $points] < 2} {
        lappend unread $token
        continue
      }
      lappend vias [list {*}[lrange $points end-1 end] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
  }
  return [list $wires $vias $patches $unread]
}

# A pin is reached by a via with either layer on the layer of a pin shape and
# its origin inside that shape, or by a wire that crosses the shape.
proc pin_reached {iterm wires vias} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set orient [$inst getOrient]
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach shape [$pin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set lx [$shape xMin]
      set ly [$shape yMin]
      set ux [$shape xMax]
      set uy [$shape yMax]
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $uy}] [expr {$height - $ly}]] ly uy
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $ux}] [expr {$width - $lx}]] lx ux
      }
      if {$orient ni {R0 MX MY R180}} {
        return 0
      }
      set lx [expr {$origin_x + $lx}]
      set ux [expr {$origin_x + $ux}]
      set ly [expr {$origin_y + $ly}]
      set uy [expr {$origin_y + $uy}]
      foreach via $vias {
        lassign $via x y bottom top
        if {$layer in [list $bottom $top] && $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
          return 1
        }
      }
      foreach wire $wires {
        lassign $wire wire_layer x1 y1 x2 y2
        if {$wire_layer eq $layer && min($x1, $x2) <= $ux && max($x1, $x2) >= $lx && min($y1, $y2) <= $uy && max($y1, $y2) >= $ly} {
          return 1
        }
      }
    }
  }
  return 0
}

set via_layers [concat li1 [lrange $signal_layers 0 end-1]]
if {$routed_wires == 0} {
  if {[regexp {(9_route|10_eco)\.def$} $::env(CHECK_DEF)]} {
    fail "the routed layout $::env(CHECK_DEF) has wires"
  }
  puts "INFO  no routing in this layout, so the tie nets' routing is left to the routed stage"
} else {
  puts "check_floorplan: reading the routing of [dict size $tie_statements] tie nets"
  set unrouted 0
  set unread 0
  set li1_shapes 0
  set other_shapes 0
  set unreached 0
  dict for {net group_pins} $tie_pins {
    if {![dict exists $tie_statements $net]} {
      set statement ""
    } else {
      set statement [dict get $tie_statements $net]
    }
    lassign [read_routing $statement] wires vias patches tokens
    if {[llength $tokens] > 0} {
      incr unread
      fail "the routing of $net is read ([llength $tokens] unknown words, such as [lindex $tokens 0])"
    }
    if {[llength $wires] + [llength $vias] == 0} {
      if {[incr unrouted] <= 5} {
        fail "$net is routed"
      }
      continue
    }
    foreach shape [concat $wires $patches] {
      set layer [lindex $shape 0]
      if {$layer eq "li1"} {
        if {[incr li1_shapes] <= 5} {
          fail "$net has no li1 wire ([lrange $shape 1 end])"
        }
      } elseif {$layer ni $signal_layers && [incr other_shapes] <= 5} {
        fail "$net has wires on $signal_layers alone ($layer)"
      }
    }
    foreach via $vias {
      if {[lindex $via 2] ni $via_layers && [incr other_shapes] <= 5} {
        fail "$net has vias below [lindex $signal_layers end] alone ([lindex $via 2] at [lrange $via 0 1])"
      }
    }
    foreach iterm $group_pins {
      if {![pin_reached $iterm $wires $vias] && [incr unreached] <= 5} {
        fail "$net reaches [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      }
    }
  }
  set ties [dict size $tie_pins]
  expect {$unread == 0} "the routing of every tie net is read ($unread are not)"
  expect {$unrouted == 0} "the $ties tie nets are routed ($unrouted are not)"
  expect {$li1_shapes == 0} "no tie net has an li1 wire ($li1_shapes found)"
  expect {$other_shapes == 0} "the tie nets use $signal_layers and the vias between li1 and [lindex $signal_layers end] alone ($other_shapes other shapes)"
  expect {$unreached == 0} "the tie nets reach every pin of theirs ($unreached are not reached)"
}

# Scan chains
proc register_of {iterm} {
  set master [[$iterm getInst] getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "SCD"} {
      return 1
    }
  }
  return 0
}

proc single_output {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return NULL
}

# Loads of a net seen through buffers and inverters, each with the number of
# inversions on its way.
proc loads_through_buffers {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [single_output $inst]
    set master [[$inst getMaster] getName]
    # bufinv is an inverter with a buffered input
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {__(inv|clkinv|bufinv)_} $master]} {
      lappend loads {*}[loads_through_buffers [$output getNet] [expr {$inversions + 1}]]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {__(buf|clkbuf|dlygate)} $master]} {
      lappend loads {*}[loads_through_buffers [$output getNet] $inversions]
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $inversions]
  }
  return $loads
}

proc load_objects {net} {
  return [lmap load [loads_through_buffers $net] {lindex $load 0}]
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_output $inst] ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

array set by_name {}
set registers 0
set plain 0
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
  set master [$inst getMaster]
  set clocked [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm CLK_N] ne "NULL"}]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr registers
  } elseif {$clocked && [$inst findITerm GCLK] eq "NULL" && ![$master isBlock]} {
    if {[incr plain] <= 5} {
      fail "register [$inst getName] ([$master getName]) is a scan register"
    }
  }
}
expect {$plain == 0} "every register is a scan register ($plain are not)"
set scan_enable_loads [load_objects [[$block findBTerm scan_en] getNet]]
set gates 0
set off 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {[$inst findITerm GCLK] eq "NULL" || $enable eq "NULL"} {
    continue
  }
  incr gates
  if {$enable ni $scan_enable_loads} {
    if {[incr off] <= 5} {
      fail "clock gate [$inst getName] takes SCE from scan_en"
    }
  }
}
expect {$off == 0} "every clock gate takes SCE from scan_en ($off of $gates do not)"

set channel [open $::env(CHECK_CHAINS)]
set lines {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend lines $line
  }
}
close $channel
expect {[llength $lines] == $chain_count} "$chain_count chains listed ([llength $lines])"
set listed 0
array set seen {}
array set lengths {}
set test_mode_loads {}
foreach load [load_objects [[$block findBTerm test_mode] getNet]] {
  if {[string match *ITerm* $load]} {
    lappend test_mode_loads [$load getInst]
  }
}
foreach line $lines {
  set names [lassign $line index clock length]
  if {[info exists seen(chain,$index)] || $index < 0 || $index >= $chain_count} {
    fail "chain $index is listed once and numbered below $chain_count"
    continue
  }
  set seen(chain,$index) 1
  if {[llength $names] != $length || $length == 0} {
    fail "chain $index lists $length registers ([llength $names])"
    continue
  }
  lappend lengths($clock) $length
  incr listed $length
  if {[dict exists $SCAN_CLOCK_CHAINS $clock] && $index ni [dict get $SCAN_CLOCK_CHAINS $clock]} {
    fail "chain $index of $clock is one that the constraints time on $clock"
  }

  # Follow the chain through the layout
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set broken ""
  set clocks {}
  foreach name $names {
    if {![info exists by_name($name)]} {
      set broken "register $name is missing"
      break
    }
    set inst $by_name($name)
    if {[info exists seen($name)]} {
      set broken "register $name is on two chains"
      break
    }
    set seen($name) 1
    set data [$inst findITerm SCD]
    set found [expr {$net eq "NULL" ? -1 : [lsearch -exact -index 0 [loads_through_buffers $net] $data]}]
    if {$found < 0} {
      set broken "register $name does not follow its predecessor"
      break
    }
    if {[lindex [loads_through_buffers $net] $found 1] % 2 != 0} {
      set broken "register $name gets its predecessor's data inverted"
      break
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
    }
    lappend clocks [clock_root [$clock_pin getNet]]
    set net [[$inst findITerm Q] getNet]
  }
  if {$broken ne ""} {
    fail "chain $index: $broken"
    continue
  }
  expect {[lsort -unique $clocks] eq $clock} "chain $index of $length registers runs on $clock alone ([lsort -unique $clocks])"

  # The last register ends on a gate with test_mode, and that on scan_out
  set port [$block findBTerm "scan_out\[$index\]"]
  set gate ""
  foreach load [load_objects $net] {
    if {![string match *ITerm* $load]} {
      continue
    }
    set inst [$load getInst]
    # A synchronizer's first stage feeds its second stage straight. The two
    # clocks are related, so the only synchronizers are the reset ones, whose
    # first stage samples a constant.
    if {[[$load getMTerm] getName] eq "D" && [register_of $load]} {
      set end_data [[$by_name([lindex $names end]) findITerm D] getNet]
      set constant [expr {$end_data eq "NULL"}]
      if {!$constant} {
        foreach term [$end_data getITerms] {
          if {[$term isOutputSignal] && [string match *conb* [[[$term getInst] getMaster] getName]]} {
            set constant 1
          }
        }
      }
      if {$constant} {
        fail "chain $index ends on [lindex $names end], which feeds register [$inst getName] straight as a synchronizer's first stage does"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $port in [load_objects [$iterm getNet]]} {
        set gate $inst
      }
    }
  }
  expect {$gate ne "" && [string match *and* [[$gate getMaster] getName]] && $gate in $test_mode_loads} "chain $index ends through an AND with test_mode on scan_out\[$index\]"
}
set chain_registers [expr {$registers - [dict size $spare_flops]}]
expect {$listed == $chain_registers} "chains hold every scan register once ($listed of $chain_registers, [dict size $spare_flops] spare flops left out)"
foreach clock [array names lengths] {
  set longest [tcl::mathfunc::max {*}$lengths($clock)]
  set shortest [tcl::mathfunc::min {*}$lengths($clock)]
  expect {($longest - $shortest) <= $chain_balance * $longest} "chains on $clock are balanced within [expr {round($chain_balance * 100)}] % ($shortest to $longest)"
}
set listed_spares 0
foreach line $lines {
  foreach name [lrange $line 3 end] {
    if {[string match spare_* $name] && [incr listed_spares] <= 5} {
      fail "spare $name is in no scan chain (chain [lindex $line 0])"
    }
  }
}
expect {$listed_spares == 0} "no spare is in a scan chain ($listed_spares are)"

# Clock leaves for an ECO register near each group
# An ECO register takes its clock through its group's own inverter pair from
# a leaf inverter of core_clk that drives fewer than 13 sinks.
if {$routed_wires > 0 && [llength $centres] > 0} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_leaf_[0-9]+(_t[0-9]+)?$} [$inst getName]]} {
      continue
    }
    set output [single_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks [llength [lmap load [load_objects [$output getNet]] {expr {[string match *ITerm* $load] ? $load : [continue]}}]]
    if {$sinks < $eco_leaf_fanout} {
      set box [$inst getBBox]
      lappend taps [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  set farthest_tap 0.0
  set farthest_group ""
  foreach {prefix x y} $centres {
    set nearest 1e9
    set nearest_name ""
    foreach {name tap_x tap_y} $taps {
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_name $name
      }
    }
    if {$nearest > $farthest_tap} {
      set farthest_tap $nearest
      set farthest_group "$prefix to $nearest_name"
    }
  }
  expect {[llength $taps] > 0 && $farthest_tap <= $eco_leaf_reach} [format "every spare group has a leaf with fewer than %d sinks within %.0f um ([expr {[llength $taps] / 3}] leaves, farthest %.0f um, %s)" \
    $eco_leaf_fanout $eco_leaf_reach $farthest_tap $farthest_group]
}

finish
