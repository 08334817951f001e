module tdc_edge_sampler (
    input  logic clk,
    input  logic fall_clk,
    input  logic sample_clk,
    input  logic rst_n,
    input  logic pin,
    output logic edge_seen,
    output logic level,
    output logic half,
    output logic changing,
    output logic fall_changing,
    input  logic masked,
    input  logic realign
);

    logic rise_sample;
    logic fall_sample;
    logic rise_delayed;
    logic fall_held;
    logic level_q;
    logic hold;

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

    // A masked tube's falling-sample flop holds, and the level flop comes to equal it, so no edge of the tube
    // is seen. In the cycle after a mask write both load the falling sample, so that neither a mask nor an
    // unmask makes up an edge.
    assign hold = masked & ~realign;

    // The rising sample waits one cycle, so that each flop pair holds the rising and then the falling sample
    // of the same clock period. The flop that takes the falling sample to the rising edge follows on a branch
    // of its own, open whenever the falling sample differs from it, and the other two on the capture branch,
    // open whenever either would change, so that only the synchronizers run in idle. The falling sample
    // reaches its branch's gate enable in half a cycle, and that gate stands beside the synchronizers.
    always_ff @(posedge fall_clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_held <= 1'b0;
        end else begin
            fall_held <= hold ? fall_held : fall_sample;
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            rise_delayed <= 1'b0;
            level_q <= 1'b0;
        end else begin
            rise_delayed <= rise_sample;
            level_q <= realign ? fall_sample : fall_held;
        end
    end

    assign fall_changing = fall_sample ^ fall_held;
    assign changing = (rise_sample ^ rise_delayed) | (fall_held ^ level_q);

    // behind its gate the falling sample's flop still moves on every rising edge, as it did on the ungated clock,
    // while its tube is not masked and in a realign cycle
    fall_held_follows: assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) && (!$past(masked) || $past(realign)) |-> fall_held == $past(fall_sample));

    // after a mask write the edge flops of a tube that it concerns agree, and a masked tube's stay so
    realigned: assert property (@(posedge clk) disable iff (!rst_n)
        $past(realign) |-> level_q == fall_held);
    masked_still: assert property (@(posedge clk) disable iff (!rst_n)
        $past(masked) && masked && !$past(realign) |-> $stable(fall_held));

    // edge detect
    assign edge_seen = fall_held ^ level_q;
    assign level = fall_held;
    assign half = ~(rise_delayed ^ level_q);

endmodule
