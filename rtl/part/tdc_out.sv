module tdc_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        push,
    input  logic [1:0]  part_id,
    input  logic [29:0] push_word,
    output logic        released,
    output logic        hit_valid,
    output logic [31:0] hit_data,
    input  logic        hit_ready,
    output logic        busy
);

    localparam int WORD_SLOTS = 7;

    logic [29:0] slot [WORD_SLOTS];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  used;
    logic        offered;
    logic        taken;
    logic        load;
    logic        from_queue;
    logic        straight;

    assign hit_valid = offered & ~flush;
    assign taken = hit_valid & hit_ready;
    assign load = ~offered | taken;
    assign from_queue = load & (used != 4'd0) & ~flush;
    assign straight = load & (used == 4'd0) & push & ~flush;
    assign released = from_queue | straight;

    // word queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            used <= 4'd0;
        end else if (flush) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            used <= 4'd0;
        end else begin
            if (push && !straight) begin
                write_index <= (write_index == 3'(WORD_SLOTS - 1)) ? 3'd0 : write_index + 3'd1;
            end
            if (from_queue) begin
                read_index <= (read_index == 3'(WORD_SLOTS - 1)) ? 3'd0 : read_index + 3'd1;
            end
            used <= used + 4'(push && !straight) - 4'(from_queue);
        end
    end

    always_ff @(posedge clk) begin
        if (push && !straight) begin
            slot[write_index] <= push_word;
        end
    end

    // offered word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offered <= 1'b0;
        end else if (flush) begin
            offered <= 1'b0;
        end else if (from_queue || straight) begin
            offered <= 1'b1;
        end else if (taken) begin
            offered <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_data <= 32'd0;
        end else if (from_queue) begin
            hit_data <= {part_id, (read_index < 3'(WORD_SLOTS)) ? slot[read_index] : 30'd0};
        end else if (straight) begin
            hit_data <= {part_id, push_word};
        end
    end

    assign busy = offered | (used != 4'd0);

endmodule
