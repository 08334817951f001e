# clock branches: levels, tree cells and latency of each branch of one clock, at one corner
# A branch starts at the clock port or at a clock gate's output and takes every buffer, inverter and delay
# cell behind it up to the next gate. Its sinks are the other clock pins that it reaches. Latency is the late
# arrival of the edge that each sink acts on, less half a period where the branch inverts the clock.

# branch of a clock gate, from its name: the first pattern of branch_names that matches it gives the branch,
# or, where the branch is given as unit, the first part of the gate's name
proc branch_of_gate {name} {
    foreach {pattern branch} $::branch_names {
        if {[string match $pattern $name]} { return [expr {$branch eq "unit" ? [lindex [split $name .] 0] : $branch}] }
    }
    error "branches: clock gate $name belongs to no branch"
}

# appends a value to the list under two keys of a dictionary
proc add_to {name branch key value} {
    upvar $name table
    set old [expr {[dict exists $table $branch $key] ? [dict get $table $branch $key] : {}}]
    dict set table $branch $key [linsert $old end $value]
}

proc clock_branches {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "branches: no net on port $port" }
    set branches [dict create]
    # work: net, branch, level, inverted
    set work [list [list [$bterm getNet] ungated 0 0]]
    set seen {}
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net branch level inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_IOPad* $master]} {
                # a clock pad: its core-side output carries the clock on
                if {[[$iterm getMTerm] getName] ne "pad"} continue
                set out [[$inst findITerm p2c] getNet]
                if {$out ne "NULL"} { lappend work [list $out $branch $level $inverted] }
                continue
            }
            if {[$iterm isOutputSignal] || [string match bondpad* $master]} continue
            if {[string match *lgcp* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                add_to branches $branch gates $name
                set out [[$inst findITerm GCLK] getNet]
                if {$out ne "NULL"} { lappend work [list $out [branch_of_gate $name] 0 $inverted] }
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master -> kind]} {
                if {$name in $seen} continue
                lappend seen $name
                add_to branches $branch cells $master
                set out [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} { lappend work [list $out $branch [expr {$level + 1}] [expr {$inverted ^ ($kind eq "inv")}]] }
            } else {
                set pin "$name/[[$iterm getMTerm] getName]"
                add_to branches $branch sinks [list $pin $level $inverted]
            }
        }
    }
    return $branches
}

# late arrival of the edge that a clock pin acts on, at the session's slow corner
proc sink_arrival {pin inverted} {
    get_property [get_pins $pin] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
}

proc report_branches {port file} {
    set half [expr {[get_property [lindex [all_clocks] 0] period] / 2.0}]
    set out [open $file w]
    puts $out [format "%-10s %6s %6s %6s %6s %9s %9s  %s" branch sinks gates cells levels "lat min" "lat max" "cells by kind"]
    dict for {branch data} [clock_branches $port] {
        set sinks [expr {[dict exists $data sinks] ? [dict get $data sinks] : {}}]
        set cells [expr {[dict exists $data cells] ? [dict get $data cells] : {}}]
        set gates [expr {[dict exists $data gates] ? [llength [dict get $data gates]] : 0}]
        set least ""
        set most ""
        set levels 0
        foreach sink $sinks {
            lassign $sink pin level inverted
            set levels [expr {max($levels, $level)}]
            if {[get_pins -quiet $pin] eq ""} continue
            set arrival [sink_arrival $pin $inverted]
            if {![string is double -strict $arrival]} continue
            if {$least eq "" || $arrival < $least} { set least $arrival }
            if {$most eq "" || $arrival > $most} { set most $arrival }
        }
        set kinds {}
        foreach master [lsort -unique $cells] { lappend kinds "[llength [lsearch -all -exact $cells $master]] [regsub {^sg13g2_} $master {}]" }
        puts $out [format "%-10s %6d %6d %6d %6d %9s %9s  %s" $branch [llength $sinks] $gates [llength $cells] $levels \
            [expr {$least eq "" ? "--" : [format %.3f $least]}] [expr {$most eq "" ? "--" : [format %.3f $most]}] [join $kinds ", "]]
    }
    close $out
}
