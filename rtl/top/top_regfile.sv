module top_regfile (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic [31:0]      spi_command,
    input  logic             spi_toggle,
    input  logic             spi_overlong,
    input  logic             spi_cs_n,
    output logic [31:0]      spi_reply,
    output logic             spi_reply_tag,
    input  logic             fit_request,
    input  logic             fit_write,
    input  logic [1:0]       fit_part,
    input  logic [11:0]      fit_address,
    input  logic [15:0]      fit_write_data,
    output logic             fit_ack,
    output logic [15:0]      fit_read_data,
    output logic [3:0]       reg_req,
    output logic [3:0]       reg_we,
    output logic [3:0][11:0] reg_addr,
    output logic [3:0][15:0] reg_wdata,
    input  logic [3:0]       reg_ack,
    input  logic [3:0][15:0] reg_rdata,
    output logic [3:0]       run,
    output logic             cal_enable,
    output logic [15:0]      fit_min,
    input  logic [3:0]       part_idle,
    input  logic             fifo_empty,
    input  logic             fifo_full,
    input  logic             stop_seen,
    output logic             stop_seen_clear,
    input  logic             fit_busy,
    input  logic [15:0]      fit_count,
    input  logic [5:0]       fit_tube
);

    localparam logic [15:0] DESIGN_ID = 16'h1DC0;

    // the top's register addresses (Interface, Registers), bit 14 low
    localparam logic [13:0] REG_ID        = 14'h0000;
    localparam logic [13:0] REG_CONTROL   = 14'h0001;
    localparam logic [13:0] REG_STATUS    = 14'h0002;
    localparam logic [13:0] REG_FIT_MIN   = 14'h0003;
    localparam logic [13:0] REG_FIT_COUNT = 14'h0004;
    localparam logic [13:0] REG_FIT_TUBE  = 14'h0005;

    logic             gated_clk;
    logic             toggle_sync;
    logic             cs_n_sync;
    logic             toggle_seen_q;
    logic             new_transfer;
    logic             busy_q;
    logic             superseded_q;
    logic             start_q;
    logic             done_q;
    logic             finish_q;
    logic             cmd_write_q;
    logic [14:0]      cmd_address_q;
    logic [15:0]      cmd_data_q;
    logic [15:0]      result_q;
    logic [31:0]      reply_q;
    logic             reply_tag_q;
    logic [3:0]       part_pending_q;
    logic [4:0]       control_q;
    logic [15:0]      fit_min_q;
    logic             top_access;
    logic [15:0]      top_read_data;
    logic [15:0]      status;
    logic [3:0]       spi_done;
    logic [3:0]       fit_done;
    logic [3:0][15:0] port_read_data;
    logic             part_done;
    logic [15:0]      part_read_data;

    // transfer handoff from the spi clock
    sync_2ff u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_toggle),
        .q     (toggle_sync)
    );

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_select_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_n_sync)
    );

    // the command and the overlong flag are still while select is high, so they are read once it is seen high
    assign new_transfer = (toggle_sync != toggle_seen_q) & cs_n_sync;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n | new_transfer | (reply_tag_q != toggle_seen_q) | busy_q | start_q | done_q | finish_q | fit_request | (reg_req != 4'd0) | (spi_done != 4'd0) | (fit_done != 4'd0)),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // top registers
    assign top_access = !cmd_address_q[14];
    assign status = {8'd0, fit_busy, stop_seen, fifo_full, fifo_empty, part_idle};

    always_comb begin
        case (cmd_address_q[13:0])
            REG_ID:        top_read_data = DESIGN_ID;
            REG_CONTROL:   top_read_data = {11'd0, control_q};
            REG_STATUS:    top_read_data = status;
            REG_FIT_MIN:   top_read_data = fit_min_q;
            REG_FIT_COUNT: top_read_data = fit_count;
            REG_FIT_TUBE:  top_read_data = {10'd0, fit_tube};
            default:       top_read_data = 16'd0;
        endcase
    end

    assign part_done = spi_done != 4'd0;
    assign part_read_data = port_read_data[cmd_address_q[13:12]];

    // spi access sequence
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen_q <= 1'b0;
            busy_q <= 1'b0;
            superseded_q <= 1'b0;
            start_q <= 1'b0;
            done_q <= 1'b0;
            finish_q <= 1'b0;
            cmd_write_q <= 1'b0;
            cmd_address_q <= 15'd0;
            cmd_data_q <= 16'd0;
            result_q <= 16'd0;
            reply_q <= 32'd0;
            reply_tag_q <= 1'b0;
            part_pending_q <= 4'd0;
            control_q <= 5'd0;
            fit_min_q <= 16'd16384;
        end else begin
            start_q <= 1'b0;
            done_q <= 1'b0;
            finish_q <= 1'b0;

            // the reply's tag follows a cycle after the reply has taken the transfer, so that miso's bit 31 never
            // shows the older reply's 1 against the new tag
            if (new_transfer) begin
                toggle_seen_q <= toggle_sync;
            end
            reply_tag_q <= toggle_seen_q;

            if (new_transfer & !spi_overlong & busy_q) begin
                reply_q <= {1'b0, spi_command[30:16], 16'd0};
                superseded_q <= 1'b1;
            end else if (new_transfer & !spi_overlong) begin
                cmd_write_q <= spi_command[31];
                cmd_address_q <= spi_command[30:16];
                cmd_data_q <= spi_command[15:0];
                reply_q <= {1'b0, spi_command[30:16], 16'd0};
                superseded_q <= 1'b0;
                busy_q <= 1'b1;
                start_q <= 1'b1;
            end else if (done_q & !superseded_q) begin
                reply_q[15:0] <= result_q;
                finish_q <= 1'b1;
            end else if (finish_q & !superseded_q) begin
                reply_q[31] <= 1'b1;
            end

            if (start_q & top_access) begin
                result_q <= cmd_write_q ? cmd_data_q : top_read_data;
                done_q <= 1'b1;
                if (cmd_write_q && cmd_address_q[13:0] == REG_CONTROL) begin
                    control_q <= cmd_data_q[4:0];
                end
                if (cmd_write_q && cmd_address_q[13:0] == REG_FIT_MIN) begin
                    fit_min_q <= cmd_data_q;
                end
            end

            if (start_q & !top_access) begin
                part_pending_q[cmd_address_q[13:12]] <= 1'b1;
            end

            if (part_done) begin
                part_pending_q <= 4'd0;
                result_q <= cmd_write_q ? cmd_data_q : part_read_data;
                done_q <= 1'b1;
            end

            if (done_q) begin
                busy_q <= 1'b0;
            end
        end
    end

    assign spi_reply = reply_q;
    assign spi_reply_tag = reply_tag_q;
    assign run = control_q[3:0];
    assign cal_enable = control_q[4];
    assign fit_min = fit_min_q;
    // a read of STATUS clears the stop flag on the edge that takes STATUS into the result, where a stop flagged on
    // the same edge wins, so that a stop is reported by this read or by the next
    assign stop_seen_clear = start_q & top_access & !cmd_write_q & (cmd_address_q[13:0] == REG_STATUS);

    // partition register ports, spi first when both wait
    for (genvar part = 0; part < 4; part++) begin : g_port
        top_reg_port u_port (
            .clk            (gated_clk),
            .rst_n          (rst_n),
            .spi_request    (part_pending_q[part]),
            .spi_write      (cmd_write_q),
            .spi_address    (cmd_address_q[11:0]),
            .spi_write_data (cmd_data_q),
            .spi_done       (spi_done[part]),
            .fit_request    (fit_request & (fit_part == 2'(part))),
            .fit_write      (fit_write),
            .fit_address    (fit_address),
            .fit_write_data (fit_write_data),
            .fit_done       (fit_done[part]),
            .read_data      (port_read_data[part]),
            .reg_req        (reg_req[part]),
            .reg_we         (reg_we[part]),
            .reg_addr       (reg_addr[part]),
            .reg_wdata      (reg_wdata[part]),
            .reg_ack        (reg_ack[part]),
            .reg_rdata      (reg_rdata[part])
        );
    end

    assign fit_ack = fit_done != 4'd0;
    assign fit_read_data = port_read_data[fit_part];

    assert property (@(posedge gated_clk) disable iff (!rst_n) $onehot0(spi_done));
    assert property (@(posedge gated_clk) disable iff (!rst_n) $onehot0(fit_done));

endmodule
