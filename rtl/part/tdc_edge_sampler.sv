module tdc_edge_sampler (
    input  logic clk,
    input  logic sample_clk,
    input  logic rst_n,
    input  logic pin,
    output logic edge_seen,
    output logic level,
    output logic half,
    output logic changing
);

    logic rise_sample;
    logic fall_sample;
    logic rise_delayed;
    logic fall_held;
    logic level_q;

    sync_2ff u_rise_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pin),
        .q     (rise_sample)
    );

    sync_2ff_neg u_fall_sync (
        .clk (clk),
        .d   (pin),
        .q   (fall_sample)
    );

    // The rising sample waits one cycle, so that each flop pair holds the rising and then the falling sample
    // of the same clock period. All three follow on the capture branch, which is open whenever any of them
    // would change, so that only the synchronizers run in idle. The falling sample's change reaches the
    // branch's gate enable in half a cycle.
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_held <= 1'b0;
            rise_delayed <= 1'b0;
            level_q <= 1'b0;
        end else begin
            fall_held <= fall_sample;
            rise_delayed <= rise_sample;
            level_q <= fall_held;
        end
    end

    assign changing = (rise_sample ^ rise_delayed) | (fall_sample ^ fall_held) | (fall_held ^ level_q);

    // behind the gate the falling sample still moves on every rising edge, as it did on the ungated clock
    fall_held_follows: assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) |-> fall_held == $past(fall_sample));

    // edge detect
    assign edge_seen = fall_held ^ level_q;
    assign level = fall_held;
    assign half = ~(rise_delayed ^ level_q);

endmodule
