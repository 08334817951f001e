module top_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic [3:0]       hit_valid,
    input  logic [3:0][31:0] hit_data,
    output logic [3:0]       hit_ready,
    input  logic             space_ok,
    output logic             offered,
    output logic             write_valid,
    output logic [31:0]      write_data
);

    logic        gated_clk;
    logic [3:0]  ready_q;
    logic [1:0]  last_q;
    logic [3:0]  take;
    logic [3:0]  grant_next;
    logic [1:0]  grant_index;
    logic        grant_found;
    logic [31:0] take_data;

    assign offered = |hit_valid;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n | offered | write_valid),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // ready is a flop, so no path runs from a partition's valid back into a partition
    assign hit_ready = ready_q;
    assign take = ready_q & hit_valid;

    // round robin from the partition after the last grant
    always_comb begin
        grant_next = 4'b0000;
        grant_index = last_q;
        grant_found = 1'b0;
        for (int step = 1; step <= 4; step++) begin
            if (!grant_found && hit_valid[2'(last_q + 2'(step))]) begin
                grant_index = 2'(last_q + 2'(step));
                grant_found = 1'b1;
            end
        end
        if (grant_found && space_ok) begin
            grant_next[grant_index] = 1'b1;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 4'b0000;
            last_q <= 2'd3;
        end else begin
            ready_q <= grant_next;
            if (grant_next != 4'b0000) begin
                last_q <= grant_index;
            end
        end
    end

    // capture
    always_comb begin
        take_data = 32'd0;
        for (int part = 0; part < 4; part++) begin
            take_data = take_data | (hit_data[part] & {32{take[part]}});
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= take != 4'b0000;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (take != 4'b0000) begin
            write_data <= take_data;
        end
    end

    assert property (@(posedge gated_clk) disable iff (!rst_n) $onehot0(ready_q));
    assert property (@(posedge gated_clk) disable iff (!rst_n) (ready_q != 4'b0000) |-> $past(space_ok));
    assert property (@(posedge gated_clk) disable iff (!rst_n) write_valid |-> $past((hit_valid & hit_ready) != 4'b0000));

endmodule
