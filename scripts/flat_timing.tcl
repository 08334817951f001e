# Setup and hold of a level timed flat, with every partition copy linked in from its own netlist and SPEF,
# for one mode and corner a session.
set script_name flat_timing
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set path_count [expr {[info exists ::env(TIMING_PATH_COUNT)] ? $::env(TIMING_PATH_COUNT) : 5}]

proc slack_figure {slack} {
    if {![string is double -strict $slack] || abs($slack) > 1e29} { return "" }
    return [format %.3f $slack]
}

# slack
foreach {check delay} {setup max hold min} {
    set name ${check}_${mode}_$corner
    set wns [slack_figure [worst_slack -$delay]]
    if {$wns eq ""} {
        item FAIL $name "no timed path"
        continue
    }
    set tns [format %.3f [total_negative_slack -$delay]]
    set failing [llength [find_timing_paths -path_delay $delay -slack_max -1e-6 -group_path_count 100000 -endpoint_path_count 1]]
    judge [expr {$wns >= 0}] $name "wns $wns ns, tns $tns ns, $failing failing endpoints"
}

# paths across a partition's edge
# A path crosses when it passes a pin of a partition copy, so these are the paths that neither level's own
# timing sees whole.
set boundary {}
foreach part $parts {
    foreach pin [get_pins -quiet $part/*] {
        if {[get_property $pin is_clock] ne "1"} { lappend boundary $pin }
    }
}
if {[llength $parts] && ![llength $boundary]} { error "flat_timing: no boundary pins on [join $parts {, }]" }
proc owner {pin} {
    set name [get_full_name $pin]
    foreach part $::parts { if {[string match $part/* $name]} { return $part } }
    return top
}
foreach {check delay} {setup max hold min} {
    if {![llength $boundary]} break
    set name crossing_${check}_${mode}_$corner
    set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        item FAIL $name "no timed path crosses a partition edge"
        continue
    }
    set ends [lsort -real -increasing -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
    set worst [lindex $ends 0]
    set slack [format %.3f [get_property $worst slack]]
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    judge [expr {$slack >= 0}] $name "worst $slack ns, [owner $start] to [owner $end], [llength $ends] endpoints"
    foreach path [lrange $ends 0 [expr {$path_count - 1}]] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts [format "     %-8s %8.3f  %s (%s) -> %s (%s)" $check [get_property $path slack] \
            [get_full_name $start] [get_name [get_property $path startpoint_clock]] \
            [get_full_name $end] [get_name [get_property $path endpoint_clock]]]
    }
}

if {[info exists ::env(TIMING_REPORTS)]} {
    set name $::env(TIMING_REPORTS)/flat_${mode}_$corner
    file mkdir [file dirname $name]
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap} > $name.setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap} > $name.hold.rpt
    if {[llength $boundary]} {
        report_checks -path_delay max -through $boundary -group_path_count 20 -sort_by_slack > $name.crossing_setup.rpt
        report_checks -path_delay min -through $boundary -group_path_count 20 -sort_by_slack > $name.crossing_hold.rpt
    }
}
finish
