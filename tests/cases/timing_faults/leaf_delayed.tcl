# the first leaf clock buffer behind the inverter of the falling-edge samplers, whose sinks are the latest of
# the partition, swapped for a delay cell, which makes them later still
set handle [open $::env(FAULT_INPUT)]
set text [read $handle]
close $handle
if {![regsub {sg13g2_buf_\d+ (clkbuf_leaf_\d+__\d+_) \(} $text {sg13g2_dlygate4sd3_1 \1 (} text]} {
    error "leaf_delayed: no leaf clock buffer behind an inverted clock in $::env(FAULT_INPUT)"
}
set handle [open $::env(FAULT_OUTPUT) w]
puts -nonewline $handle $text
close $handle
