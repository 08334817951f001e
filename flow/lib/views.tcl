# views of a placed block for the level above: one session a corner, so that each view keeps its own
# clock-to-output, from constraints without driving cells, which the model would count into every arc
source [file join [file dirname [info script]] common.tcl]

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
load_stage $stage $corner $::env(VIEW_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {[file exists $results/${stage}_$corner.spef]} {
    read_spef $results/${stage}_$corner.spef
} elseif {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

file mkdir $results/views
write_timing_model -library_name ${top}_$corner $results/views/${top}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $results/views/$top.lef }
