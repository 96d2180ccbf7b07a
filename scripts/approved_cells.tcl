# Restricted cell library

proc fail {message} {
    puts stderr "approved_cells: FAIL: $message"
    exit 1
}

proc short_name {cell} {
    regsub {^sky130_(fd|ef)_sc_hd__} $cell {}
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

# Brace depth change of one Liberty line, quoted text and comments left out
proc depth_change {line} {
    regsub -all {"[^"]*"} $line {} line
    regsub -all {/\*.*?\*/} $line {} line
    return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

# Scan a Liberty file: cells at library level and their storage groups
proc scan_liberty {path} {
    set cells [dict create]
    set depth 0
    set cell ""
    foreach line [split [read_text $path] \n] {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set cells $cell {latch 0 statetable 0 clock_gate 0 flop 0}
        } elseif {$cell ne "" && $depth == 2} {
            if {[regexp {^\s*(latch|latch_bank)\s*\(} $line]} { dict set cells $cell latch 1 }
            if {[regexp {^\s*statetable\s*\(} $line]} { dict set cells $cell statetable 1 }
            if {[regexp {^\s*(ff|ff_bank)\s*\(} $line]} { dict set cells $cell flop 1 }
            if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} { dict set cells $cell clock_gate 1 }
        }
        incr depth [depth_change $line]
        if {$depth < 0} { fail "unbalanced braces in $path" }
        if {$depth <= 1} { set cell "" }
    }
    if {$depth != 0} { fail "$path ends inside a group" }
    if {![dict size $cells]} { fail "no cell found in $path" }
    return $cells
}

# Copy a Liberty file without the banned cells
proc filter_liberty {source target banned} {
    set kept {}
    set removed 0
    set depth 0
    set skipping 0
    foreach line [split [read_text $source] \n] {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set skipping [dict exists $banned $name]
            set inside 0
            if {$skipping} { incr removed }
        }
        incr depth [depth_change $line]
        if {!$skipping} {
            lappend kept $line
            continue
        }
        if {$depth > 1} { set inside 1 }
        if {$inside && $depth <= 1} { set skipping 0 }
    }
    if {$skipping} { fail "a banned cell runs to the end of $source" }
    write_text $target [join $kept \n]
    return $removed
}

# Cell names from a LEF file, in file order
proc lef_macros {path} {
    set names {}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} { lappend names $name }
    }
    if {![llength $names]} { fail "no MACRO found in $path" }
    return $names
}

# Copy a LEF file without the banned macros
proc filter_lef {source target banned} {
    set kept {}
    set removed 0
    set skipping ""
    foreach line [split [read_text $source] \n] {
        if {$skipping eq "" && [regexp {^\s*MACRO\s+(\S+)} $line -> name] && [dict exists $banned $name]} {
            set skipping $name
            incr removed
        }
        if {$skipping eq ""} {
            lappend kept $line
        } elseif {[regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $skipping]\\s*$" $line]} {
            set skipping ""
        }
    }
    if {$skipping ne ""} { fail "MACRO $skipping has no END in $source" }
    write_text $target [join $kept \n]
    return $removed
}

