# a clock-path slew limit below what any buffer of the tree gives
set handle [open $::env(FAULT_INPUT)]
set text [read $handle]
close $handle
set handle [open $::env(FAULT_OUTPUT) w]
puts $handle $text
puts $handle "set_max_transition -clock_path 0.02 \[get_clocks clk_core\]"
close $handle
