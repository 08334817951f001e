# idle switching of the nets that hold repair delayed, on both levels linked flat with their final parasitics
# usage: layout tool scripts/hold_activity.tcl, with the HOLD_* settings in the environment

read_liberty $::env(SC_LIB_TYP)
read_liberty $::env(IO_LIB_TYP)
foreach macro $::env(HOLD_MACROS) { read_liberty $::env(SRAM)/lib/${macro}_typ_1p20V_25C.lib }
read_verilog $::env(HOLD_PART_NETLIST)
read_verilog $::env(HOLD_CHIP_NETLIST)
if {![link_design ixora_tdc]} { error "hold_activity: ixora_tdc did not link" }
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_CHIP_SPEF)
foreach part {u_part0 u_part1 u_part2 u_part3} { read_spef -path $part $::env(HOLD_PART_SPEF) }
read_saif -scope $::env(HOLD_SCOPE) $::env(HOLD_SAIF)

# repair names its hold cells hold<number>; one partition copy stands for the four
set cells [concat [get_cells -quiet hold*] [get_cells -quiet u_part0/hold*]]
if {![llength $cells]} { error "hold_activity: no hold cells" }
# power of each hold cell, from the report's rows
with_output_to_variable rows { report_power -instances $cells -digits 4 }
set total 0.0
set counted 0
foreach line [split $rows \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+hold\S*$} $line -> power] || [regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+u_part0/hold\S*$} $line -> power]} {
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