if {![info exists env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }
set output [expr {[llength $argv] ? [lindex $argv 0] : "build/lib"}]
set kit [file join $env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd]
set sram_kit [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set prefix sky130_fd_sc_hd__
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
file mkdir $output
file delete [file join $output summary.txt]
puts "approved_cells: kit $kit"

# Read each corner's Liberty
foreach corner $corners {
    set path [file join $kit lib $prefix$corner.lib]
    puts "approved_cells: reading $path"
    set liberty($corner) [scan_liberty $path]
}
set reference [lindex $corners 0]
foreach corner $corners {
    set names [lsort [dict keys $liberty($corner)]]
    if {$names ne [lsort [dict keys $liberty($reference)]]} {
        fail "$corner and $reference list different cells"
    }
}

# Read the cell LEFs
set cell_lef [file join $kit lef sky130_fd_sc_hd.lef]
set extra_lef [file join $kit lef sky130_ef_sc_hd.lef]
set lef_cells [lef_macros $cell_lef]
set extra_cells [lef_macros $extra_lef]

# Every cell of the kit, Liberty and LEF together
set all_cells [lsort -unique [concat [dict keys $liberty($reference)] $lef_cells $extra_cells]]
puts "approved_cells: [llength $all_cells] cells in the kit"

# Apply the rules; a cell may fall under several
set rules {drive mux4 a2111_o2111 latch delay foreign}
foreach rule $rules { set count($rule) 0 }
set banned [dict create]
foreach cell $all_cells {
    set reasons {}
    if {![string match $prefix* $cell]} {
        lappend reasons foreign
    }
    set short [short_name $cell]
    if {[regexp {_(12|16)$} $cell]} { lappend reasons drive }
    if {[string match mux4_* $short]} { lappend reasons mux4 }
    if {[regexp {^(a2111|o2111)} $short]} { lappend reasons a2111_o2111 }
    if {[dict exists $liberty($reference) $cell]} {
        set groups [dict get $liberty($reference) $cell]
        set stores_level [expr {[dict get $groups latch] || [dict get $groups statetable]}]
        if {$stores_level && ![dict get $groups clock_gate]} { lappend reasons latch }
    }
    if {[string match *dly* $short] && $short ne "dlygate4sd3_1"} { lappend reasons delay }
    if {[llength $reasons]} {
        dict set banned $cell $reasons
        foreach rule $reasons { incr count($rule) }
    }
}

# Cross-check the latch rule against the names
foreach cell $all_cells {
    set short [short_name $cell]
    set named_latch [regexp {^(dl[xr]|sdlx|lpflow_inputisolatch)} $short]
    set found_latch [expr {[dict exists $banned $cell] && "latch" in [dict get $banned $cell]}]
    if {$named_latch != $found_latch} { fail "latch rule and name disagree on $cell" }
}
foreach gate {dlclkp_1 dlclkp_2 dlclkp_4 sdlclkp_1 sdlclkp_2 sdlclkp_4 dlygate4sd3_1} {
    if {[dict exists $banned $prefix$gate]} { fail "$prefix$gate must stay approved" }
}
foreach cell {buf_12 clkbuf_16 decap_12 mux4_1 a2111o_1 o2111ai_1 dlxtp_1 dlygate4sd1_1 clkdlybuf4s50_1} {
    if {![dict exists $banned $prefix$cell]} { fail "$prefix$cell must be banned" }
}

# Write the lists
set approved [lmap cell $all_cells { expr {[dict exists $banned $cell] ? [continue] : $cell} }]
write_text [file join $output approved.txt] "[join $approved \n]\n"
set lines {}
dict for {cell reasons} $banned { lappend lines [format "%-44s %s" $cell [join $reasons ,]] }
write_text [file join $output banned.txt] "[join $lines \n]\n"

# Reduce the banned list to patterns: a whole family where no size of it is approved
proc family {cell} { regsub {_[0-9]+$} $cell {} }
set patterns {}
foreach cell [dict keys $banned] {
    set members [lsearch -all -inline -glob $all_cells "[family $cell]_*"]
    set members [lsearch -all -inline -regexp $members "^[family $cell]_\[0-9\]+$"]
    set whole 1
    foreach member $members { if {![dict exists $banned $member]} { set whole 0 } }
    lappend patterns [expr {$whole ? "[family $cell]_*" : $cell}]
}
set patterns [lsort -unique $patterns]
set patterns [lmap pattern $patterns {
    set covered 0
    foreach other $patterns {
        if {$other ne $pattern && [string match $other $pattern]} { set covered 1 }
    }
    expr {$covered ? [continue] : $pattern}
}]
foreach cell $all_cells {
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $cell]} { set matched 1 } }
    if {$matched != [dict exists $banned $cell]} { fail "don't-use patterns and banned list disagree on $cell" }
}
write_text [file join $output dont_use.txt] "[join $patterns \n]\n"

