module sync_2ff_neg (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage1;

    // falling-edge sampler, no reset, so the half-cycle path ends at a rising-edge flop only
    always_ff @(negedge clk) begin
        stage1 <= d;
        q <= stage1;
    end

endmodule
