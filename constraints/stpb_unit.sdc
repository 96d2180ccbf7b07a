# Unit constraints, one module synthesized alone

set core_period 13.333
set cfg_period [expr {2 * $core_period}]
set unit_io_delay 6.0

# core_clk on the unit's clk port, or on core_clk where the unit has the cluster's names
set core_port [get_ports -quiet clk]
if {![llength $core_port]} {
    set core_port [get_ports -quiet core_clk]
}
if {![llength $core_port]} {
    error "stpb_unit.sdc: the unit has neither a clk nor a core_clk port"
}
create_clock -name core_clk -period $core_period $core_port

# cfg_clk where the unit has it
set cfg_port [get_ports -quiet cfg_clk]
if {[llength $cfg_port]} {
    create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] $cfg_port
}

# Sort the other ports by clock. The AXI4-Lite ports run on cfg_clk, the rest on core_clk.
set unit_ports [dict create core_clk {} cfg_clk {}]
foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach port $ports {
        set name [get_name $port]
        set clock [expr {[llength $cfg_port] && [string match axi_* $name] ? "cfg_clk" : "core_clk"}]
        dict lappend unit_ports $clock [list $direction $name]
    }
}

# Leave the logic outside the unit 6 ns of each port's path
dict for {clock entries} $unit_ports {
    foreach entry $entries {
        lassign $entry direction name
        if {$direction eq "input"} {
            set_input_delay -clock $clock $unit_io_delay [get_ports $name]
        } else {
            set_output_delay -clock $clock $unit_io_delay [get_ports $name]
        }
    }
}
