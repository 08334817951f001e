# clock branches of the final layout at the slow corner, alone in its session
source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source flow/$level/setup.tcl
source $flow_lib/clock/branches.tcl

set ::clock_tree_built 1
load_stage final slow
set_propagated_clock [all_clocks]
read_spef $results/final_slow.spef
report_branches $clock_port $results/reports/final_branches.rpt
