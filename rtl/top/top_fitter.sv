module top_fitter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        cal_enable,
    input  logic [15:0] fit_min,
    output logic        request,
    output logic        write,
    output logic [1:0]  part,
    output logic [11:0] address,
    output logic [15:0] write_data,
    input  logic        ack,
    input  logic [15:0] read_data,
    output logic        busy,
    output logic [15:0] fit_count,
    output logic [5:0]  tube
);

    typedef enum logic [3:0] {
        IDLE,
        READ_OFFSET,
        SCAN_READ,
        SCAN_ADD,
        CHECK,
        FIND_READ,
        FIND_TEST,
        ROUND,
        ADJUST,
        WRITE_T0,
        WRITE_CLEAR
    } state_t;

    localparam logic [11:0] ADDRESS_T0 = 12'h100;
    localparam logic [11:0] ADDRESS_CLEAR = 12'h111;
    localparam logic [11:0] ADDRESS_OFFSET = 12'h112;
    localparam logic [11:0] ADDRESS_BIN = 12'h800;

    logic        gated_clk;
    state_t      state_q;
    logic        request_q;
    logic        write_q;
    logic [11:0] address_q;
    logic [15:0] write_data_q;
    logic [5:0]  tube_q;
    logic [15:0] fit_count_q;
    logic [15:0] offset_q;
    logic [6:0]  bin_q;
    logic [15:0] count_q;
    logic [22:0] sum_q;
    logic [16:0] peak_q;
    logic [16:0] previous_q;
    logic [16:0] edge_q;
    logic [17:0] left_q;
    logic [16:0] right_q;
    logic [7:0]  first_code_q;
    logic [15:0] t0;
    logic        single_code;
    logic [16:0] weight;
    logic [16:0] half_peak;
    logic [7:0]  first_code;
    logic        fraction;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n | cal_enable | (state_q != IDLE)),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // bins 62 and 124 hold one code each, so their counts weigh double
    assign single_code = (bin_q == 7'd62) | (bin_q == 7'd124);
    assign weight = single_code ? {count_q, 1'b0} : {1'b0, count_q};
    assign half_peak = peak_q >> 1;

    // least code of the bin: 2b up to bin 62, 2b-1 up to bin 124, 2b-2 above
    always_comb begin
        if (bin_q <= 7'd62) begin
            first_code = {bin_q, 1'b0};
        end else if (bin_q <= 7'd124) begin
            first_code = {bin_q, 1'b0} - 8'd1;
        end else begin
            first_code = {bin_q, 1'b0} - 8'd2;
        end
    end

    assign fraction = !single_code & (bin_q != 7'd0) & (left_q >= {1'b0, right_q});
    assign t0 = offset_q + 16'(first_code_q) + 16'(fraction);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            request_q <= 1'b0;
            write_q <= 1'b0;
            address_q <= 12'd0;
            write_data_q <= 16'd0;
            tube_q <= 6'd0;
            fit_count_q <= 16'd0;
            offset_q <= 16'd0;
            bin_q <= 7'd0;
            count_q <= 16'd0;
            sum_q <= 23'd0;
            peak_q <= 17'd0;
            previous_q <= 17'd0;
            edge_q <= 17'd0;
            left_q <= 18'd0;
            right_q <= 17'd0;
            first_code_q <= 8'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (cal_enable) begin
                        request_q <= 1'b1;
                        write_q <= 1'b0;
                        address_q <= ADDRESS_OFFSET;
                        state_q <= READ_OFFSET;
                    end
                end

                READ_OFFSET: begin
                    if (ack) begin
                        offset_q <= read_data;
                        bin_q <= 7'd0;
                        sum_q <= 23'd0;
                        peak_q <= 17'd0;
                        request_q <= cal_enable;
                        address_q <= ADDRESS_BIN | {1'b0, tube_q[3:0], 7'd0};
                        state_q <= cal_enable ? SCAN_READ : IDLE;
                    end
                end

                // first pass: sum and plateau
                SCAN_READ: begin
                    if (ack) begin
                        request_q <= 1'b0;
                        count_q <= read_data;
                        state_q <= SCAN_ADD;
                    end
                end

                SCAN_ADD: begin
                    sum_q <= sum_q + 23'(count_q);
                    if (weight > peak_q) begin
                        peak_q <= weight;
                    end
                    if (bin_q == 7'd127) begin
                        state_q <= CHECK;
                    end else begin
                        bin_q <= bin_q + 7'd1;
                        request_q <= cal_enable;
                        address_q <= ADDRESS_BIN | {1'b0, tube_q[3:0], bin_q + 7'd1};
                        state_q <= cal_enable ? SCAN_READ : IDLE;
                    end
                end

                CHECK: begin
                    bin_q <= 7'd0;
                    previous_q <= 17'd0;
                    if (sum_q < 23'(fit_min)) begin
                        tube_q <= tube_q + 6'd1;
                        state_q <= IDLE;
                    end else begin
                        request_q <= cal_enable;
                        address_q <= ADDRESS_BIN | {1'b0, tube_q[3:0], 7'd0};
                        state_q <= cal_enable ? FIND_READ : IDLE;
                    end
                end

                // second pass: first bin that reaches half the plateau
                FIND_READ: begin
                    if (ack) begin
                        request_q <= 1'b0;
                        count_q <= read_data;
                        state_q <= FIND_TEST;
                    end
                end

                FIND_TEST: begin
                    if ({weight, 1'b0} >= {1'b0, peak_q}) begin
                        edge_q <= weight;
                        state_q <= ROUND;
                    end else if (bin_q == 7'd127) begin
                        tube_q <= tube_q + 6'd1;
                        state_q <= IDLE;
                    end else begin
                        previous_q <= weight;
                        bin_q <= bin_q + 7'd1;
                        request_q <= cal_enable;
                        address_q <= ADDRESS_BIN | {1'b0, tube_q[3:0], bin_q + 7'd1};
                        state_q <= cal_enable ? FIND_READ : IDLE;
                    end
                end

                ROUND: begin
                    left_q <= {half_peak - previous_q, 1'b0};
                    right_q <= edge_q - previous_q;
                    first_code_q <= first_code;
                    state_q <= ADJUST;
                end

                ADJUST: begin
                    request_q <= 1'b1;
                    write_q <= 1'b1;
                    address_q <= ADDRESS_T0 | {8'd0, tube_q[3:0]};
                    write_data_q <= t0;
                    state_q <= WRITE_T0;
                end

                // once t0 is written the fit always runs on to the clear
                WRITE_T0: begin
                    if (ack) begin
                        address_q <= ADDRESS_CLEAR;
                        write_data_q <= {12'd0, tube_q[3:0]};
                        state_q <= WRITE_CLEAR;
                    end
                end

                WRITE_CLEAR: begin
                    if (ack) begin
                        request_q <= 1'b0;
                        write_q <= 1'b0;
                        fit_count_q <= fit_count_q + 16'd1;
                        tube_q <= tube_q + 6'd1;
                        state_q <= IDLE;
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    assign request = request_q;
    assign write = write_q;
    assign part = tube_q[5:4];
    assign address = address_q;
    assign write_data = write_data_q;
    assign busy = state_q != IDLE;
    assign fit_count = fit_count_q;
    assign tube = tube_q;

    assert property (@(posedge gated_clk) disable iff (!rst_n) ack |-> request_q);

endmodule
