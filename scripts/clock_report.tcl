# Clock insertion report

set core_limit 3.5
set match_limit 0.5
set slow_corner ss_100C_1v60
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set clocks {core_clk cfg_clk}

proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}

# Judge the figures of the three corners when run in tclsh
if {[info commands read_db] eq ""} {
  # Read the figures of every corner
  if {[llength $argv] != [llength $corners]} {
    fail "expected one figure file per corner ([join $corners {, }]), got [llength $argv]"
  }
  array set figure {}
  foreach path $argv {
    if {![file isfile $path]} {
      fail "missing figure file $path"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $lines {
      if {[regexp {^clock path } $line]} {
        continue
      }
      if {[scan $line "%s %s %s %d %f %f %f %f %f %s" corner clock kind count least average most skew driver parasitics] != 10} {
        fail "$path: cannot read '$line'"
      }
      set figure($corner,$clock,$kind) [list $count $least $average $most $skew $driver $parasitics]
    }
  }

  # Print the table
  puts "Insertion from the clock pin, the middle of early and late arrival, in ns; the"
  puts "outside driver's delay, which the chip's tree owns, is shown apart."
  puts [format "%-13s %-9s %-9s %6s %7s %7s %7s %7s %7s  %s" corner clock sinks count min mean max skew driver parasitics]
  foreach corner $corners {
    foreach clock $clocks {
      foreach kind {registers ports srams all} {
        if {![info exists figure($corner,$clock,$kind)]} {
          if {$kind eq "srams" && $clock eq "cfg_clk"} {
            continue
          }
          fail "no figures for $clock $kind at $corner"
        }
        lassign $figure($corner,$clock,$kind) count least average most skew driver parasitics
        puts [format "%-13s %-9s %-9s %6d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $corner $clock $kind $count $least $average $most $skew $driver $parasitics]
      }
    }
  }

  # Judge the limits
  set failures {}
  lassign $figure($slow_corner,core_clk,all) count least average most
  if {$average > $core_limit} {
    lappend failures [format "core_clk mean insertion %.3f ns at %s is over %.1f ns" $average $slow_corner $core_limit]
  }
  if {$most > $core_limit} {
    lappend failures [format "core_clk max insertion %.3f ns at %s is over %.1f ns" $most $slow_corner $core_limit]
  }
  foreach corner $corners {
    set difference [expr {[lindex $figure($corner,cfg_clk,all) 2] - [lindex $figure($corner,core_clk,all) 2]}]
    if {abs($difference) > $match_limit} {
      lappend failures [format "cfg_clk mean insertion differs from core_clk's by %.3f ns at %s" $difference $corner]
    }
  }
  foreach failure $failures {
    puts "clock report: FAIL: $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "clock report: PASS"
  exit 0
}

# Otherwise time one corner in the place-and-route tool
foreach name {CLOCK_DB CLOCK_CORNER CLOCK_PARASITICS CLOCK_OUT LIB_DIR MACRO_LIBS SDC_FUNC RC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
set libraries [concat [glob -nocomplain $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib] $::env(MACRO_LIBS)]
foreach path [concat [list $::env(CLOCK_DB) $::env(SDC_FUNC) $::env(RC_FILE)] $libraries] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
if {[llength $libraries] < 2} {
  fail "no cell Liberty for $corner in $::env(LIB_DIR)"
}
puts "clock report: timing $::env(CLOCK_DB) at $corner"
foreach path $libraries {
  read_liberty $path
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_FILE)
switch $::env(CLOCK_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    if {![file isfile $::env(CLOCK_PARASITICS)]} {
      fail "parasitics must be placement, global_routing or a SPEF file, not $::env(CLOCK_PARASITICS)"
    }
    read_spef $::env(CLOCK_PARASITICS)
  }
}

# Find the SRAM clock pins, which the timer does not count as registers
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk0 clk1} {
      lappend sram_clock_pins [get_pins [$inst getName]/$name]
    }
  }
}
if {[llength $sram_clock_pins] == 0} {
  fail "no SRAM clock pins found"
}

# Take the insertion of each sink as the middle of its early and late arrival,
# counted from the clock pin: the outside driver's delay, up to the first cell
# of the tree, is taken off
source [file dirname [info script]]/../flow/lib/clock.tcl
set lines {}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  array unset port_pin
  foreach pin [port_register_clock_pins $clock] {
    set port_pin([get_full_name $pin]) 1
  }
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set first_pins [lmap iterm [clock_loads $port_net] {sta::db_to_sta_pin $iterm}]
  if {[llength $first_pins] == 0} {
    fail "$clock drives no cell at its pin"
  }
  set driver [mean [lmap pin $first_pins {middle_arrival $pin rise}]]
  array unset insertion
  array unset seen
  foreach edge {rise fall} offset [list 0.0 [expr {$period / 2}]] {
    set pins [all_registers -${edge}_clock $clock -edge_triggered -clock_pins]
    if {$edge eq "rise"} {
      foreach pin $sram_clock_pins {
        if {$pin ni $pins && $clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
          lappend pins $pin
        }
      }
    }
    foreach pin $pins {
      # An SRAM clock pin is listed at both edges and counts once, at the rising one
      if {[info exists seen([get_full_name $pin])]} {
        continue
      }
      set seen([get_full_name $pin]) 1
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no arrival of $clock at [get_full_name $pin]"
      }
      set kind [expr {$pin in $sram_clock_pins ? "srams" : "registers"}]
      set value [expr {($early + $late) / 2 - $offset - $driver}]
      lappend insertion($kind) $value
      lappend insertion(all) $value
      if {[info exists port_pin([get_full_name $pin])]} {
        lappend insertion(ports) $value
      }
    }
  }
  if {![info exists insertion(registers)]} {
    fail "$clock reaches no register"
  }
  foreach kind {registers ports srams all} {
    if {![info exists insertion($kind)]} {
      continue
    }
    set values $insertion($kind)
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%s %s %s %d %.4f %.4f %.4f %.4f %.4f %s" $corner $clock $kind [llength $values] \
      $least $average $most [expr {$most - $least}] $driver [file tail $::env(CLOCK_PARASITICS)]]
  }
}
set channel [open $::env(CLOCK_OUT) w]
puts $channel [join $lines "\n"]
close $channel

# Print the stages of the latest register's and the earliest port register's clock paths
set_propagated_clock [all_clocks]
set channel [open $::env(CLOCK_OUT).paths w]
lassign [latest_and_earliest [all_registers -clock core_clk -edge_triggered -clock_pins]] latest_pin
lassign [latest_and_earliest [port_register_clock_pins core_clk]] - earliest_port_pin
report_clock_path "latest register at $corner" [get_full_name $latest_pin] $channel
report_clock_path "earliest port register at $corner" [get_full_name $earliest_port_pin] $channel
close $channel
puts "clock report: written $::env(CLOCK_OUT)"
