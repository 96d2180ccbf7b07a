# stpb_cluster scan insertion

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/checks.tcl

set stage $::env(STAGE)

if {$stage eq "3_scan_swap"} {
  stage_begin 3_scan_swap
  open_stage 2_pdn
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]

  # Pair each register master with its scan twin
  # The twin carries the same name with an s in front of the function
  # (dfrtp_1 and sdfrtp_1, dlclkp_1 and sdlclkp_1) and adds SCE, and SCD
  # for a register, to the same pins.
  array set twin {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists twin($name)] || [$master isBlock] || [find_mterm $master SCE] ne "NULL"} {
      continue
    }
    if {[find_mterm $master CLK] eq "NULL" && [find_mterm $master CLK_N] eq "NULL"} {
      continue
    }
    if {![regexp {^(.*__)([a-z].*)$} $name -> prefix function]} {
      error "scan: cannot split the name of $name"
    }
    set candidate [[ord::get_db] findMaster ${prefix}s$function]
    if {$candidate eq "NULL" || [is_restricted [$candidate getName]]} {
      error "scan: register master $name has no approved scan twin"
    }
    set added [pin_names_added $master $candidate]
    if {$added ni {{SCD SCE} SCE}} {
      error "scan: [$candidate getName] adds pins {$added} to $name"
    }
    set twin($name) $candidate
  }

  # Swap each register for its twin with SCE on scan_en
  array set swapped {}
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists twin($name)]} {
      continue
    }
    set new [replace_master $inst $twin($name)]
    [$new findITerm SCE] connect $scan_enable
    incr swapped($name)
    incr count
  }

  # Put SCE of every clock gate on scan_en
  # Gates that synthesis adds come with SCE tied low, so the registers behind
  # them would not shift.
  set gates {}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {[$inst findITerm GCLK] ne "NULL" && $enable ne "NULL" && [$enable getNet] ne $scan_enable} {
      lappend gates $inst
    }
  }
  set moved 0
  foreach inst $gates {
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    $enable disconnect
    if {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      release_net_driver $net
      odb::dbNet_destroy $net
    }
    $enable connect $scan_enable
    incr moved
  }
  progress "$moved clock gates moved to scan_en"

  global_connect
  foreach name [lsort [array names swapped]] {
    progress [format "%6d %s -> %s" $swapped($name) $name [$twin($name) getName]]
  }
  progress "$count cells swapped to their scan twins"

  save_stage
  exit
}

if {$stage ne "5_scan_stitch"} {
  error "scan: unknown stage $stage"
}

stage_begin 5_scan_stitch
open_stage 4_gplace
read_constraints func $SDC_FUNC
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sort the scan registers by clock
array set clock_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[find_mterm $master SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set edge rise
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set edge fall
  }
  set root [clock_root [$clock_pin getNet]]
  if {$root eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  lappend clock_registers($root,$edge) $inst
}
set domains [lsort [array names clock_registers]]
progress "[llength $domains] scan clock domains: [join [lmap domain $domains {format {%s %d} $domain [llength $clock_registers($domain)]}] {, }]"

# Share the chains among the clocks
# No lockup latch is approved, so no chain mixes clocks or edges. Clocks
# with chains of their own in the constraints keep those; the others share
# the rest by register count, so that chain lengths stay alike.
set free_chains {}
for {set chain 0} {$chain < $SCAN_CHAIN_COUNT} {incr chain} {
  if {$chain ni [concat {*}[dict values $SCAN_CLOCK_CHAINS]]} {
    lappend free_chains $chain
  }
}
array set chain_count {}
set pooled {}
foreach domain $domains {
  set clock [lindex [split $domain ,] 0]
  if {[dict exists $SCAN_CLOCK_CHAINS $clock]} {
    set chain_count($domain) [llength [dict get $SCAN_CLOCK_CHAINS $clock]]
  } else {
    set chain_count($domain) 1
    lappend pooled $domain
  }
}
if {[llength $pooled] > [llength $free_chains]} {
  error "scan: more clock domains than chains"
}
for {set spare [expr {[llength $free_chains] - [llength $pooled]}]} {$spare > 0} {incr spare -1} {
  set best ""
  foreach domain $pooled {
    set length [expr {double([llength $clock_registers($domain)]) / $chain_count($domain)}]
    if {$best eq "" || $length > $best_length} {
      set best $domain
      set best_length $length
    }
  }
  incr chain_count($best)
}

# Order each clock's registers by location
# The registers of a clock are cut into as many slices from west to east as
# it has chains. Each slice is walked in an even number of columns, up and
# down, so that every chain starts and ends near the scan pins on the south
# edge. Chains are numbered from west to east, as the scan pins run.
set chain_list {}
foreach domain $domains {
  set located {}
  foreach inst $clock_registers($domain) {
    set box [$inst getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength $located]
  set slices $chain_count($domain)
  set clock [lindex [split $domain ,] 0]
  if {[dict exists $SCAN_CLOCK_CHAINS $clock]} {
    set numbers [dict get $SCAN_CLOCK_CHAINS $clock]
  } else {
    set numbers [lrange $free_chains 0 [expr {$slices - 1}]]
    set free_chains [lrange $free_chains $slices end]
  }
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $count / $slices}]
    set last [expr {($slice + 1) * $count / $slices - 1}]
    set part [lrange $located $first $last]
    set width [expr {([lindex $part end 0] - [lindex $part 0 0]) / double($dbu)}]
    set columns [expr {2 * max(1, int(round($width / 60.0)))}]
    set size [llength $part]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set piece [lrange $part [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2 == 0} {
        lappend order {*}[lsort -integer -index 1 $piece]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $piece]
      }
    }
    set registers [end_away_from_synchronizer [lmap item $order {lindex $item 2}]]
    lappend chain_list [list [lindex $numbers $slice] $clock $registers]
  }
}
set chain_list [lsort -integer -index 0 $chain_list]
if {[lmap chain $chain_list {lindex $chain 0}] ne [lsearch -all [lrepeat $SCAN_CHAIN_COUNT x] x]} {
  error "scan: chains [lmap chain $chain_list {lindex $chain 0}] are not one of each number below $SCAN_CHAIN_COUNT"
}
set test_mode [port_net test_mode]
set gate_master [[ord::get_db] findMaster $SCAN_OUT_GATE]
if {$gate_master eq "NULL"} {
  error "scan: no master $SCAN_OUT_GATE"
}

# Stitch scan_in[i] through the chain to scan_out[i], gated by test_mode
set listing [open $RESULTS_DIR/scan_chains.txt w]
puts $listing "# chain clock length registers from scan_in to scan_out"
foreach chain $chain_list {
  lassign $chain index clock registers
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $registers {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst Q]
  }
  set output [port_net "scan_out\[$index\]"]
  release_net_driver $output
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $output
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + [[$gate getMaster] getHeight]}]
  $gate setPlacementStatus PLACED
  puts $listing "$index $clock [llength $registers] [join [lmap inst $registers {string map {\\ {}} [$inst getName]}]]"
  progress "chain $index: $clock, [llength $registers] registers"
}
close $listing
global_connect
progress "chains listed in $RESULTS_DIR/scan_chains.txt"

# Place the chains' wiring and the new gates
global_placement -incremental -density $PLACE_DENSITY
progress "incremental global placement done"

# Add the spare cells, out of the chains
source [file dirname [info script]]/spares.tcl

check_flow_state 0
save_stage
