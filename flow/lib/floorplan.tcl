source [file join [file dirname [info script]] common.tcl]
source $flow_lib/scan.tcl
source flow/$level/setup.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

source flow/$level/floorplan.tcl

# scan flops in place of plain ones, before any placement
replace_scan_flops

save_stage floorplan
file mkdir $results/reports
report_design_area > $results/reports/floorplan.rpt
