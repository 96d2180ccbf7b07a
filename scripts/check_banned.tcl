# Banned-cell check

proc fail {message} {
    puts stderr "check_banned: FAIL: $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path] || ![file readable $path]} { fail "cannot read $path" }
    if {[string match *.gz $path]} {
        if {[catch {exec gzip -dc $path} text]} { fail "cannot unpack $path" }
        return $text
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc read_list {path} {
    set names {}
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lappend names [lindex $line 0]
    }
    if {![llength $names]} { fail "$path lists no cell" }
    return $names
}

# Instances of a structural Verilog netlist as {instance cell} pairs; modules it defines are hierarchy
proc netlist_instances {path} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text
    set defined {}
    foreach {- name} [regexp -all -inline {(?:^|[\s;])module\s+(\\\S+|[A-Za-z_][\w$]*)} $text] {
        lappend defined $name
    }
    if {![llength $defined]} { fail "$path holds no module" }
    set keywords {module endmodule input output inout wire reg tri supply0 supply1 assign
        parameter localparam defparam genvar wand wor logic specify endspecify function
        endfunction task endtask initial always generate endgenerate integer real time}
    set found {}
    set inside 0
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            set inside 0
            set statement [string trim $rest]
        }
        if {[regexp {^module\s} $statement]} {
            set inside 1
            continue
        }
        if {!$inside || $statement eq ""} continue
        set pattern {^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(}
        if {![regexp $pattern $statement -> cell instance]} {
            set first [lindex [regexp -inline {^\S+} $statement] 0]
            if {$first in $keywords} continue
            fail "$path: cannot parse '[string range $statement 0 80]'"
        }
        if {$cell in $keywords} continue
        lappend found [list $instance $cell [expr {$cell in $defined}]]
    }
    return $found
}

# Components of a DEF as {instance cell} pairs
proc def_instances {path} {
    set text [read_text $path]
    # Find the section by plain search, since a regular expression over a large DEF is slow
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$start < 0 || $end < 0} {
        fail "$path has no COMPONENTS section"
    }
    set head_end [string first ";" $text $start]
    if {![regexp {^\s*COMPONENTS\s+(\d+)\s*$} [string range $text $start [expr {$head_end - 1}]] -> declared]} {
        fail "$path: cannot parse the COMPONENTS line"
    }
    set body [string range $text [expr {$head_end + 1}] $end]
    set found {}
    foreach statement [split $body \;] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> instance cell]} {
            fail "$path: cannot parse '[string range $statement 0 80]'"
        }
        lappend found [list $instance $cell 0]
    }
    if {[llength $found] != $declared} {
        fail "$path declares $declared components and lists [llength $found]"
    }
    return $found
}

# Family of a cell for the counts, by its name
proc cell_family {cell macro} {
    if {$macro} { return macro }
    regsub {^sky130_(fd|ef)_sc_hd__} $cell {} short
    foreach {family pattern} {
        fill      {^fill_}
        decap     {^(lpflow_)?decap}
        tap       {^tap}
        diode     {^diode_}
        clkbuf    {^clkbuf_}
        clkinv    {^clkinv}
        dlygate   {^(dly|clkdly)}
        buf       {^(buf|bufbuf)_}
        inv       {^(inv|bufinv)_}
        clockgate {^s?dlclkp_}
        flop      {^s?e?df}
        latch     {^s?dl}
        tie       {^conb_}
    } {
        if {[regexp $pattern $short]} { return $family }
    }
    return logic
}

set folder build/lib
set macros {}
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -lib { set folder [lindex $argv [incr index]] }
        -macro { lappend macros [lindex $argv [incr index]] }
        default { lappend files $word }
    }
}
if {![llength $files]} {
    fail "no netlist or DEF named (tclsh scripts/check_banned.tcl \[-lib FOLDER\] \[-macro PATTERN\].. FILE..)"
}
if {![llength $macros]} { set macros {sky130_sram_2kbyte_1rw1r_32x512_8} }

# Load the lists
foreach name [read_list [file join $folder approved.txt]] { set approved($name) 1 }
foreach name [read_list [file join $folder banned.txt]] { set banned($name) 1 }
puts "check_banned: [array size approved] approved and [array size banned] banned cells from $folder"

set offenders {}
set total 0
foreach path $files {
    puts "check_banned: reading $path"
    if {[regexp {\.def(\.gz)?$} $path]} {
        set instances [def_instances $path]
    } elseif {[regexp {\.s?v(\.gz)?$} $path]} {
        set instances [netlist_instances $path]
    } else {
        fail "$path is neither a Verilog netlist nor a DEF"
    }
    array unset usage
    array unset family
    set cells 0
    foreach entry $instances {
        lassign $entry instance cell hierarchy
        if {$hierarchy} continue
        incr cells
        incr usage($cell)
        set macro 0
        foreach pattern $macros { if {[string match $pattern $cell]} { set macro 1 } }
        incr family([cell_family $cell $macro])
        if {[info exists approved($cell)] || $macro} continue
        set reason [expr {[info exists banned($cell)] ? "banned" : "not approved"}]
        lappend offenders [list $path $instance $cell $reason]
    }
    if {!$cells} { fail "$path holds no cell" }
    puts "check_banned: $path: $cells cells of [array size usage] kinds"

    # Print the counts by family
    set counts {}
    foreach name {fill decap tap diode clkbuf clkinv dlygate buf inv clockgate flop latch tie macro logic} {
        if {[info exists family($name)]} { lappend counts "$name $family($name)" }
    }
    puts "check_banned: [file tail $path] by family: [join $counts {, }]"
    incr total $cells
}

if {[llength $offenders]} {
    foreach entry $offenders {
        lassign $entry path instance cell reason
        puts [format "check_banned: %-12s %-40s %s (%s)" $reason $cell $instance [file tail $path]]
    }
    fail "[llength $offenders] instances of cells off the approved list"
}
puts "check_banned: PASS ($total cells in [llength $files] files, none banned)"
