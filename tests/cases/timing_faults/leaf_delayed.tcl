# one leaf clock buffer of the partition swapped for a delay cell, which makes its registers late
set handle [open $::env(FAULT_INPUT)]
set text [read $handle]
close $handle
if {![regsub {sg13g2_buf_\d+ clkbuf_leaf_31_clk \(} $text {sg13g2_dlygate4sd3_1 clkbuf_leaf_31_clk (} text]} {
    error "leaf_delayed: no clkbuf_leaf_31_clk in $::env(FAULT_INPUT)"
}
set handle [open $::env(FAULT_OUTPUT) w]
puts -nonewline $handle $text
close $handle
