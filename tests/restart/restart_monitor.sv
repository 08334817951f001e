// counts, at every start and restart of a partition, the core cycles from the run bit's arrival to capture
// accepting, and to the first edge that it accepts
module restart_monitor (
    input logic        clk,
    input logic        rst_n,
    input logic        run_i,
    input logic        running,
    input logic [15:0] accepted
);

    int     bound = 16;
    longint cycle = 0;
    longint write_cycle;
    bit     run_seen;
    bit     waiting_open;
    bit     waiting_edge;

    initial begin
        if ($value$plusargs("restart_bound=%d", bound)) ;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            run_seen <= 0;
            waiting_open <= 0;
            waiting_edge <= 0;
        end else begin
            run_seen <= run_i;
            if (run_i && !run_seen) begin
                write_cycle <= cycle;
                waiting_open <= 1;
                waiting_edge <= 1;
            end
            if (waiting_open && running) begin
                waiting_open <= 0;
                $display("RESTART %m at %0.1f ns: run bit to capture accepting, %0d of %0d core cycles",
                         $realtime, cycle - write_cycle, bound);
                if (cycle - write_cycle > bound) $display("RESTART FAIL: %m over the bound");
            end
            if (waiting_edge && !waiting_open && accepted != 0) begin
                waiting_edge <= 0;
                $display("RESTART %m at %0.1f ns: run bit to first accepted edge, %0d core cycles",
                         $realtime, cycle - write_cycle);
            end
        end
    end

endmodule

bind tdc_capture restart_monitor u_restart_monitor (
    .clk      (clk),
    .rst_n    (rst_n),
    .run_i    (run_i),
    .running  (running),
    .accepted (accepted)
);
