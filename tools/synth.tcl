# gatesyn script; the make include passes every setting through the environment

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_NETLIST]
set report_dir [file dirname $output]

set_thread_count [setting SYNTH_THREADS 4]

# libraries
read_lef -tech [setting TECH_LEF]
read_lef -library [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef -library $lef }
read_liberty [setting SC_LIB_SLOW]
foreach lib [setting MACRO_LIBS_SLOW] { read_liberty $lib }

# pads are placed by the floorplan and must never stand in for a buffer
set_dont_use -quiet [concat sg13g2_IOPad* [setting DONT_USE_CELLS]]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers survive for the register check, with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options {}
foreach parameter [setting SYNTH_PARAMETERS] { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}[setting SYNTH_FILES]
link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize
write_netlist -flat $output

report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 > $report_dir/synth_timing.rpt
report_wns > $report_dir/synth_wns.rpt
