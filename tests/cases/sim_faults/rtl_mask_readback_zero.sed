# file rtl/part/tdc_control.sv
s/^            value = tube_mask;$/            value = 16'd0;/
