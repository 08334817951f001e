# idle against sustained standard-cell power of the whole chip, from the activity of both bench windows
# usage: layout tool scripts/chip_power.tcl, with the POWER_* settings that tools/sim.mk passes

set limit_pct $::env(POWER_LIMIT_PCT)
set scope $::env(POWER_SCOPE)
set parts {u_part0 u_part1 u_part2 u_part3}

source [file join [file dirname [file normalize [info script]]] power_window.tcl]
read_chip_flat chip_power $parts

# owner, branch and kind of every standard cell, written by power_groups.py
set groups {}
set file [open $::env(POWER_GROUPS)]
while {[gets $file line] >= 0} {
    lassign $line name owner branch kind
    dict set groups $name [list $owner $branch $kind]
}
close $file

proc add {window table key value} {
    set old 0.0
    if {[dict exists $::sums $window $table $key]} { set old [dict get $::sums $window $table $key] }
    dict set ::sums $window $table $key [expr {$old + $value}]
}

set cells [get_cells -hierarchical *]
set sums {}
set totals {}
foreach window {sustained idle} {
    set name [string toupper $window]
    set annotated_pct [read_window $window $scope]

    # groups of design_power: total, sequential, combinational, clock, macro, pad; four values each
    set power [sta::design_power [sta::cmd_corner]]
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    dict set totals $window [list [expr {$total - $macro - $pad}] $macro $pad]

    # every listed cell, summed by owner and by branch and kind
    set listed 0.0
    foreach cell $cells {
        set path [string map {\\ {}} [get_full_name $cell]]
        if {![dict exists $groups $path]} { continue }
        lassign [dict get $groups $path] owner branch kind
        if {$kind in {macro pad}} { continue }
        set value [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]
        add $window owner $owner $value
        add $window branch "$branch $kind" $value
        set listed [expr {$listed + $value}]
    }
    dict set sums $window listed $listed
    note [format "%-9s %8.0f to %8.0f ns  cells %7.3f mW  macros %.3f mW  pads %.3f mW  listed cells %.3f mW  pins with activity %.1f%%" \
        $window $::env(POWER_${name}_FROM_NS) $::env(POWER_${name}_TO_NS) [expr {($total - $macro - $pad) * 1e3}] \
        [expr {$macro * 1e3}] [expr {$pad * 1e3}] [expr {$listed * 1e3}] $annotated_pct]
}

# A cell left out of the groups (fill, decap, antenna diodes) may hold no more than leakage.
foreach window {sustained idle} {
    set cells_mw [expr {[lindex [dict get $totals $window] 0] * 1e3}]
    set listed_mw [expr {[dict get $sums $window listed] * 1e3}]
    if {abs($cells_mw - $listed_mw) > 0.01 * $cells_mw} {
        lappend failures [format "%s: listed cells %.3f mW against %.3f mW for all cells" $window $listed_mw $cells_mw]
    }
}

proc table {title table} {
    note ""
    note [format "%-30s %10s %10s" $title "idle mW" "sust. mW"]
    set keys [lsort -unique [concat [dict keys [dict get $::sums idle $table]] [dict keys [dict get $::sums sustained $table]]]]
    foreach key $keys {
        set values {}
        foreach window {idle sustained} {
            lappend values [expr {[dict exists $::sums $window $table $key] ? [dict get $::sums $window $table $key] * 1e3 : 0.0}]
        }
        note [format "%-30s %10.3f %10.3f" $key {*}$values]
    }
}
table owner owner
table "branch and kind" branch

set sustained [lindex [dict get $totals sustained] 0]
set idle [lindex [dict get $totals idle] 0]
note ""
if {$sustained <= 0.0} {
    lappend failures "no sustained power"
    set ratio_pct 100.0
} else {
    set ratio_pct [expr {100.0 * $idle / $sustained}]
}
note [format "chip idle/sustained %.1f%% (limit %s%%), %.3f mW against %.3f mW" $ratio_pct $limit_pct [expr {$idle * 1e3}] [expr {$sustained * 1e3}]]
if {$ratio_pct > $limit_pct} {
    lappend failures [format "chip idle is %.1f%% of sustained, above %s%%" $ratio_pct $limit_pct]
}

foreach failure $failures {
    note "FAIL $failure"
}
note "chip power [expr {[llength $failures] ? {FAIL} : {PASS}}]"
set out [open $::env(POWER_REPORT) w]
puts $out [join $lines \n]
close $out
if {[llength $failures]} { exit 1 }
