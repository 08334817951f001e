# the partition's clock root buffer swapped for a delay cell, which makes every copy's clock late
set handle [open $::env(FAULT_INPUT)]
set text [read $handle]
close $handle
if {![regsub {sg13g2_buf_\d+ clkbuf_0_clk \(} $text {sg13g2_dlygate4sd3_1 clkbuf_0_clk (} text]} {
    error "root_delayed: no clkbuf_0_clk in $::env(FAULT_INPUT)"
}
set handle [open $::env(FAULT_OUTPUT) w]
puts -nonewline $handle $text
close $handle
