# One mode and corner of a level, linked flat from netlists: the level's own netlist and SPEF, and for each
# partition copy the partition's netlist and SPEF under its instance path. Sourced by the timing scripts.
source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
source [file join [file dirname [file normalize [info script]]] pending.tcl]

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc $::env(TIMING_SDC)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set stage $::env(TIMING_STAGE)
set parts [expr {[info exists ::env(TIMING_PARTS)] ? $::env(TIMING_PARTS) : ""}]
if {$corner ni {slow fast}} { error "$::script_name: unknown corner $corner" }
foreach file [list $sdc $netlist $spef] {
    if {![file exists $file]} { error "$::script_name: no file $file" }
}
if {[llength $parts]} {
    set part_netlist $::env(TIMING_PART_NETLIST)
    set part_spef $::env(TIMING_PART_SPEF)
    foreach file [list $part_netlist $part_spef] {
        if {![file exists $file]} { error "$::script_name: no file $file" }
    }
}

# Sign-off names the mode in SIGNOFF_MODE, under which the constraints hold the test controls by case analysis.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# items, one line each; pending.tcl keeps the tally
proc item {verdict name figure} {
    puts [format "%-4s %-34s %s" $verdict $name $figure]
    count_verdict $verdict $name
}
proc note {name figure} { puts [format "%-4s %-34s %s" ---- $name $figure] }

# Every judged item may stand unmet while its key (LEVEL.SCRIPT.ITEM) is in the pending list.
proc judge {ok name figure} {
    lassign [listed_verdict $ok $::level.$::script_name.$name $figure] verdict text
    item $verdict $name $text
}
proc finish {} {
    puts [last_line $::script_name]
    exit [expr {$::failures ? 1 : 0}]
}

# Clock-path slew limits are kept as the constraints set them, since the timer gives no way to read them back.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        foreach clock [lindex $values end] { dict lappend ::clock_path_limits [get_name $clock] [lindex $values 0] }
    }
    sdc_set_max_transition {*}$args
}

# libraries, one corner a session as at sign-off
read_liberty $::env(SC_LIB_[string toupper $corner])
foreach macro $macros { read_liberty [macro_lib $macro $corner] }
if {[info exists ::env(IO_LIB_[string toupper $corner])]} { read_liberty $::env(IO_LIB_[string toupper $corner]) }

if {[llength $parts]} { read_verilog $part_netlist }
read_verilog $netlist
if {![link_design $top]} { error "$::script_name: $top did not link" }
foreach part $parts {
    if {[get_cells -quiet $part] eq ""} { error "$::script_name: no partition copy $part in $netlist" }
}

read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $spef
foreach part $parts { read_spef -path $part $part_spef }

# Every net inside a partition copy must take the partition's SPEF, or its path did not match. The top's
# estimate leaves out nets that carry no timed signal, such as those held by case analysis.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "$::script_name: could not read the parasitic annotation report"
}
set part_unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)/} $line -> owner] && $owner in $parts} { incr part_unannotated }
}
set source "$top at stage $stage ($netlist, $spef)"
if {[llength $parts]} { append source ", partition copies [join $parts {, }] ($part_netlist, $part_spef)" }
puts "$::script_name: $mode $corner, $source"
if {$stage ne "final"} {
    puts "$::script_name: $top is not routed yet, so its parasitics are estimated from the placement of stage $stage"
}
note unannotated_drivers "$unannotated without parasitics, $part_unannotated of them inside partition copies"
if {$part_unannotated} { item FAIL partition_parasitics "$part_unannotated drivers inside partition copies have no parasitics" }
