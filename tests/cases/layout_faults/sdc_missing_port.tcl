# an input delay on a port that the design does not have
set handle [open $::env(FAULT_INPUT)]
set text [read $handle]
close $handle
set handle [open $::env(FAULT_OUTPUT) w]
puts $handle $text
puts $handle {set_input_delay -clock clk -max 1.0 [get_ports trigger_i]}
close $handle
