# Cluster synthesis

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set libraries [setting LIB_FOLDER]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Parameters of the top as NAME=VALUE words. The setting must exist but may be empty,
# because units without parameters are synthesized alone too.
if {![info exists ::env(SYNTH_PARAMETERS)]} { error "synth.tcl: SYNTH_PARAMETERS is not set" }
set parameters [string trim $::env(SYNTH_PARAMETERS)]
set parameter_options {}
foreach assignment $parameters {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*=[^=]+$} $assignment]} {
        error "synth.tcl: SYNTH_PARAMETERS holds '$assignment', not NAME=VALUE"
    }
    lappend parameter_options -parameter $assignment
}
set described [expr {[llength $parameters] ? [join $parameters ", "] : "default parameters"}]
puts "synth: $top with $described into $output"

# Read the restricted slow corner first, since it sets the units, and the SRAM last
read_liberty $libraries/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $libraries/${sram}_TT_1p8V_25C.lib
read_lef -tech [setting TECH_LEF]
read_lef $libraries/sky130_fd_sc_hd.lef $libraries/$sram.lef

# Bar the banned cells, and the kit's power-domain and probe cells
set channel [open $libraries/dont_use.txt r]
set patterns [split [string trim [read $channel]] \n]
close $channel
if {![llength $patterns]} { error "synth.tcl: $libraries/dont_use.txt is empty" }
set_dont_use -quiet $patterns
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8}

# Read the RTL
set includes {}
foreach folder [split [string trim [expr {[info exists env(SYNTH_INCLUDE)] ? $env(SYNTH_INCLUDE) : ""}]]] {
    if {$folder ne ""} { lappend includes -include $folder }
}
read_rtl -top $top {*}$parameter_options {*}$includes {*}[setting SYNTH_FILES]

# Keep stored values and every register of the RTL, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate enables of 8 bits or more with the scan clock gate, at most 16 flops behind each
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 -min_bits 8 -max_bits 16
set_thread_count [setting SYNTH_THREADS]

# Drop output ports with the logic that only they need, to measure a block by difference
set removed [expr {[info exists ::env(SYNTH_REMOVE_PORTS)] ? [string trim $::env(SYNTH_REMOVE_PORTS)] : ""}]
if {[llength $removed]} {
    puts "synth: removing the outputs $removed"
    remove_ports $removed
}

# Functional constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the clock gates that the RTL places, also those that are always open
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set placed_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} continue
    if {[string match sky130_fd_sc_hd__*dlclkp_* [get_property $cell ref_name]]} { lappend placed_gates $cell }
}
puts "synth: [llength $placed_gates] clock gates placed by the RTL"
if {[llength $placed_gates]} { set_dont_touch $placed_gates }

# Build, keeping the stages and hints for the equivalence check
synthesize -stages $output/stages
write_netlist $output/$top.v
write_hints $output/hints
report_results > $output/results.txt
report_cell_usage > $output/cell_usage.txt
report_estimate > $output/estimate.txt
report_self_check > $output/self_check.txt

# Count the cells
set counts [dict create cells 0 buffers 0 inverters 0 flops 0 gates 0 ties 0 macros 0 area 0.0 macro_area 0.0]
set is_flop [dict create]
set flops [get_cells -quiet [all_registers -edge_triggered -cells]]
foreach cell $flops { dict set is_flop [get_full_name $cell] 1 }
foreach cell [get_cells -hierarchical *] {
    set area [get_property $cell area]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match $sram $master]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match *dlclkp_* $master]} {
        dict incr counts gates
    } elseif {[string match *conb_* $master]} {
        dict incr counts ties
    } elseif {[dict exists $is_flop [get_full_name $cell]]} {
        dict incr counts flops
    }
}
set lines {}
lappend lines "Cell count of $top, $described, ss_100C_1v60, restricted library"
lappend lines [format "%-36s %10d" "standard cells (no SRAM)" [dict get $counts cells]]
lappend lines [format "%-36s %10d" "  buffers" [dict get $counts buffers]]
lappend lines [format "%-36s %10d" "  inverters" [dict get $counts inverters]]
lappend lines [format "%-36s %10d" "  flip-flops" [dict get $counts flops]]
lappend lines [format "%-36s %10d" "  clock gates" [dict get $counts gates]]
lappend lines [format "%-36s %10d" "  tie cells" [dict get $counts ties]]
lappend lines [format "%-36s %10.0f" "standard-cell area (um2)" [dict get $counts area]]
lappend lines [format "%-36s %10d" "SRAM macros" [dict get $counts macros]]
lappend lines [format "%-36s %10.0f" "SRAM area (um2)" [dict get $counts macro_area]]
set channel [open $output/cells.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Same counts as one CSV row, for tables
set channel [open $output/cells.csv w]
puts $channel "module,parameters,cells,flip_flops,clock_gates,inverters,buffers,ties,area_um2,macros"
puts $channel [format "%s,%s,%d,%d,%d,%d,%d,%d,%.1f,%d" $top $parameters \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts inverters] \
    [dict get $counts buffers] [dict get $counts ties] [dict get $counts area] [dict get $counts macros]]
close $channel
