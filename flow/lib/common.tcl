# settings common to every stage; make passes the level and its files in the environment

set level $::env(FLOW_LEVEL)
set top $::env(FLOW_TOP)
set results $::env(FLOW_RESULTS)
set macros $::env(FLOW_MACROS)
set flow_lib [file dirname [file normalize [info script]]]

set_thread_count $::env(FLOW_THREADS)

proc macro_lef {name} { return $::env(SRAM)/lef/$name.lef }
proc macro_lib {name corner} {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
    return $::env(SRAM)/lib/${name}_$suffix.lib
}

# Libraries at both corners by default, since setup is judged at slow and hold at slow and fast. A session
# that writes a timing view loads one corner alone.
proc read_libraries {{corners {slow fast}}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach macro $::macros { read_lef [macro_lef $macro] }
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$where $::env(SC_LIB_[string toupper $corner])
        foreach macro $::macros { read_liberty {*}$where [macro_lib $macro $corner] }
    }
}

proc read_constraints {{sdc ""}} {
    read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
    source $::env(PLATFORM)/setRC.tcl
}

# A level can name modes whose clocking its own constraints do not show in hold_modes, and the hold margin
# to keep there in mode_hold_margin. Their hold is repaired in a mode of their own, from the mode's
# constraints (constraints/LEVEL.MODE.sdc, as make names them). The session's timing then stays in the last
# of them, so a stage does this after its own repairs and reports. Returns whether there was any such mode.
proc repair_mode_hold {parasitics} {
    if {![info exists ::hold_modes]} { return 0 }
    foreach mode $::hold_modes {
        read_sdc -mode $mode constraints/$::level.$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
        estimate_parasitics $parasitics
        puts "hold in mode $mode: [format %.3f [worst_slack -min -corner fast]] ns at fast before repair"
        repair_timing -hold -hold_margin $::mode_hold_margin
        puts "hold in mode $mode: [format %.3f [worst_slack -min -corner fast]] ns at fast after repair"
    }
    return 1
}

proc load_stage {stage {corners {slow fast}} {sdc ""}} {
    read_libraries $corners
    read_db $::results/$stage.odb
    read_constraints $sdc
}

# every stage leaves a database and a DEF of it, since the sign-off tools read DEF
proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    write_verilog $::results/$stage.v
}

proc report_stage {stage} {
    set file $::results/reports/$stage.rpt
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out "setup_wns_slow [format %.3f [worst_slack -max -corner slow]]"
    puts $out "setup_tns_slow [format %.3f [total_negative_slack -max -corner slow]]"
    puts $out "hold_wns_slow [format %.3f [worst_slack -min -corner slow]]"
    puts $out "hold_wns_fast [format %.3f [worst_slack -min -corner fast]]"
    puts $out "hold_tns_fast [format %.3f [total_negative_slack -min -corner fast]]"
    with_output_to_variable area { report_design_area }
    puts $out [string trim $area]
    close $out
}
