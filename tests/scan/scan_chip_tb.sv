module scan_chip_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic clk;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    scan_shift #(.CHAINS(4)) u_shift (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // the reset pad stays high, since in shift the asynchronous resets follow it past their synchronizers
    ixora_tdc dut (
        .clk_core_i   (clk),
        .rst_n_i      (1'b1),
        .tube_i       (64'd0),
        .trig_i       (1'b0),
        .clk_link_i   (1'b0),
        .link_clk_o   (),
        .link_data_o  (),
        .link_frame_o (),
        .spi_sck_i    (1'b0),
        .spi_cs_n_i   (1'b1),
        .spi_mosi_i   (1'b0),
        .spi_miso_o   (),
        .test_mode_i  (1'b1),
        .scan_en_i    (1'b1),
        .scan_in_i    (scan_in),
        .scan_out_o   (scan_out)
    );

endmodule
