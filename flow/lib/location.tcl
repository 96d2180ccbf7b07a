# Location procedures

proc micron {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Splits located items {x y object} into groups of at most max_count items
# whose spread (width plus height) is at most max_span um, by halving the
# longer side of the spread, so that each group stays compact.
proc split_by_location {items max_count max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set size [llength $items]
  if {$size <= 1 || ($size <= $max_count && $width + $height <= $max_span)} {
    return [list $items]
  }
  set count [expr {max(2, int(ceil(double($size) / $max_count)))}]
  set first_count [expr {$count / 2}]
  set first_size [expr {int(ceil(double($size) * $first_count / $count))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$first_size - 1}]] $max_count $max_span] \
    [split_by_location [lrange $sorted $first_size end] $max_count $max_span]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

