module sync_2ff_neg (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage1;

    // falling-edge sampler without a reset; its output reaches the rising-edge flop behind it and the capture
    // gate's enable in half a cycle
    always_ff @(negedge clk) begin
        stage1 <= d;
        q <= stage1;
    end

endmodule
