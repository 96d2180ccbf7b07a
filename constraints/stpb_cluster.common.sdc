# Cluster constraints shared by the modes

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne $sdc_mode} {
    error "SIGNOFF_MODE is $::env(SIGNOFF_MODE) but this is the $sdc_mode constraint file"
}

# Clocks, both from ports with rising edges aligned
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls. A layout run may set TEST_CONTROLS_FREE=1 to leave them free, so that scan paths
# get hold repair in the functional constraints; sign-off always holds them.
if {!([info exists ::env(TEST_CONTROLS_FREE)] && $::env(TEST_CONTROLS_FREE))} {
    # test_mode selects the scan outputs and the reset bypass, and is fixed in each mode
    set_case_analysis $test_mode_value [get_ports test_mode]
    # scan_en selects shift or capture at every scan flop and clock gate, and is fixed in each mode
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# Drive and 10 fF load at every port, clocks included
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views
set srams [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
if {![llength $srams]} {
    error "the SRAM Liberty is not loaded"
}
# The SRAM has a typical view only, so its own delays get 10% either way at every corner
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core_clk: SAS streams, west edge
set_input_delay {*}$core_outside -max $sas_budget [get_ports -filter "direction == input" sas*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" sas*]
set_output_delay {*}$core_outside -max $sas_budget [get_ports -filter "direction == output" sas*]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" sas*]

# core_clk: SATA streams, east edge
set_input_delay {*}$core_outside -max $sata_budget [get_ports -filter "direction == input" sata*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" sata*]
set_output_delay {*}$core_outside -max $sata_budget [get_ports -filter "direction == output" sata*]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" sata*]

# cfg_clk: AXI4-Lite and interrupt, south edge
set_input_delay {*}$cfg_outside -max $axi_budget [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$cfg_outside -max $axi_budget [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports -filter "direction == output" axi_*]

# Test ports, each chain against its own clock
set_input_delay {*}$core_outside -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

# Chains on cfg_clk; the rest are on core_clk. The scan flow may move the split with CFG_CLK_CHAINS.
if {[info exists ::env(CFG_CLK_CHAINS)]} {
    set cfg_chains $::env(CFG_CLK_CHAINS)
} else {
    set cfg_chains {14 15}
}
set chains [dict create core_clk {} cfg_clk {}]
for {set chain 0} {$chain < 16} {incr chain} {
    dict lappend chains [expr {$chain in $cfg_chains ? "cfg_clk" : "core_clk"}] $chain
}
dict for {clock members} $chains {
    if {![llength $members]} continue
    set outside [expr {$clock eq "core_clk" ? $core_outside : $cfg_outside}]
    set chain_inputs [get_ports [lmap chain $members { format {scan_in[%d]} $chain }]]
    set chain_outputs [get_ports [lmap chain $members { format {scan_out[%d]} $chain }]]
    set_input_delay {*}$outside -max $test_budget $chain_inputs
    set_input_delay {*}$outside -min 0.0 $chain_inputs
    set_output_delay {*}$outside -max $test_budget $chain_outputs
    set_output_delay {*}$outside -min 0.0 $chain_outputs
}

# Resets
set core_reset [get_ports core_rst_n]
set cfg_reset [get_ports cfg_rst_n]
if {$sdc_mode eq "shift"} {
    # In test mode the tester drives both resets directly, past the bypassed synchronizers,
    # in step with the shift clocks
    set_input_delay {*}$core_outside -max $test_budget $core_reset
    set_input_delay {*}$core_outside -min 0.0 $core_reset
    set_input_delay {*}$cfg_outside -max $test_budget $cfg_reset
    set_input_delay {*}$cfg_outside -min 0.0 $cfg_reset
} else {
    # core_rst_n asserts asynchronously and is released through its own two-flop synchronizer, and
    # the AXI engine samples both its edges with a second one on cfg_clk, so its pin needs only a
    # bound of one core_clk period to the first stages, with no clock latency
    set_max_delay $core_period -ignore_clock_latency -from $core_reset
    # Both uses of core_rst_n are resynchronized, so there is no hold or removal relation to the pin
    set_false_path -hold -from $core_reset
    # cfg_rst_n is asynchronous and reaches only the data pin of its own two-flop synchronizer,
    # which samples both edges, so its pin needs only a bound of one cfg_clk period to the first
    # stage, with no clock latency
    set_max_delay $cfg_period -ignore_clock_latency -from $cfg_reset
    # Both edges of cfg_rst_n are resynchronized, so there is no hold relation to the pin
    set_false_path -hold -from $cfg_reset
}

# Slew limit for the whole design. The SRAM Liberty's 0.04 ns limit on its address, mask and
# select inputs, which no approved cell meets, is removed in the run-time copy, and those pins are
# held to this limit instead. The timer takes no limit on single pins, so it is set on the design.
set_max_transition 0.75 [current_design]
