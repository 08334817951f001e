module top_link_island (
    input  logic       clk_link_pad,
    input  logic       clk_core_pad,
    input  logic       test_mode,
    input  logic       rst_n_pad,
    input  logic       wake,
    input  logic       busy,
    input  logic [3:0] beat_data,
    input  logic       beat_frame,
    output logic       clk_link,
    output logic       clk_link_gated,
    output logic       link_rst_n,
    output logic       heartbeat,
    output logic [3:0] link_data,
    output logic       link_frame
);

    logic       link_test_clk;
    logic       link_sync_n;
    logic       wake_sync;
    logic       outputs_busy;
    logic       heartbeat_q;
    logic [3:0] data_q;
    logic       frame_q;

    // test multiplexer
    // The core clock reaches its test input only in test mode, through a gate of its own, so that the delay that
    // balances it there stands still in operation.
    clock_gate u_link_test_gate (
        .clk         (clk_core_pad),
        .enable      (1'b0),
        .test_enable (test_mode),
        .gated_clk   (link_test_clk)
    );

    clock_mux u_link_mux (
        .clk0   (clk_link_pad),
        .clk1   (link_test_clk),
        .select (test_mode),
        .clk    (clk_link)
    );

    // reset synchronizer
    sync_2ff u_link_sync (
        .clk   (clk_link),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (link_sync_n)
    );

    assign link_rst_n = test_mode ? rst_n_pad : rst_n_pad & link_sync_n;

    // heartbeat for the monitor, on the ungated clock so that a closed gate never looks like a stopped link
    always_ff @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            heartbeat_q <= 1'b0;
        end else begin
            heartbeat_q <= !heartbeat_q;
        end
    end

    assign heartbeat = heartbeat_q;

    // root gate of the link domain
    sync_2ff u_wake_sync (
        .clk   (clk_link),
        .rst_n (link_rst_n),
        .d     (wake),
        .q     (wake_sync)
    );

    assign outputs_busy = frame_q | (data_q != 4'd0);

    clock_gate u_link_gate (
        .clk         (clk_link),
        .enable      (!link_rst_n | wake_sync | busy | outputs_busy),
        .test_enable (test_mode),
        .gated_clk   (clk_link_gated)
    );

    // output flops
    // They share the ungated branch with link_clk_o, so data and frame keep their window on the falling edge at
    // the pins.
    always_ff @(negedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            data_q <= 4'd0;
            frame_q <= 1'b0;
        end else begin
            data_q <= beat_data;
            frame_q <= beat_frame;
        end
    end

    assign link_data = data_q;
    assign link_frame = frame_q;

endmodule
