# Global-route overflow from the router's log
#
# The router prints its congestion table after a full route and, with
# -verbose, after each incremental update. The figure is the Total row's last
# column of the last table, which must follow the last incremental reroute.
# A log without it is an error, never a zero.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh route_overflow.tcl STAGE.log"
  exit 2
}
set channel [open [lindex $argv 0]]
set lines [split [read $channel] "\n"]
close $channel

set table -1
set reroute -1
set index 0
foreach line $lines {
  if {[string match "*GRT-0096*Final congestion report*" $line]} {
    set table $index
  } elseif {[string match "*GRT-0752*" $line] || [string match "*GRT-0009*rerouting*" $line]} {
    set reroute $index
  }
  incr index
}
if {$table < 0} {
  puts stderr "route_overflow: no congestion table in [lindex $argv 0]"
  exit 1
}
if {$reroute > $table} {
  puts stderr "route_overflow: the last incremental reroute (line [expr {$reroute + 1}]) printed no congestion table"
  exit 1
}
set total ""
foreach line [lrange $lines $table [expr {$table + 12}]] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical sum]} {
    set total $sum
    break
  }
}
if {$total eq ""} {
  puts stderr "route_overflow: cannot read the Total row after line [expr {$table + 1}]"
  exit 1
}
puts "overflow $total"
