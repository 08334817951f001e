module tdc_tube #(
    parameter int TUBE_DEPTH = 8
) (
    input  logic        clk,
    input  logic        fall_clk,
    input  logic        capture_clk,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        tube,
    input  logic [16:0] count,
    input  logic        running,
    input  logic        stop,
    input  logic        epoch,
    input  logic        flush,
    input  logic        pop,
    output logic [20:0] head,
    output logic        not_empty,
    output logic        accepted,
    output logic [15:0] dropped,
    output logic        wake,
    output logic        fall_wake,
    input  logic        masked,
    input  logic        realign
);

    logic        edge_seen;
    logic        fall_changing;
    logic        level;
    logic        half;
    logic        changing;
    logic        leading_held;
    logic [7:0]  age;
    logic        room;
    logic        leading_ok;
    logic        leading_refused;
    logic        trailing_ok;
    logic        write;
    logic [20:0] new_entry;
    logic [3:0]  write_index;
    logic        write_wrap;
    logic [3:0]  read_index;
    logic        read_wrap;
    logic [4:0]  used;
    logic        store_clk;
    logic        store_enable;
    logic        pulse_clk;
    logic        pulse_enable;
    logic [20:0] entry [TUBE_DEPTH];

    tdc_edge_sampler u_sampler (
        .clk           (clk),
        .fall_clk      (fall_clk),
        .sample_clk    (capture_clk),
        .rst_n         (rst_n),
        .pin           (tube),
        .edge_seen     (edge_seen),
        .level         (level),
        .half          (half),
        .changing      (changing),
        .fall_changing (fall_changing),
        .masked        (masked),
        .realign       (realign)
    );

    // the capture branch must be open for a changing sample and for an open pulse
    // A masked tube wakes neither branch. Its edge flops hold, and its realign cycle, which opens both gates
    // by itself, clears its pulse flag and reloads the rising sample's flop that was left behind the pin.
    assign wake = ~masked & (changing | leading_held);
    assign fall_wake = ~masked & fall_changing;

    // occupancy
    always_comb begin
        if (write_wrap == read_wrap) begin
            used = {1'b0, write_index} - {1'b0, read_index};
        end else begin
            used = 5'(TUBE_DEPTH) + {1'b0, write_index} - {1'b0, read_index};
        end
    end

    assign room = used <= 5'(TUBE_DEPTH - 2);
    assign not_empty = (write_index != read_index) | (write_wrap != read_wrap);

    // acceptance
    assign leading_ok = edge_seen & level & running & ~flush & room;
    assign leading_refused = edge_seen & level & running & ~flush & ~room;
    assign trailing_ok = edge_seen & ~level & leading_held & ~flush;
    assign write = leading_ok | trailing_ok;
    assign accepted = write;

    // entry: epoch, leading, long, timestamp
    assign new_entry = {epoch, level, ~level & (age == 8'hff), count, half};

    // pulse state and drop count, clocked only around an edge, an open pulse or a clear, so that an idle tube
    // costs its samplers alone; the gate stays open in reset so that any start state is cleared
    // The realign cycle opens it too, since a tube masked with an open pulse clears its flag then.
    assign pulse_enable = ~rst_n | flush | stop | realign | (~masked & (edge_seen | leading_held));

    clock_gate u_pulse_gate (
        .clk         (capture_clk),
        .enable      (pulse_enable),
        .test_enable (test_mode),
        .gated_clk   (pulse_clk)
    );

    // a masked tube is held as if its last leading edge had been refused
    always_ff @(posedge pulse_clk or negedge rst_n) begin
        if (!rst_n) begin
            leading_held <= 1'b0;
            age <= 8'd0;
        end else if (flush | stop) begin
            leading_held <= 1'b0;
            age <= 8'd0;
        end else if (leading_ok) begin
            leading_held <= ~masked;
            age <= 8'd0;
        end else begin
            if (trailing_ok | masked) begin
                leading_held <= 1'b0;
            end
            if (leading_held && age < 8'hfe) begin
                age <= age + 8'd2;
            end else if (leading_held) begin
                age <= 8'hff;
            end
        end
    end

    // dropped pulses
    always_ff @(posedge pulse_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= 16'd0;
        end else if (flush) begin
            dropped <= 16'd0;
        end else if (leading_refused && dropped != 16'hffff) begin
            dropped <= dropped + 16'd1;
        end
    end

    // write side, on the storage branch
    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 4'd0;
            write_wrap <= 1'b0;
        end else if (flush) begin
            write_index <= 4'd0;
            write_wrap <= 1'b0;
        end else if (write && write_index == 4'(TUBE_DEPTH - 1)) begin
            write_index <= 4'd0;
            write_wrap <= ~write_wrap;
        end else if (write) begin
            write_index <= write_index + 4'd1;
        end
    end

    // read side, on the gated branch
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 4'd0;
            read_wrap <= 1'b0;
        end else if (flush) begin
            read_index <= 4'd0;
            read_wrap <= 1'b0;
        end else if (pop && read_index == 4'(TUBE_DEPTH - 1)) begin
            read_index <= 4'd0;
            read_wrap <= ~read_wrap;
        end else if (pop) begin
            read_index <= read_index + 4'd1;
        end
    end

    // storage
    assign store_enable = ~rst_n | flush | write;

    clock_gate u_store_gate (
        .clk         (capture_clk),
        .enable      (store_enable),
        .test_enable (test_mode),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        for (int i = 0; i < TUBE_DEPTH; i++) begin
            if (write && write_index == 4'(i)) begin
                entry[i] <= new_entry;
            end
        end
    end

    always_comb begin
        head = 21'd0;
        for (int i = 0; i < TUBE_DEPTH; i++) begin
            head = head | (entry[i] & {21{read_index == 4'(i)}});
        end
    end

endmodule
