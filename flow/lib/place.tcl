source [file join [file dirname [info script]] common.tcl]
source $flow_lib/scan.tcl
source flow/$level/setup.tcl

load_stage floorplan

# first placement, then chains by location
global_placement -timing_driven -density $place_density
if {[file exists flow/$level/capture.tcl]} { source flow/$level/capture.tcl }
stitch_scan_chains
global_placement -incremental -timing_driven -density $place_density

# repair at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {fanout} > $results/reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack > $results/reports/place_hold.rpt
save_stage place
report_stage place
