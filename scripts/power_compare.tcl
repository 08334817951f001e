# idle against sustained standard-cell power of the partition u_part0, from the activity of both bench windows
# usage: layout tool scripts/power_compare.tcl, with the POWER_* settings that tools/sim.mk passes

set limit_pct $::env(POWER_LIMIT_PCT)
set scope $::env(POWER_SCOPE)
set report_file $::env(POWER_REPORT)

# typical corner, as for the sign-off power figure
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(POWER_MACROS) {
    read_lef $::env(SRAM)/lef/$macro.lef
    read_liberty $::env(SRAM)/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $::env(SC_LIB_TYP)
read_db $::env(POWER_DATABASE)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

set failures {}
set lines {}
proc note {text} {
    puts $text
    lappend ::lines $text
}

# The SAIF's duration must be the window's, or the run did not end where the window does.
proc saif_duration_ns {path} {
    set file [open $path]
    set head [read $file 4096]
    close $file
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $head -> count unit] || ![regexp {\(DURATION\s+(\d+)\)} $head -> ticks]} {
        return -1
    }
    set scale [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
    return [expr {$ticks * $count * $scale}]
}

set windows {}
foreach window {sustained idle} {
    set name [string toupper $window]
    set saif $::env(POWER_${name}_SAIF)
    set from_ns $::env(POWER_${name}_FROM_NS)
    set to_ns $::env(POWER_${name}_TO_NS)
    set length_ns [expr {$to_ns - $from_ns}]
    set duration_ns [saif_duration_ns $saif]
    if {abs($duration_ns - $length_ns) > 1.0} {
        lappend failures "$window: activity covers $duration_ns ns, the window $length_ns ns"
    }

    read_saif -scope $scope $saif
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        lappend failures "$window: no annotation count"
        set annotated 0
        set missing 1
    }
    set annotated_pct [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$annotated_pct < 95.0} {
        lappend failures "$window: activity on [format %.1f $annotated_pct]% of the pins, below 95%"
    }

    # groups of design_power: total, sequential, combinational, clock, macro, pad; four values each
    set power [sta::design_power [sta::cmd_corner]]
    set total [lindex $power 3]
    set sequential [lindex $power 7]
    set combinational [lindex $power 11]
    set clock [lindex $power 15]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    set cells [expr {$total - $macro - $pad}]
    dict set windows $window $cells
    note [format "%-9s %8.0f to %8.0f ns  cells %7.3f mW (sequential %.3f, combinational %.3f, clock %.3f)  macros %.3f mW  pins with activity %.1f%%" \
        $window $from_ns $to_ns [expr {$cells * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] \
        [expr {$clock * 1e3}] [expr {$macro * 1e3}] $annotated_pct]
}

set sustained [dict get $windows sustained]
set idle [dict get $windows idle]
if {$sustained <= 0.0} {
    lappend failures "no sustained power"
    set ratio_pct 100.0
} else {
    set ratio_pct [expr {100.0 * $idle / $sustained}]
}
note [format "partition idle/sustained %.1f%% (limit %s%%)" $ratio_pct $limit_pct]
if {$ratio_pct > $limit_pct} {
    lappend failures [format "partition idle is %.1f%% of sustained, above %s%%" $ratio_pct $limit_pct]
}

foreach failure $failures {
    note "FAIL $failure"
}
note "partition power [expr {[llength $failures] ? {FAIL} : {PASS}}]"
set out [open $report_file w]
puts $out [join $lines \n]
close $out
if {[llength $failures]} { exit 1 }
