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

source [file join [file dirname [file normalize [info script]]] power_window.tcl]

set windows {}
foreach window {sustained idle} {
    set name [string toupper $window]
    set from_ns $::env(POWER_${name}_FROM_NS)
    set to_ns $::env(POWER_${name}_TO_NS)
    set annotated_pct [read_window $window $scope]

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
