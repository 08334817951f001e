source [file join [file dirname [info script]] common.tcl]
set port_buffers 1
source flow/$level/setup.tcl

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# port buffers
# Each switching port gets a buffer of its own beside the pin, so that the top sees one known driver and
# load. Placement and the tree left them out, and the repairs after this keep them. A level whose ports
# are pads turns them off in its setup.
if {$port_buffers} {
    buffer_ports -inputs -outputs
    detailed_placement
    check_placement
}

# layers
# Capacity is cut hardest on the lower layers, where the cells' pins and the rails take tracks away, so
# that the router finds room where the guides say. Each level sets the cuts in its setup.
set_routing_layers -signal Metal2-Metal5
foreach {layers adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layers $adjustment }

# a level's own cells ahead of routing, such as antenna diodes at its macros' pins
if {[llength [info procs before_global_route]]} { before_global_route }

# A level whose global route leaves a few crowded edges for the detailed router to clear says so in its
# setup; the detailed route and the final DRC check then judge the wiring.
set allow [expr {[info exists allow_congestion] && $allow_congestion ? {-allow_congestion} : {}}]
global_route -congestion_iterations 100 -congestion_report_file $results/reports/grt_congestion.rpt -verbose {*}$allow
if {$allow ne ""} {
    set file [open $results/reports/grt_congestion.rpt]
    set crowded [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "global route: $crowded crowded gcell edges left for the detailed router, $congestion_edges_allowed allowed"
    if {$crowded > $congestion_edges_allowed} { error "global route: $crowded crowded gcell edges, over $congestion_edges_allowed" }
}

# repair, only where the routed estimate misses the margin
# Setup reads worse on global routes than once extracted, so the margin is small. Hold keeps the tree
# stage's 0.1 ns, which the SRAMs' inputs need at the slow corner.
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
estimate_parasitics -global_routing
puts "global route: setup [format %.3f [worst_slack -max -corner slow]] ns at slow, hold [format %.3f [worst_slack -min -corner fast]] ns at fast"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
check_antennas -report_file $results/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {fanout} > $results/reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack > $results/reports/grt_hold.rpt
save_stage grt
report_stage grt
