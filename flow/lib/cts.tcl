source [file join [file dirname [info script]] common.tcl]
source flow/$level/setup.tcl

load_stage place
source flow/$level/clock.tcl
detailed_placement

# port budgets count from the mean arrival once the tree is built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {fanout} > $results/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack > $results/reports/cts_hold.rpt
report_clock_skew > $results/reports/cts_skew.rpt
if {[info exists clock_port]} {
    source $flow_lib/clock/branches.tcl
    report_branches $clock_port $results/reports/cts_branches.rpt
}
report_stage cts

# hold in the modes that the level's own constraints do not show, last, since it leaves the session in them
if {[repair_mode_hold -placement]} {
    detailed_placement
    check_placement
}
save_stage cts
