# The top of a functional ECO: the released top with new partition views, timed in every mode and corner.
# No make rule runs it now.
source flow/lib/common.tcl
source flow/$level/setup.tcl

# released top, new partition views
set start $::env(ECO_START)
read_libraries
read_db $start/final.odb

set partitions [get_cells -filter "ref_name == tdc_part"]
if {[llength $partitions] != 4} { error "eco: [llength $partitions] copies of tdc_part in $start/final.odb, not 4" }
foreach corner {slow fast} {
    set library [get_libs -quiet tdc_part_$corner]
    if {$library eq ""} { error "eco: no view tdc_part_$corner read from $::env(PARTITION_VIEWS)" }
    puts "eco: [llength $partitions] partition copies timed at $corner by [get_property $library filename]"
}

save_stage final

# The top keeps every wire of the release, so the released extraction is its SPEF. It is copied rather than
# linked, so that the ECO's hand-off stays whole if the release is rebuilt.
file copy -force $start/final.spef $results/final.spef

# timing
# Each mode is timed in a scene of its own at each corner, from the libraries read for that corner. The routed
# reports of one mode and corner a session, which sign-off matches, come from flow/lib/timing.tcl afterwards.
set ::clock_tree_built 1
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode constraints/$level.$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_spef -name extracted $results/final.spef
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [lmap library [get_libs *_$corner*] {get_name $library}] \
            -spef extracted
    }
}

file mkdir $results/reports
set summary [open $results/reports/eco_timing.rpt w]
puts $summary [format "%-6s %-5s %-6s %9s %9s %12s" mode corner check wns tns "released wns"]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        set name $results/reports/eco_$scene
        report_checks -scenes $scene -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout slew cap} > $name.setup.rpt
        report_checks -scenes $scene -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout slew cap} > $name.hold.rpt

        set released [dict create]
        set file $start/reports/final_$scene.rpt
        if {[file exists $file]} {
            set handle [open $file]
            foreach line [split [read $handle] \n] {
                if {[llength $line] == 2} { dict set released {*}$line }
            }
            close $handle
        }
        foreach {check delay} {setup max hold min} {
            set wns [format %.3f [worst_slack -scene $scene -$delay]]
            set tns [format %.3f [total_negative_slack -scene $scene -$delay]]
            set before none
            if {[dict exists $released ${check}_wns]} { set before [dict get $released ${check}_wns] }
            set line [format "%-6s %-5s %-6s %9s %9s %12s" $mode $corner $check $wns $tns $before]
            puts $summary $line
            puts "eco: $line"
        }
    }
}
close $summary
