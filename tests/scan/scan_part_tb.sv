module scan_part_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic clk;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    scan_shift #(.CHAINS(4)) u_shift (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    tdc_part dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .tube_i      (16'd0),
        .trig_i      (1'b0),
        .part_id_i   (2'd0),
        .run_i       (1'b0),
        .idle_o      (),
        .hit_valid_o (),
        .hit_data_o  (),
        .hit_ready_i (1'b0),
        .reg_req_i   (1'b0),
        .reg_we_i    (1'b0),
        .reg_addr_i  (12'd0),
        .reg_wdata_i (16'd0),
        .reg_ack_o   (),
        .reg_rdata_o (),
        .test_mode_i (1'b1),
        .scan_en_i   (1'b1),
        .scan_in_i   (scan_in),
        .scan_out_o  (scan_out)
    );

endmodule
