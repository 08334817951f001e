source [file join [file dirname [info script]] common.tcl]
source flow/$level/setup.tcl

set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]

# fill
# Plain fill cells only, placed before the router so that it sees them. The kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1
check_antennas -report_file $results/reports/route_antennas.rpt
check_wiring

save_stage route
