# Flow checks

# Lists a constraint that matches nothing, a check_setup warning in any mode,
# an illegal macro or an unconnected supply pin in the stage's check report,
# which ends in PASS or FAIL. With legal set, cells must also sit on the
# grid's rails.
proc check_flow_state {legal} {
  set failures {}
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Read the shift mode
  if {![info exists ::unmatched_queries(shift)]} {
    read_constraints shift $::SDC_SHIFT
  }

  # Check constraints in every mode
  # Input delays are not asked for, because the asynchronous resets are
  # bounded by set_max_delay alone.
  foreach mode {func shift} {
    foreach query $::unmatched_queries($mode) {
      lappend failures "mode $mode: '$query' matches nothing"
    }
    set_mode $mode

    # Take the delays off inputs that drive nothing
    # A delay given against a reference pin makes such a port an endpoint of
    # its own, which check_setup then lists as unconstrained.
    suppress_message STA 3442
    foreach port [get_ports -quiet -filter "direction == input" *] {
      set net [get_nets -quiet -of_objects $port]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        foreach clock [all_clocks] {
          unset_input_delay -clock $clock $port
        }
      }
    }
    unsuppress_message STA 3442
    if {![check_setup -verbose -no_output_delay -multiple_clock -loops -generated_clocks]} {
      lappend failures "mode $mode: check_setup warns, see the log"
    }

    # List unclocked registers, but keep the spare flops
    # A spare flop's clock pin is tied low on its group's own tie net until
    # an ECO connects it.
    sta::redirect_string_begin
    check_setup -verbose -no_clock
    set listing [sta::redirect_string_end]
    set spares 0
    foreach line [split $listing "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Warning:*" $name]} {
        continue
      }
      set iterm [$block findITerm [string map {\\ {}} $name]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" \
          && [regexp {^spare_.*_tie_lo$} [[$iterm getNet] getName]] && [string match spare_* [[$iterm getInst] getName]]} {
        incr spares
      } else {
        lappend failures "mode $mode: unclocked register pin $name"
      }
    }
    if {$spares > 0} {
      progress "mode $mode: $spares spare flop clock pins tied low"
    }

    # List unconstrained endpoints, but keep those with a required time
    # check_setup also lists the data pin of the cfg reset synchronizer's
    # first stage, whose only path, from the asynchronous pin, is bounded by
    # set_max_delay and so has a slack.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set listing [sta::redirect_string_end]
    foreach line [split $listing "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Warning:*" $name]} {
        continue
      }
      set pins [get_pins -quiet $name]
      set ports [get_ports -quiet $name]
      if {[llength $pins] == 1} {
        set slack [get_property $pins slack_max]
      } elseif {[llength $ports] == 1} {
        set slack [get_property $ports slack_max]
      } else {
        lappend failures "mode $mode: cannot read the unconstrained endpoint '$name'"
        continue
      }
      if {[string is double -strict $slack] && $slack < 1e20} {
        progress "mode $mode: $name is bounded by a path delay, slack $slack ns"
      } else {
        lappend failures "mode $mode: unconstrained endpoint $name"
      }
    }
  }
  set_mode func

  # Check macros
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      set a [$first getBBox]
      set b [$second getBBox]
      if {$first eq $second || [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]} {
        continue
      }
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }

  # Check supply pins
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
        if {[incr open] <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 10} {
    lappend failures "[expr {$open - 10}] more supply pins are unconnected"
  }
  foreach net [list $::POWER_NET $::GROUND_NET] {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options -error_file $::REPORTS_DIR/$::flow_stage.$net.rpt} message]} {
      lappend failures "grid of $net: $message"
    }
  }

  # Report
  set report $::REPORTS_DIR/$::flow_stage.checks
  set channel [open $report w]
  foreach failure $failures {
    puts $channel "FAIL: $failure"
    progress "FAIL: $failure"
  }
  if {[llength $failures] > 0} {
    puts $channel "FAIL [llength $failures]"
    progress "flow check failed with [llength $failures] faults, listed in $report"
  } else {
    puts $channel "PASS"
    progress "flow check passed: constraints, macros and supplies"
  }
  close $channel
}
