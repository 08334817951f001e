# file rtl/part/tdc_control.sv
s/^            realign <= {16{mask_write}} & (tube_mask | data);$/            realign <= 16'd0;/
