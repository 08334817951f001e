module tdc_capture #(
    parameter int TUBE_DEPTH = 8
) (
    input  logic              clk,
    input  logic              core_clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic [15:0]       tube_i,
    input  logic              trig_i,
    input  logic              run_i,
    input  logic              flush,
    input  logic [15:0]       pop,
    output logic [15:0][20:0] head,
    output logic [15:0]       not_empty,
    output logic [15:0]       accepted,
    output logic [15:0][15:0] dropped,
    output logic              epoch,
    output logic              running,
    output logic [3:0][17:0]  trigger_time,
    output logic [3:0]        trigger_valid,
    input  logic [15:0]       mask,
    input  logic [15:0]       realign
);

    logic [16:0] count;
    logic [3:0]  count_low;
    logic [12:0] count_high;
    logic        count_clk;
    logic [16:0] stamp;
    logic [16:0] trigger_count;
    logic        stop;
    logic        capture_clk;
    logic        capture_enable;
    logic [15:0] tube_wake;
    logic        trigger_wake;
    logic        fall_clk;
    logic        fall_enable;
    logic [15:0] tube_fall_wake;
    logic        trigger_fall_wake;
    logic        trigger_active;
    logic        realign_any;
    logic [1:0]  settle;
    logic        settling;

    // coarse count, cleared by the chip reset alone
    // The upper bits step only when the low four carry, so they take the clock of a gate that opens then.
    // The gate also opens in reset, so that a reset already low at power-up still clears them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_low <= 4'd0;
        end else begin
            count_low <= count_low + 4'd1;
        end
    end

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      ((&count_low) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_high <= 13'd0;
        end else begin
            count_high <= count_high + 13'd1;
        end
    end

    assign count = {count_high, count_low};

    // capture branch
    // It is opened in the same cycle by anything that changes a flop behind it: a sample that moves, an open
    // pulse, a run change, a flush, an expiring trigger, or the reset, in which it stays open so that every
    // start state is cleared. Only the samplers' synchronizers and the coarse count's low bits stay ungated.
    // A masked tube never opens it, but the cycle after a mask write does, to realign the tubes concerned.
    assign realign_any = (|realign) | settling;
    assign capture_enable = ~rst_n | flush | (running ^ run_i) | (|tube_wake) | trigger_wake | realign_any;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    // falling samples' branch
    // The flops that take the falling samples to the rising edge are clocked in a cycle in which any falling
    // sample of an unmasked tube or of the trigger differs from its flop, in a realign cycle and in reset. The
    // falling samples reach this enable in half a cycle, so its gate takes the synchronizers' clock, not the
    // capture gate's earlier one.
    assign fall_enable = ~rst_n | (|tube_fall_wake) | trigger_fall_wake | realign_any;

    clock_gate u_fall_gate (
        .clk         (clk),
        .enable      (fall_enable),
        .test_enable (test_mode),
        .gated_clk   (fall_clk)
    );

    // The count leaves the capture block only in a cycle that writes an edge buffer, and to the trigger unit
    // only while that needs it, so that its long wires and the logic behind them stay still in idle. Each
    // copy has its own mask, so that no edge acceptance reaches the trigger expiry.
    bus_mask #(
        .WIDTH (17)
    ) u_stamp_mask (
        .value  (count),
        .enable (|accepted),
        .masked (stamp)
    );

    bus_mask #(
        .WIDTH (17)
    ) u_trigger_mask (
        .value  (count),
        .enable (trigger_active),
        .masked (trigger_count)
    );

    // settling after reset
    // The falling-edge synchronizers keep sampling in reset while the flops behind them are cleared, so a pin
    // held high over the reset would look like a rising edge at the release. For the first two cycles the edge
    // flops of every tube and of the trigger take the sampled level instead, as in a realign cycle.
    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b11;
        end else begin
            settle <= {settle[0], 1'b0};
        end
    end

    assign settling = settle[1];

    // run and epoch
    assign stop = running & ~run_i;

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            epoch <= 1'b0;
        end else begin
            running <= run_i;
            if (stop) begin
                epoch <= ~epoch;
            end
        end
    end

    for (genvar t = 0; t < 16; t++) begin : g_tube
        tdc_tube #(
            .TUBE_DEPTH (TUBE_DEPTH)
        ) u_tube (
            .clk         (clk),
            .fall_clk    (fall_clk),
            .capture_clk (capture_clk),
            .core_clk    (core_clk),
            .rst_n       (rst_n),
            .test_mode   (test_mode),
            .tube        (tube_i[t]),
            .count       (stamp),
            .running     (running),
            .stop        (stop),
            .epoch       (epoch),
            .flush       (flush),
            .pop         (pop[t]),
            .head        (head[t]),
            .not_empty   (not_empty[t]),
            .accepted    (accepted[t]),
            .dropped     (dropped[t]),
            .wake        (tube_wake[t]),
            .fall_wake   (tube_fall_wake[t]),
            .masked      (mask[t]),
            .realign     (realign[t] | settling)
        );
    end

    tdc_trigger u_trigger (
        .clk           (clk),
        .fall_clk      (fall_clk),
        .capture_clk   (capture_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .trig          (trig_i),
        .count         (trigger_count),
        .trigger_time  (trigger_time),
        .trigger_valid (trigger_valid),
        .wake          (trigger_wake),
        .fall_wake     (trigger_fall_wake),
        .active        (trigger_active),
        .settling      (settling)
    );

    // acceptance opens one cycle after run_i rises, well inside the restart bound
    restart_bound: assert property (@(posedge clk) disable iff (!rst_n)
        run_i |=> running);

endmodule
