# clocked sinks by clock gate, for the idle against sustained estimate at synthesis
# usage: layout tool scripts/clocked_sinks.tcl with SINKS_NETLIST, SINKS_TOP, SINKS_LIBS, SINKS_OUT in the environment

foreach lib $::env(SINKS_LIBS) { read_liberty $lib }
read_verilog $::env(SINKS_NETLIST)
link_design $::env(SINKS_TOP)

set gate_master sg13g2_slgcp_1
set single_input {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_*}

# walk from a clock pin back to the first clock gate or to a port; muxes are followed on their first input
proc clock_source {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "undriven" }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} { return "port" }
        set cell [get_cells -of_objects $driver]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {$master eq $::gate_master} { return [get_full_name $cell] }
        set matched 0
        foreach pattern $::single_input {
            if {[string match $pattern $master]} { set matched 1 }
        }
        if {!$matched} { return "other:$master" }
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        set pin [lindex [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} $inputs] 0]
    }
    return "deep"
}

set counts [dict create]
foreach pin [all_registers -clock_pins] {
    dict incr counts [clock_source $pin]
}

set out [open $::env(SINKS_OUT) w]
dict for {key value} $counts {
    puts $out "$key $value"
}
close $out
puts "clocked sinks: [llength [all_registers -clock_pins]] in [dict size $counts] groups"
