tb/ixora_pins.sv
tb/model/ixora_model_pkg.sv
tb/ixora_tdc_tb.sv
