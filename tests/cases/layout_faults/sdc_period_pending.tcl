# the same cut period, with the setup items listed as pending
set handle [open $::env(FAULT_INPUT)]
set text [read $handle]
close $handle
if {![regsub {create_clock -name clk -period [0-9.]+} $text {create_clock -name clk -period 2.0} text]} {
    error "sdc_period_pending: no core clock in $::env(FAULT_INPUT)"
}
set handle [open $::env(FAULT_OUTPUT) w]
puts -nonewline $handle $text
close $handle
