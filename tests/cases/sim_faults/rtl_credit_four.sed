# file rtl/part/tdc_corrector.sv
s/localparam int WORD_SLOTS = 7;/localparam int WORD_SLOTS = 4;/
s/localparam int CODE_SLOTS = 12;/localparam int CODE_SLOTS = 4;/
