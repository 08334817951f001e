module tdc_arbiter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] request,
    input  logic        allow,
    output logic        grant,
    output logic [3:0]  grant_tube
);

    logic [3:0]  last;
    logic [15:0] above;
    logic [3:0]  above_pick;
    logic [3:0]  any_pick;

    // round robin: the first request above the last grant, else the first one
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            above[i] = request[i] && (4'(i) > last);
        end
        above_pick = 4'd0;
        any_pick = 4'd0;
        for (int i = 15; i >= 0; i--) begin
            if (above[i]) begin
                above_pick = 4'(i);
            end
            if (request[i]) begin
                any_pick = 4'(i);
            end
        end
    end

    assign grant = allow & (|request);
    assign grant_tube = (|above) ? above_pick : any_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 4'd15;
        end else if (grant) begin
            last <= grant_tube;
        end
    end

endmodule
