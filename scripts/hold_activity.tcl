# idle switching of the nets that hold repair delayed, on both levels linked flat with their final parasitics
# usage: layout tool scripts/hold_activity.tcl, with the POWER_* settings of the idle window that tools/sim.mk
# passes and HOLD_REPORT

set parts {u_part0 u_part1 u_part2 u_part3}
source [file join [file dirname [file normalize [info script]]] power_window.tcl]
read_chip_flat hold_activity $parts
read_window idle $::env(POWER_SCOPE)
if {[llength $failures]} { error "hold_activity: [join $failures {; }]" }

# repair names its hold cells hold<number>; one partition copy stands for the four
set cells [concat [get_cells -quiet hold*] [get_cells -quiet u_part0/hold*]]
if {![llength $cells]} { error "hold_activity: no hold cells" }

# power of each hold cell, from the report's rows
with_output_to_variable rows { report_power -instances $cells -digits 4 }
set total 0.0
set counted 0
foreach line [split $rows \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(u_part0/)?hold\S*$} $line -> power]} {
        set total [expr {$total + $power}]
        incr counted
    }
}
if {$counted != [llength $cells]} { error "hold_activity: $counted power rows for [llength $cells] hold cells" }

set out [open $::env(HOLD_REPORT) w]
set switching 0
foreach cell $cells {
    set input [get_pins -of_objects $cell -filter "direction==input"]
    lassign [get_property $input activity] rate duty origin
    if {$origin eq "unknown"} { error "hold_activity: no activity at [get_full_name $input]" }
    if {$rate > 0} {
        incr switching
        puts $out [format "switching %-24s %-22s %10.3f M/s  %s" [get_full_name $cell] [get_property $cell ref_name] \
            [expr {$rate / 1e6}] [get_full_name [get_nets -of_objects $input]]]
    }
}
puts $out [format "hold cells %d (top and u_part0), %d on nets that switch in the window, %.3f uW in all" \
    [llength $cells] $switching [expr {$total * 1e6}]]
close $out
