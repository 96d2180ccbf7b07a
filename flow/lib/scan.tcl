# Scan procedures

proc find_mterm {master name} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq $name} {
      return $mterm
    }
  }
  return NULL
}

proc is_restricted {name} {
  foreach pattern $::restricted_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# Pins of the twin that the master lacks; an error if the master has one the twin lacks.
proc pin_names_added {master twin} {
  set old [signal_pins $master]
  set new [signal_pins $twin]
  foreach name $old {
    if {$name ni $new} {
      error "scan: [$twin getName] lacks pin $name of [$master getName]"
    }
  }
  set added {}
  foreach name $new {
    if {$name ni $old} {
      lappend added $name
    }
  }
  return $added
}

# Rebuilds an instance on another master under the same name and nets.
proc replace_master {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if {$status ni {NONE UNPLACED}} {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  return $new
}

# Net of a top port, made if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if the pin has none.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin\_scan"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Detaches the driver of a net, and removes the buffers and tie cells that
# then drive nothing.
proc release_net_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  $driver disconnect
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && ([llength [net_loads $other]] > 0 || [llength [$other getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [net_loads $input]] == 0 && [llength [$input getBTerms]] == 0} {
      release_net_driver $input
      odb::dbNet_destroy $input
    }
  }
}

# Top clock port that reaches a net through buffers, inverters and clock
# gates; empty if logic or nothing drives it.
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists ::clock_root_of($name)]} {
    return $::clock_root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1} {
      set root [clock_root [[lindex $inputs 0] getNet]]
    }
  }
  set ::clock_root_of($name) $root
  return $root
}

# A register whose output feeds a register's D pin straight may be the first
# stage of a synchronizer; a chain never ends on one.
proc feeds_register_data {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [net_loads $net] {
    if {[[$load getMTerm] getName] eq "D" && [find_mterm [[$load getInst] getMaster] SCD] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc end_away_from_synchronizer {registers} {
  for {set position [expr {[llength $registers] - 1}]} {$position >= 0} {incr position -1} {
    if {![feeds_register_data [lindex $registers $position]]} {
      set last [lindex $registers $position]
      return [concat [lreplace $registers $position $position] [list $last]]
    }
  }
  error "scan: every register of a chain feeds another register's D pin"
}