# Liberty copies without the banned cells
foreach corner $corners {
    set source [file join $kit lib $prefix$corner.lib]
    set target [file join $output $prefix$corner.lib]
    set removed [filter_liberty $source $target $banned]
    set left [scan_liberty $target]
    foreach cell [dict keys $left] {
        if {[dict exists $banned $cell]} { fail "$cell is still in $target" }
    }
    set expected [expr {[dict size $liberty($corner)] - $removed}]
    if {[dict size $left] != $expected} { fail "$target has [dict size $left] cells, expected $expected" }
    puts "approved_cells: wrote $target ([dict size $left] cells, $removed removed)"
}

# Cell LEF copy without the banned macros
set target [file join $output sky130_fd_sc_hd.lef]
set removed [filter_lef $cell_lef $target $banned]
foreach cell [lef_macros $target] {
    if {[dict exists $banned $cell]} { fail "$cell is still in $target" }
}
puts "approved_cells: wrote $target ([llength [lef_macros $target]] macros, $removed removed)"

# Drop the gate area that the kit's LEF gives the diode's own pin
# The diode has no gate. With that area counted, the router's repair saw a
# diode as lowering a net's ratio, and left nets that fail the antenna rule
# once the diode is counted by its diffusion alone.
set lines {}
set dropped 0
set macro ""
foreach line [split [read_text $target] \n] {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    if {[string match ${prefix}diode_* $macro] && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        incr dropped
        continue
    }
    lappend lines $line
}
if {!$dropped} { fail "no antenna gate area on a diode in $target" }
write_text $target [join $lines \n]
puts "approved_cells: dropped the gate area of $dropped diode pins in $target"

# SRAM Liberty copy without the input slew limit that no approved cell meets
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set source [file join $sram_kit lib ${sram}_TT_1p8V_25C.lib]
set lines {}
set removed 0
set depth 0
set input_group 0
foreach line [split [read_text $source] \n] {
    if {[regexp {^\s*direction\s*:\s*input\s*;} $line]} { set input_group $depth }
    if {$input_group && [regexp {^\s*max_transition\s*:} $line]} {
        incr removed
        continue
    }
    lappend lines $line
    incr depth [depth_change $line]
    if {$depth < $input_group} { set input_group 0 }
}
if {!$removed} { fail "no max_transition on an input of $source" }
write_text [file join $output ${sram}_TT_1p8V_25C.lib] [join $lines \n]
puts "approved_cells: wrote [file join $output ${sram}_TT_1p8V_25C.lib] ($removed input slew limits removed)"

# SRAM LEF copy with antenna gate area on every input
set source [file join $sram_kit lef $sram.lef]
set lines {}
set added 0
foreach line [split [read_text $source] \n] {
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
        lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
if {!$added} { fail "no input pin in $source" }
write_text [file join $output $sram.lef] [join $lines \n]
puts "approved_cells: wrote [file join $output $sram.lef] (antenna gate area on $added inputs)"

# Summary
set summary {}
lappend summary [format "%-28s %5d" "cells in the kit" [llength $all_cells]]
lappend summary [format "%-28s %5d" approved [llength $approved]]
lappend summary [format "%-28s %5d" banned [dict size $banned]]
foreach {rule label} {
    drive       "  drive 12 or 16"
    mux4        "  mux4"
    a2111_o2111 "  a2111 and o2111"
    latch       "  latch (Liberty)"
    delay       "  delay cell"
    foreign    "  not sky130_fd_sc_hd"
} {
    lappend summary [format "%-28s %5d" $label $count($rule)]
}
lappend summary [format "%-28s %5d" "don't-use patterns" [llength $patterns]]
write_text [file join $output summary.txt] "[join $summary \n]\n"
puts [join $summary \n]

# Print the removed cells by rule
# A cell that falls under two rules is listed under each. Cells outside
# sky130_fd_sc_hd keep their library prefix.
foreach {rule label} {
    drive       "drive 12 or 16"
    mux4        "mux4"
    a2111_o2111 "a2111 and o2111"
    latch       "latch (Liberty)"
    delay       "delay cell"
    foreign     "not sky130_fd_sc_hd"
} {
    set names {}
    dict for {cell reasons} $banned {
        if {$rule in $reasons} { lappend names [string map [list $prefix {}] $cell] }
    }
    puts "approved_cells: removed by rule $label ([llength $names]): [join [lsort $names] {, }]"
}
puts "approved_cells: PASS"
