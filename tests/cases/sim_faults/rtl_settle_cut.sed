# file rtl/part/tdc_capture.sv
s/assign settling = settle\[1\];/assign settling = 1'b0;/
