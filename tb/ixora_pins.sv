interface ixora_pins;

    timeunit 1ns;
    timeprecision 1ps;

    logic        clk_core_i;
    logic        rst_n_i;
    logic [63:0] tube_i;
    logic        trig_i;
    logic        clk_link_i;
    logic        link_clk_o;
    logic [3:0]  link_data_o;
    logic        link_frame_o;
    logic        spi_sck_i;
    logic        spi_cs_n_i;
    logic        spi_mosi_i;
    logic        spi_miso_o;
    logic        test_mode_i;
    logic        scan_en_i;
    logic [3:0]  scan_in_i;
    logic [3:0]  scan_out_o;

endinterface
