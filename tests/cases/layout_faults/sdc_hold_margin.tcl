# a hold uncertainty of 1 ns on the core clock, which the built tree does not meet
set handle [open $::env(FAULT_INPUT)]
set text [read $handle]
close $handle
set handle [open $::env(FAULT_OUTPUT) w]
puts $handle $text
puts $handle {set_clock_uncertainty -hold 1.0 [get_clocks clk]}
close $handle
