source [file join [file dirname [info script]] common.tcl]
source flow/$level/setup.tcl

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

check_placement
check_wiring
check_antennas -report_file $results/reports/final_antennas.rpt
detailed_route -check_only -output_drc $results/reports/final_drc.rpt

# Verilog keeps nets and instances in one name space, so a net named like an instance is renamed
# before the netlist is written (the scan lockups' tie cells and their nets).
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} { $net rename ${name}_net }
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $results/final.spef
if {[llength [info procs after_extraction]]} { after_extraction $results/final.spef }
read_spef $results/final.spef
report_stage final
