source [file join [file dirname [info script]] common.tcl]
source flow/$level/setup.tcl
source flow/$level/eco.tcl

# The operating mode is judged as sign-off judges it, with the scan controls held, since the flow's own
# constraints leave them free for hold repair in shift.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics
# The routed wires are extracted and scaled to the slow and fast RC corners as sign-off reads them, so that
# the repairs see the figures that they are judged by; the factors are the final SPEF's, which make passes.
if {![info exists ::env(FLOW_RC_FACTORS)]} { error "eco: no FLOW_RC_FACTORS for the RC corners" }
proc read_parasitics {} {
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $::results/eco_extracted.spef
    if {[llength [info procs after_extraction]]} { after_extraction $::results/eco_extracted.spef }
    foreach {corner factor} $::env(FLOW_RC_FACTORS) {
        exec python3 flow/lib/rc_corner.py $::results/eco_extracted.spef $::results/eco_$corner.spef $factor
        read_spef -corner $corner $::results/eco_$corner.spef
    }
}
read_parasitics

# Slew, capacitance and fanout violators, pads' own pins left out: their limits lie below any board load,
# and the repairs cannot change a pad.
proc electrical_violators {} {
    set block [ord::get_db_block]
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable report { report_check_types -$check -violators }
        set count 0
        foreach line [split $report \n] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
            set inst [$block findInst [file dirname $pin]]
            if {$inst ne "NULL" && [string match PAD* [[$inst getMaster] getType]]} continue
            incr count
        }
        lappend counts $count
    }
    return $counts
}

proc violations {} {
    list [format %.3f [worst_slack -max -corner slow]] [format %.3f [total_negative_slack -max -corner slow]] \
        [format %.3f [worst_slack -min -corner slow]] [format %.3f [worst_slack -min -corner fast]] \
        {*}[electrical_violators]
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

set figures {setup_wns_slow setup_tns_slow hold_wns_slow hold_wns_fast slew_violations capacitance_violations
    fanout_violations}
set before [violations]
puts "eco: before [join [lmap name $figures value $before { list $name $value }] {, }]"
lassign $before setup_wns setup_tns hold_slow hold_fast slews caps fanouts
set needed [expr {$setup_wns < $eco_setup_margin || $hold_slow < $eco_hold_margin || $hold_fast < $eco_hold_margin
    || $slews + $caps + $fanouts > 0}]

# Only the cells that the repairs add, resize or move lose their wires, and the router takes those nets
# again around the rest of the routed layout.

proc route_touched {places} {
    set block [ord::get_db_block]
    detailed_placement
    check_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::results/reports/eco_drc.rpt -verbose 1
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $::results/reports/eco_drc.rpt -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    check_wiring
    read_parasitics
    return [dict keys $touched]
}

proc start_repairs {} {
    set_routing_layers -signal Metal2-Metal5
    foreach {layers adjustment} $::routing_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
    remove_fillers
    global_route -start_incremental
}

# repairs in the operating mode
set places [cell_places]
set routed {}
if {$needed} {
    start_repairs
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
    set routed [route_touched $places]
} else {
    puts "eco: every figure within its margin, nothing to repair"
}
set after [violations]
puts "eco: after [join [lmap name $figures value $after { list $name $value }] {, }]"

# hold in the level's other modes
# A level that names modes for hold repair (hold_modes) has them judged at the end, one after the other,
# from their own constraints as sign-off reads them; the session's timing then stays in the last of them.
set mode_figures {}
if {[info exists hold_modes]} {
    foreach mode $hold_modes {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode constraints/$level.$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
        read_parasitics
        set mode_before [list [format %.3f [worst_slack -min -corner slow]] [format %.3f [worst_slack -min -corner fast]]]
        puts "eco: hold in mode $mode before, slow [lindex $mode_before 0], fast [lindex $mode_before 1]"
        if {min([lindex $mode_before 0], [lindex $mode_before 1]) < $eco_hold_margin} {
            set mode_places [cell_places]
            start_repairs
            repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
            lappend routed {*}[route_touched $mode_places]
        }
        set mode_after [list [format %.3f [worst_slack -min -corner slow]] [format %.3f [worst_slack -min -corner fast]]]
        puts "eco: hold in mode $mode after, slow [lindex $mode_after 0], fast [lindex $mode_after 1]"
        lappend mode_figures [list ${mode}_hold_wns_slow [lindex $mode_before 0] [lindex $mode_after 0]] \
            [list ${mode}_hold_wns_fast [lindex $mode_before 1] [lindex $mode_after 1]]
    }
}
set touched [lsort -unique $routed]

# what changed
set added {}
set resized {}
set moved {}
set current [cell_places]
dict for {name place} $current {
    if {![dict exists $places $name]} {
        lappend added [list $name [lindex $place 3]]
        continue
    }
    set old [dict get $places $name]
    if {[lindex $old 3] ne [lindex $place 3]} { lappend resized [list $name [lindex $old 3] [lindex $place 3]] }
    if {[lrange $old 0 2] ne [lrange $place 0 2]} { lappend moved $name }
}
set removed [lmap name [dict keys $places] { expr {[dict exists $current $name] ? [continue] : $name} }]

file mkdir $results/reports
set out [open $results/reports/eco.rpt w]
puts $out "margins setup $eco_setup_margin hold $eco_hold_margin"
foreach name $figures old $before new $after { puts $out "$name $old $new" }
foreach item $mode_figures { puts $out [join $item] }
puts $out "cells_added [llength $added]"
puts $out "cells_removed [llength $removed]"
puts $out "cells_resized [llength $resized]"
puts $out "cells_moved [llength $moved]"
puts $out "nets_routed [llength $touched]"
foreach item $added { puts $out "added [join $item]" }
foreach name $removed { puts $out "removed $name" }
foreach item $resized { puts $out "resized [join $item]" }
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"

save_stage eco
