module top_link_monitor (
    input  logic clk,
    input  logic rst_n,
    input  logic heartbeat,
    input  logic buffer_empty,
    input  logic stop_ack,
    output logic stop_request,
    output logic stop_seen,
    input  logic stop_seen_clear,
    output logic link_wake
);

    logic       heartbeat_sync;
    logic       heartbeat_last_q;
    logic       ack_sync;
    logic [3:0] silent_q;
    logic       stopped;
    logic       stopped_q;
    logic       stop_event;
    logic       pending_q;
    logic       request_q;
    logic       start;
    logic       seen_q;
    logic       link_wake_q;

    sync_2ff u_heartbeat_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (heartbeat),
        .q     (heartbeat_sync)
    );

    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (stop_ack),
        .q     (ack_sync)
    );

    // core cycles since the heartbeat last changed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heartbeat_last_q <= 1'b0;
            silent_q <= 4'd0;
            stopped_q <= 1'b0;
        end else begin
            heartbeat_last_q <= heartbeat_sync;
            if (heartbeat_sync != heartbeat_last_q) begin
                silent_q <= 4'd0;
            end else if (silent_q != 4'd15) begin
                silent_q <= silent_q + 4'd1;
            end
            stopped_q <= stopped;
        end
    end

    assign stopped = silent_q > 4'd8;
    assign stop_event = stopped & !stopped_q;

    // four-phase request to the serializer; a stop during a handshake waits in pending
    assign start = pending_q & !request_q & !ack_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
            request_q <= 1'b0;
            seen_q <= 1'b0;
        end else begin
            pending_q <= stop_event | (pending_q & !start);
            if (start) begin
                request_q <= 1'b1;
            end else if (ack_sync) begin
                request_q <= 1'b0;
            end
            if (stop_event) begin
                seen_q <= 1'b1;
            end else if (stop_seen_clear) begin
                seen_q <= 1'b0;
            end
        end
    end

    assign stop_request = request_q;
    assign stop_seen = seen_q;

    // wake of the link domain's root gate
    // A word in the buffer or a handshake in either phase needs link edges. The level is one flop, because it
    // enters the link island's synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_wake_q <= 1'b0;
        end else begin
            link_wake_q <= !buffer_empty | (request_q != ack_sync);
        end
    end

    assign link_wake = link_wake_q;

endmodule
