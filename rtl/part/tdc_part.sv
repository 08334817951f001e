module tdc_part #(
    parameter int TUBE_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] tube_i,
    input  logic        trig_i,
    input  logic [1:0]  part_id_i,
    input  logic        run_i,
    output logic        idle_o,
    output logic        hit_valid_o,
    output logic [31:0] hit_data_o,
    input  logic        hit_ready_i,
    input  logic        reg_req_i,
    input  logic        reg_we_i,
    input  logic [11:0] reg_addr_i,
    input  logic [15:0] reg_wdata_i,
    output logic        reg_ack_o,
    output logic [15:0] reg_rdata_o,
    input  logic        test_mode_i,
    input  logic        scan_en_i,
    input  logic [3:0]  scan_in_i,
    output logic [3:0]  scan_out_o
);

    logic              reset_sync_n;
    logic              reset_n;
    logic              core_clk;
    logic              gate_enable;
    logic              work;
    logic              quiet;

    logic [15:0]       pop;
    logic [15:0][20:0] head;
    logic [15:0]       not_empty;
    logic [15:0]       accepted;
    logic [15:0][15:0] dropped;
    logic              epoch;
    logic              running;
    logic [3:0][17:0]  trigger_time;
    logic [3:0]        trigger_valid;

    logic              flush;
    logic [15:0][15:0] t0;
    logic [15:0]       offset;
    logic              walk_request;
    logic              walk_write;
    logic [7:0]        walk_address;
    logic [15:0]       walk_write_data;
    logic              walk_done;
    logic [15:0]       walk_read_data;
    logic              clear_request;
    logic [3:0]        clear_tube;
    logic              clear_accept;
    logic              clear_pending;
    logic              bin_request;
    logic [3:0]        bin_tube;
    logic [6:0]        bin_index;
    logic              bin_done;
    logic [15:0]       bin_data;

    logic              word_valid;
    logic [3:0]        word_tube;
    logic [17:0]       word_time;
    logic [7:0]        word_width;
    logic              word_released;
    logic              code_valid;
    logic [3:0]        code_tube;
    logic [7:0]        code;
    logic              code_released;
    logic [15:0]       unmatched;

    logic              corrector_busy;
    logic              out_busy;
    logic              spectra_busy;
    logic              control_busy;
    logic [15:0]       tube_mask;
    logic [15:0]       realign;

    // reset, taken straight from the pin in test mode
    sync_2ff u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (reset_sync_n)
    );

    assign reset_n = test_mode_i ? rst_n : reset_sync_n;

    // root gate, opened by work and held open in reset; the gated registers then also take their
    // reset at a clock edge, which a reset that was low from power-up never gives them otherwise
    assign quiet = ~(|not_empty) & ~corrector_busy & ~out_busy & ~spectra_busy;
    assign work = ~quiet | control_busy | reg_req_i | hit_valid_o;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gate_enable <= 1'b1;
            idle_o <= 1'b1;
        end else begin
            gate_enable <= work;
            idle_o <= ~work;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode_i),
        .gated_clk   (core_clk)
    );

    tdc_capture #(
        .TUBE_DEPTH (TUBE_DEPTH)
    ) u_capture (
        .clk           (clk),
        .core_clk      (core_clk),
        .rst_n         (reset_n),
        .test_mode     (test_mode_i),
        .tube_i        (tube_i),
        .trig_i        (trig_i),
        .run_i         (run_i),
        .flush         (flush),
        .pop           (pop),
        .head          (head),
        .not_empty     (not_empty),
        .accepted      (accepted),
        .dropped       (dropped),
        .epoch         (epoch),
        .running       (running),
        .trigger_time  (trigger_time),
        .trigger_valid (trigger_valid),
        .mask          (tube_mask),
        .realign       (realign)
    );

    tdc_corrector u_corrector (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .flush           (flush),
        .not_empty       (not_empty),
        .head            (head),
        .capture_epoch   (epoch),
        .pop             (pop),
        .trigger_time    (trigger_time),
        .trigger_valid   (trigger_valid),
        .t0              (t0),
        .offset          (offset),
        .walk_request    (walk_request),
        .walk_write      (walk_write),
        .walk_address    (walk_address),
        .walk_write_data (walk_write_data),
        .walk_done       (walk_done),
        .walk_read_data  (walk_read_data),
        .word_valid      (word_valid),
        .word_tube       (word_tube),
        .word_time       (word_time),
        .word_width      (word_width),
        .word_released   (word_released),
        .code_valid      (code_valid),
        .code_tube       (code_tube),
        .code            (code),
        .code_released   (code_released),
        .unmatched       (unmatched),
        .busy            (corrector_busy),
        .mask            (tube_mask)
    );

    tdc_spectra u_spectra (
        .clk           (core_clk),
        .rst_n         (reset_n),
        .flush         (flush),
        .code_valid    (code_valid),
        .code_tube     (code_tube),
        .code          (code),
        .code_released (code_released),
        .clear_request (clear_request),
        .clear_tube    (clear_tube),
        .clear_accept  (clear_accept),
        .clear_pending (clear_pending),
        .bin_request   (bin_request),
        .bin_tube      (bin_tube),
        .bin_index     (bin_index),
        .bin_done      (bin_done),
        .bin_data      (bin_data),
        .busy          (spectra_busy)
    );

    tdc_out u_out (
        .clk       (core_clk),
        .rst_n     (reset_n),
        .flush     (flush),
        .push      (word_valid),
        .part_id   (part_id_i),
        .push_word ({word_tube, word_time, word_width}),
        .released  (word_released),
        .hit_valid (hit_valid_o),
        .hit_data  (hit_data_o),
        .hit_ready (hit_ready_i),
        .busy      (out_busy)
    );

    tdc_control u_control (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .reg_req_i       (reg_req_i),
        .reg_we_i        (reg_we_i),
        .reg_addr_i      (reg_addr_i),
        .reg_wdata_i     (reg_wdata_i),
        .reg_ack_o       (reg_ack_o),
        .reg_rdata_o     (reg_rdata_o),
        .epoch           (epoch),
        .running         (running),
        .quiet           (quiet),
        .unmatched       (unmatched),
        .dropped         (dropped),
        .flush           (flush),
        .t0              (t0),
        .offset          (offset),
        .walk_request    (walk_request),
        .walk_write      (walk_write),
        .walk_address    (walk_address),
        .walk_write_data (walk_write_data),
        .walk_done       (walk_done),
        .walk_read_data  (walk_read_data),
        .clear_request   (clear_request),
        .clear_tube      (clear_tube),
        .clear_accept    (clear_accept),
        .clear_pending   (clear_pending),
        .bin_request     (bin_request),
        .bin_tube        (bin_tube),
        .bin_index       (bin_index),
        .bin_done        (bin_done),
        .bin_data        (bin_data),
        .busy            (control_busy),
        .tube_mask       (tube_mask),
        .realign         (realign)
    );

    // scan chains are stitched by the flow
    assign scan_out_o = 4'd0;

    // rst_n also disables them, since from power-up the synchronizer shows the reset only after a clock edge
    gate_opens: assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
        $past(|accepted, 2) |-> gate_enable);

    hit_held: assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
        (hit_valid_o && !hit_ready_i) |=> (hit_valid_o && $stable(hit_data_o)) || flush);

endmodule
