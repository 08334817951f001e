# Wire estimates of the chip's latest placed stage, written as SPEF, for flat timing before the chip is routed.
# The partitions stay macros here, so only the top's own nets are written.
source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
source flow/$level/setup.tcl

set database $::env(TIMING_DATABASE)
set spef $::env(TIMING_TOP_SPEF)
if {![file exists $database]} { error "top_parasitics: no database $database" }

read_libraries slow
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} { error "top_parasitics: no SPEF written to $spef" }
puts "top_parasitics: $database estimated from placement into $spef"
