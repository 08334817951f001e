source [file join [file dirname [info script]] common.tcl]
source flow/$level/setup.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# The functional constraints hold the scan controls low only under the sign-off mode's name, since the
# flow leaves them free for hold repair. Set here, the routed reports see the modes as sign-off does.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
load_stage final $corner constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set name $results/reports/final_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout slew cap} > $name.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout slew cap} > $name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $name.electrical.rpt
report_clock_skew > $name.skew.rpt

set out [open $name.rpt w]
puts $out "setup_wns [format %.3f [worst_slack -max]]"
puts $out "setup_tns [format %.3f [total_negative_slack -max]]"
puts $out "hold_wns [format %.3f [worst_slack -min]]"
puts $out "hold_tns [format %.3f [total_negative_slack -min]]"
close $out
