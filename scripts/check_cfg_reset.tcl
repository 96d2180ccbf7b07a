# Asynchronous resets on cfg_clk

proc fail {message} {
    puts "check_cfg_reset: FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

# Run a selection and return its members as module/name strings
proc members {expression} {
    set listing [file join $::work selection.txt]
    file delete -force $listing
    if {[catch {yosys tee -q -o $listing select -list {*}$expression} error]} {
        fail "selection $expression: $error"
    }
    if {![file exists $listing]} { fail "selection $expression left no listing" }
    set channel [open $listing r]
    set text [string trim [read $channel]]
    close $channel
    if {$text eq ""} { return {} }
    return [split $text \n]
}

# Drop the module from module/name entries
proc short_names {entries} {
    set names {}
    foreach entry $entries {
        lappend names [string range $entry [expr {[string first / $entry] + 1}] end]
    }
    return [lsort $names]
}

# Sum the WIDTH of flop cells
proc bits {cells} {
    set total 0
    foreach entry $cells {
        set split [string first / $entry]
        set module [string range $entry 0 [expr {$split - 1}]]
        set cell [string range $entry [expr {$split + 1}] end]
        incr total [rtlil::get_param -int $module $cell WIDTH]
    }
    return $total
}

set top [setting CHECK_TOP]
set clock [setting CHECK_CLOCK]
set core_reset [setting CHECK_CORE_RESET]
set contexts [setting NUM_CONTEXTS]
set files [setting CHECK_FILES]
set macros [setting CHECK_MACROS]
set work [setting CHECK_DIR]
file mkdir $work
foreach path [concat $files $macros] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Read the RTL with the clock gate wrapper and the SRAM as black boxes
puts "check_cfg_reset: reading [llength $files] files of $top"
if {[catch {yosys read_verilog -lib {*}$macros} error]} { fail "cannot read the macro models: $error" }
if {[catch {yosys read_slang --ignore-assertions --blackboxed-module stpb_clock_gate \
        --top $top -G NUM_CONTEXTS=$contexts {*}$files} error]} {
    fail "the RTL does not elaborate: $error"
}
if {[catch {
    yosys hierarchy -check -top $top
    yosys proc
    yosys flatten
    yosys opt_clean
} error]} {
    fail "cannot flatten $top: $error"
}

# Follow the clock through the clock gate wrappers
if {![llength [members "w:$clock"]]} { fail "$top has no port $clock" }
yosys select -set clocks w:$clock
set gates {}
for {set level 0} {$level < 8} {incr level} {
    set found [members {@clocks %co:+[clk] t:stpb_clock_gate %i}]
    if {[llength $found] == [llength $gates]} break
    set gates $found
    yosys select -set clocks {*}{@clocks @clocks %co:+[clk] t:stpb_clock_gate %i %co:+[gated_clk] w:* %i %u}
}
puts "check_cfg_reset: [llength $gates] clock gates on $clock"

# Find the flops and those with an asynchronous set or reset
set flop_types {t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre}
set asynchronous_types {t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre}
yosys select -set flops {*}{@clocks %co:+[CLK]} {*}$flop_types {*}[lrepeat [expr {[llength $flop_types] - 1}] %u] %i
yosys select -set asynchronous @flops {*}$asynchronous_types {*}[lrepeat [expr {[llength $asynchronous_types] - 1}] %u] %i
set flops [members @flops]
set asynchronous [members @asynchronous]
puts "check_cfg_reset: [llength $flops] flops ([bits $flops] bits) on $clock"
if {![llength $flops]} { fail "no flop is clocked from $clock" }
puts "check_cfg_reset: [join [short_names [members {@flops %co:+[Q] w:* %i}]] { }]"

# Allow an asynchronous clear from the core reset alone. The reader may give
# such a clear as an asynchronous load of a constant, so a load of a signal
# is left out.
if {![llength [members "w:$core_reset"]]} { fail "$top has no net $core_reset" }
yosys select -set core_cleared @asynchronous w:$core_reset \
    {*}{%a %co:+[ARST,ALOAD] %i t:$adff t:$adffe t:$aldff t:$aldffe %u %u %u %i}
yosys select -set core_cleared {*}{@core_cleared w:* %co:+[AD] @core_cleared %i %d}
set core_cleared [members @core_cleared]
yosys select -set others {*}{@asynchronous @core_cleared %d}
set others [members @others]
puts "check_cfg_reset: [llength $asynchronous] of them with an asynchronous set or reset"
if {[llength $core_cleared]} {
    set outputs [short_names [members {@core_cleared %co:+[Q] w:* %i}]]
    puts "check_cfg_reset: [llength $core_cleared] cleared by $core_reset alone, allowed: [join $outputs { }]"
}
if {[llength $others]} {
    foreach name [short_names [members {@others %co:+[Q] w:* %i}]] {
        puts "check_cfg_reset:   $name"
    }
    fail "an asynchronous set or reset on [llength $others] of the [llength $flops] flops on $clock"
}
puts "check_cfg_reset: PASS"
