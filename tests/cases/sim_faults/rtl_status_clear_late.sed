# file rtl/top/top_regfile.sv
s/^    assign stop_seen_clear = \(.*\);$/    logic stop_clear_late_q;\n    always_ff @(posedge clk or negedge rst_n) if (!rst_n) stop_clear_late_q <= 1'b0; else stop_clear_late_q <= \1;\n    assign stop_seen_clear = stop_clear_late_q;/
