module top_link_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        word_available,
    output logic        fetch,
    input  logic        read_valid,
    input  logic [31:0] read_data,
    output logic        commit,
    input  logic        stop_request,
    output logic        stop_ack,
    output logic        busy,
    output logic [3:0]  beat_data,
    output logic        beat_frame
);

    logic        gated_clk;
    logic        request_sync;
    logic        ack_q;
    logic        fetch_wait_q;
    logic        next_valid_q;
    logic        beat_valid_q;
    logic [2:0]  beat_index_q;
    logic [31:0] word_q;
    logic        last_beat;
    logic        load;
    logic        restart;
    logic [3:0]  nibble;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (stop_request),
        .q     (request_sync)
    );

    // the same terms hold the link domain's root gate open
    assign busy = word_available | fetch_wait_q | next_valid_q | beat_valid_q | (request_sync != ack_q);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n | busy),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // prefetch one word while the current one is sent
    assign fetch = word_available & !fetch_wait_q & !next_valid_q;

    // beat 7 was launched on the last falling edge and is sampled by the receiver at this rising edge
    assign last_beat = beat_valid_q & (beat_index_q == 3'd7);
    assign commit = last_beat;
    assign load = next_valid_q & (!beat_valid_q | last_beat);
    assign restart = request_sync & !ack_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
            fetch_wait_q <= 1'b0;
            next_valid_q <= 1'b0;
            beat_valid_q <= 1'b0;
            beat_index_q <= 3'd0;
        end else begin
            ack_q <= request_sync;
            if (fetch) begin
                fetch_wait_q <= 1'b1;
            end else if (read_valid) begin
                fetch_wait_q <= 1'b0;
            end
            if (read_valid) begin
                next_valid_q <= 1'b1;
            end else if (load) begin
                next_valid_q <= 1'b0;
            end

            // a commit takes priority over a restart, which sends the word again from beat 0
            if (load) begin
                beat_valid_q <= 1'b1;
                beat_index_q <= 3'd0;
            end else if (last_beat) begin
                beat_valid_q <= 1'b0;
            end else if (restart) begin
                beat_index_q <= 3'd0;
            end else if (beat_valid_q) begin
                beat_index_q <= beat_index_q + 3'd1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (load) begin
            word_q <= read_data;
        end
    end

    assign stop_ack = ack_q;

    // most significant nibble first
    assign nibble = word_q[4 * (7 - beat_index_q) +: 4];

    // the output flops sit in the link island, on the falling edge
    assign beat_data = beat_valid_q ? nibble : 4'd0;
    assign beat_frame = beat_valid_q & (beat_index_q != 3'd0);

    assert property (@(posedge gated_clk) disable iff (!rst_n) read_valid |-> fetch_wait_q);
    assert property (@(posedge gated_clk) disable iff (!rst_n) fetch |-> !next_valid_q);

endmodule
