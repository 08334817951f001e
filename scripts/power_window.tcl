# shared by the partition's and the chip's power comparisons: report lines, and the activity of one window

set failures {}
set lines {}
proc note {text} {
    puts $text
    lappend ::lines $text
}

# The SAIF's duration must be the window's, or the run did not end where the window does.
proc saif_duration_ns {path} {
    set file [open $path]
    set head [read $file 4096]
    close $file
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $head -> count unit] || ![regexp {\(DURATION\s+(\d+)\)} $head -> ticks]} {
        return -1
    }
    set scale [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
    return [expr {$ticks * $count * $scale}]
}

# reads the window's activity under scope and returns the share of pins that it annotates, in percent
proc read_window {window scope} {
    set name [string toupper $window]
    set saif $::env(POWER_${name}_SAIF)
    set length_ns [expr {$::env(POWER_${name}_TO_NS) - $::env(POWER_${name}_FROM_NS)}]
    set duration_ns [saif_duration_ns $saif]
    if {abs($duration_ns - $length_ns) > 1.0} {
        lappend ::failures "$window: activity covers $duration_ns ns, the window $length_ns ns"
    }

    read_saif -scope $scope $saif
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        lappend ::failures "$window: no annotation count"
        set annotated 0
        set missing 1
    }
    set annotated_pct [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$annotated_pct < 95.0} {
        lappend ::failures "$window: activity on [format %.1f $annotated_pct]% of the pins, below 95%"
    }
    return $annotated_pct
}

# both levels linked flat at the typical corner with their final parasitics, the partition in four copies
proc read_chip_flat {script parts} {
    read_liberty $::env(SC_LIB_TYP)
    read_liberty $::env(IO_LIB_TYP)
    foreach macro $::env(POWER_MACROS) {
        read_liberty $::env(SRAM)/lib/${macro}_typ_1p20V_25C.lib
    }
    read_verilog $::env(POWER_PART_NETLIST)
    read_verilog $::env(POWER_CHIP_NETLIST)
    if {![link_design ixora_tdc]} { error "$script: ixora_tdc did not link" }
    read_sdc $::env(POWER_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(POWER_CHIP_SPEF)
    foreach part $parts {
        if {[get_cells -quiet $part] eq ""} { error "$script: no partition copy $part" }
        read_spef -path $part $::env(POWER_PART_SPEF)
    }
}
