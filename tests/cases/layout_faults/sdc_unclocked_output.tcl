# the output delays of the scan outputs removed
set handle [open $::env(FAULT_INPUT)]
set text [read $handle]
close $handle
if {![regsub { scan_out_o\[\*\]\}\]} $text "\}\]" text]} { error "sdc_unclocked_output: no scan outputs in $::env(FAULT_INPUT)" }
set handle [open $::env(FAULT_OUTPUT) w]
puts -nonewline $handle $text
close $handle
