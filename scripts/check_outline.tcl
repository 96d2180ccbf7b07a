# Outline and utilization check

set target_aspect 1.6
set aspect_tolerance 0.01
set target_utilization 46.0
set utilization_tolerance 0.5
set sram_count 8

# Outline frozen at the RTL freeze (commit 5b944a7). The utilization target
# applies to that netlist's standard cells; later fixes add cells to the same
# outline, and their utilization is printed only.
set frozen_die {3345.58 2091.68}
set frozen_core {3302.34 2048.16}
set frozen_cell_area 835162.0

set failures 0
set checks 0

proc fail {message} {
  puts "check_outline: FAIL: $message"
  exit 1
}

proc expect {condition message} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the arguments
set lefs {}
set files {}
while {[llength $argv] > 0} {
  set argv [lassign $argv argument]
  if {$argument eq "-lef"} {
    if {[llength $argv] == 0} {
      fail "-lef needs a file"
    }
    set argv [lassign $argv path]
    lappend lefs $path
  } else {
    lappend files $argument
  }
}
if {[llength $lefs] == 0 || [llength $files] != 2} {
  fail "usage: tclsh check_outline.tcl -lef FILE \[-lef FILE ...\] NETLIST DEF"
}
lassign $files netlist def

# Cell sizes and the row site from the LEFs
array set size {}
array set block {}
foreach lef $lefs {
  set macro ""
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^(MACRO|SITE)\s+(\S+)\s*$} $line -> kind name]} {
      set macro $name
      set block($name) 0
    } elseif {$macro ne "" && [regexp {^\s*CLASS\s+BLOCK\y} $line]} {
      set block($macro) 1
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size($macro) [list $width $height]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro} {
      set macro ""
    }
  }
}
puts "check_outline: [array size size] cell and site sizes read from [llength $lefs] LEF files"

# Add up the synthesized netlist's cells
# A statement that opens with a name and an instance name is a cell, and
# must be one that the LEF files size. A cell name alone on its line stops
# the check, as its instance would go uncounted.
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam defparam}
set cell_area 0.0
set cells 0
set srams 0
set sram_area 0.0
foreach line [split [read_text $netlist] "\n"] {
  if {[regexp {^\s*([A-Za-z_][\w$]*)\s*$} $line -> name] && [info exists size($name)]} {
    fail "$netlist: cell $name stands alone on its line"
  }
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(|$)} $line -> master instance]} {
    continue
  }
  if {$master in $keywords} {
    continue
  }
  if {![info exists size($master)]} {
    fail "$netlist: cell $master of $instance has no size in the LEF files"
  }
  lassign $size($master) width height
  if {$block($master)} {
    incr srams
    set sram_area [expr {$sram_area + $width * $height}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$cells == 0} {
  fail "$netlist holds no standard cell"
}
puts [format "check_outline: %d standard cells, %.0f um2, and %d SRAMs, %.0f um2, in %s" $cells $cell_area $srams $sram_area $netlist]

# Read the die and rows from the DEF's head
if {![file isfile $def] || [file size $def] == 0} {
  fail "missing or empty input $def"
}
set channel [open $def]
set units ""
set die {}
set rows 0
set row_box {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s} $line]} {
    break
  }
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    set die [regexp -all -inline {\-?\d+} $points]
    continue
  }
  if {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line -> site x y across up step_x step_y]} {
    if {![info exists size($site)]} {
      fail "site $site of the DEF's rows has no size in the LEF files"
    }
    if {$units eq ""} {
      fail "$def gives no units before its rows"
    }
    lassign $size($site) site_width site_height
    set width [expr {$across > 1 ? $across * $step_x : round($site_width * $units)}]
    set height [expr {$up > 1 ? $up * $step_y : round($site_height * $units)}]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$rows == 0} {
      set row_box $box
    } else {
      lassign $row_box low_x low_y high_x high_y
      set row_box [list [expr {min($low_x, $x)}] [expr {min($low_y, $y)}] \
        [expr {max($high_x, [lindex $box 2])}] [expr {max($high_y, [lindex $box 3])}]]
    }
    incr rows
  }
}
close $channel
if {$units eq "" || [llength $die] == 0} {
  fail "$def has no UNITS or DIEAREA"
}
if {$rows == 0} {
  fail "$def has no rows"
}

# Outline
# A DIEAREA of two points is a rectangle; one of more points must have
# exactly four corners on two x and two y values.
set xs [lsort -integer -unique [lmap {x y} $die {set x}]]
set ys [lsort -integer -unique [lmap {x y} $die {set y}]]
set rectangle [expr {[llength $xs] == 2 && [llength $ys] == 2 && [llength $die] in {4 8}}]
expect {$rectangle} "the die is a rectangle ([expr {[llength $die] / 2}] points)"
set die_width [expr {double([lindex $xs end] - [lindex $xs 0]) / $units}]
set die_height [expr {double([lindex $ys end] - [lindex $ys 0]) / $units}]
set aspect [expr {$die_width / $die_height}]
expect {abs($aspect - $target_aspect) <= $aspect_tolerance} \
  [format "die %.2f x %.2f um, width over height %.3f is %.1f within %.2f" $die_width $die_height $aspect $target_aspect $aspect_tolerance]
lassign $frozen_die frozen_width frozen_height
expect {abs($die_width - $frozen_width) < 0.005 && abs($die_height - $frozen_height) < 0.005} \
  [format "die %.2f x %.2f um is the frozen %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]

# Starting utilization over the core, which the rows span
lassign $row_box low_x low_y high_x high_y
set core_width [expr {double($high_x - $low_x) / $units}]
set core_height [expr {double($high_y - $low_y) / $units}]
set core_area [expr {$core_width * $core_height}]
expect {$low_x >= [lindex $xs 0] && $low_y >= [lindex $ys 0] && $high_x <= [lindex $xs end] && $high_y <= [lindex $ys end]} \
  [format "core %.2f x %.2f um from %d rows lies in the die" $core_width $core_height $rows]
lassign $frozen_core frozen_width frozen_height
expect {abs($core_width - $frozen_width) < 0.005 && abs($core_height - $frozen_height) < 0.005} \
  [format "core %.2f x %.2f um is the frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
expect {$srams == $sram_count} "$sram_count SRAMs in the netlist ($srams)"
set utilization [expr {100.0 * ($frozen_cell_area + $sram_area) / $core_area}]
expect {abs($utilization - $target_utilization) <= $utilization_tolerance} \
  [format "starting utilization at the freeze %.2f %% (%.0f um2 over %.0f um2) is %.0f %% within %.1f" \
    $utilization [expr {$frozen_cell_area + $sram_area}] $core_area $target_utilization $utilization_tolerance]
set current [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "INFO  starting utilization of this netlist %.2f %% (%.0f um2 of standard cells, %+.0f um2 since the freeze)" \
  $current $cell_area [expr {$cell_area - $frozen_cell_area}]]

if {$failures > 0} {
  puts "check_outline: FAIL: $failures of $checks checks failed"
  exit 1
}
puts "check_outline: PASS"
