localparam real PERIOD_NS = 6.451;
localparam real LINK_HALF_NS = 5.0;
localparam real SCK_HALF_NS = 25.0;
localparam bit [15:0] DESIGN_ID = 16'h1dc0;

logic        clk_core = 0;
logic        clk_link = 0;
logic        rst_n = 0;
logic        sck = 0;
logic        cs_n = 1;
logic        mosi = 0;
logic        miso;
logic        link_clk;
logic [3:0]  link_data;
logic        link_frame;
logic [3:0]  scan_out;

ixora_tdc dut (
    .tube_i       (64'd0),
    .trig_i       (1'b0),
    .clk_core_i   (clk_core),
    .rst_n_i      (rst_n),
    .clk_link_i   (clk_link),
    .link_clk_o   (link_clk),
    .link_data_o  (link_data),
    .link_frame_o (link_frame),
    .spi_sck_i    (sck),
    .spi_cs_n_i   (cs_n),
    .spi_mosi_i   (mosi),
    .spi_miso_o   (miso),
    .test_mode_i  (1'b0),
    .scan_en_i    (1'b0),
    .scan_in_i    (4'd0),
    .scan_out_o   (scan_out)
);

always #(PERIOD_NS / 2.0) clk_core = ~clk_core;
