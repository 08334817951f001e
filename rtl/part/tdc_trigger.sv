module tdc_trigger (
    input  logic             clk,
    input  logic             fall_clk,
    input  logic             capture_clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             trig,
    input  logic [16:0]      count,
    output logic [3:0][17:0] trigger_time,
    output logic [3:0]       trigger_valid,
    output logic             wake,
    output logic             fall_wake,
    output logic             active,
    input  logic             settling
);

    logic       edge_seen;
    logic       level;
    logic       half;
    logic       changing;
    logic       rising;
    logic [1:0] slot;
    logic [3:0] expired;
    logic       store_clk;
    logic [3:0] expiring;

    tdc_edge_sampler u_sampler (
        .clk           (clk),
        .fall_clk      (fall_clk),
        .sample_clk    (capture_clk),
        .rst_n         (rst_n),
        .pin           (trig),
        .edge_seen     (edge_seen),
        .level         (level),
        .half          (half),
        .changing      (changing),
        .fall_changing (fall_wake),
        .masked        (1'b0),
        .realign       (settling)
    );

    assign rising = edge_seen & level;

    // a trigger expires once the count is 2^17 half cycles past it
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            expired[i] = ({count, 1'b0} - trigger_time[i]) >= 18'h20000;
            expiring[i] = expired[i] & trigger_valid[i];
        end
    end

    // the count must reach this unit at a rising trigger and while any slot is valid
    assign active = rising | (|trigger_valid);

    // slots and valid bits change only at a rising trigger or an expiry, when the capture branch is open
    assign wake = changing | (|expiring);

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 2'd0;
            trigger_valid <= 4'd0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (rising && slot == 2'(i)) begin
                    trigger_valid[i] <= 1'b1;
                end else if (expired[i]) begin
                    trigger_valid[i] <= 1'b0;
                end
            end
            if (rising) begin
                slot <= slot + 2'd1;
            end
        end
    end

    clock_gate u_store_gate (
        .clk         (capture_clk),
        .enable      (rising),
        .test_enable (test_mode),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        if (rising) begin
            trigger_time[slot] <= {count, half};
        end
    end

endmodule
