module top_spi_slave (
    input  logic        clk,
    input  logic        select_rst_n,
    input  logic        chip_rst_n,
    input  logic        test_mode,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    input  logic [31:0] reply,
    input  logic        reply_tag,
    output logic [31:0] command,
    output logic        command_toggle,
    output logic        overlong
);

    logic        gated_clk;
    logic [30:0] shift_q;
    logic [5:0]  count_q;
    logic [31:0] hold_q;
    logic        toggle_q;
    logic        overlong_q;
    logic        miso_q;
    logic        miso_select_q;
    logic [4:0]  reply_index;
    logic        reply_current;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (!cs_n),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // shift register and bit count, cleared while select is high
    always_ff @(posedge gated_clk or negedge select_rst_n) begin
        if (!select_rst_n) begin
            shift_q <= 31'd0;
            count_q <= 6'd0;
        end else begin
            shift_q <= {shift_q[29:0], mosi};
            if (count_q != 6'd33) begin
                count_q <= count_q + 6'd1;
            end
        end
    end

    // the 32nd rising edge hands the command over, and a 33rd marks the transfer as too long
    always_ff @(posedge gated_clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            hold_q <= 32'd0;
            toggle_q <= 1'b0;
            overlong_q <= 1'b0;
        end else begin
            if (count_q == 6'd31) begin
                hold_q <= {shift_q, mosi};
                toggle_q <= !toggle_q;
                overlong_q <= 1'b0;
            end
            if (count_q == 6'd32) begin
                overlong_q <= 1'b1;
            end
        end
    end

    assign command = hold_q;
    assign command_toggle = toggle_q;
    assign overlong = overlong_q;

    // reply bit 31 is on miso from the fall of select; each falling edge then launches the next bit
    // The core takes a transfer some cycles after select rises, which can be after the next transfer has begun.
    // Until its reply carries the toggle of the last transfer of 32 bits, bit 31 reads 0.
    assign reply_index = 5'd31 - count_q[4:0];
    assign reply_current = (reply_tag == toggle_q) | overlong_q;

    always_ff @(negedge gated_clk or negedge select_rst_n) begin
        if (!select_rst_n) begin
            miso_q <= 1'b0;
            miso_select_q <= 1'b0;
        end else begin
            miso_q <= (count_q < 6'd32) & reply[reply_index];
            miso_select_q <= 1'b1;
        end
    end

    assign miso = miso_select_q ? miso_q : reply[31] & reply_current;

endmodule
