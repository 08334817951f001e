module ixora_tdc (
    input  logic [63:0] tube_i,
    input  logic        trig_i,
    input  logic        clk_core_i,
    input  logic        rst_n_i,
    input  logic        clk_link_i,
    output logic        link_clk_o,
    output logic [3:0]  link_data_o,
    output logic        link_frame_o,
    input  logic        spi_sck_i,
    input  logic        spi_cs_n_i,
    input  logic        spi_mosi_i,
    output logic        spi_miso_o,
    input  logic        test_mode_i,
    input  logic        scan_en_i,
    input  logic [3:0]  scan_in_i,
    output logic [3:0]  scan_out_o
);

    logic [63:0]      tube;
    logic             trig;
    logic             clk_core_pad;
    logic             rst_n_pad;
    logic             clk_link_pad;
    logic             spi_sck_pad;
    logic             spi_cs_n;
    logic             spi_mosi;
    logic             spi_miso;
    logic             test_mode;
    logic             scan_en;
    logic [3:0]       scan_in;
    logic [3:0]       scan_out;
    logic [3:0]       link_data;
    logic             link_frame;

    logic             clk_core;
    logic             clk_link;
    logic             clk_link_gated;
    logic             clk_spi;
    logic             core_rst_n;
    logic             link_rst_n;
    logic             part_rst_n;
    logic             spi_rst_n;
    logic             spi_chip_rst_n;

    logic [3:0]       part_idle;
    logic [3:0]       hit_valid;
    logic [3:0][31:0] hit_data;
    logic [3:0]       hit_ready;
    logic [3:0]       reg_req;
    logic [3:0]       reg_we;
    logic [3:0][11:0] reg_addr;
    logic [3:0][15:0] reg_wdata;
    logic [3:0]       reg_ack;
    logic [3:0][15:0] reg_rdata;
    logic [3:0]       run;
    logic [3:0][3:0]  chain;

    logic             offered;
    logic             write_valid;
    logic [31:0]      write_data;
    logic             space_ok;
    logic             fifo_empty;
    logic             fifo_full;
    logic             word_available;
    logic             fetch;
    logic             read_valid;
    logic [31:0]      read_data;
    logic             commit;
    logic             stop_request;
    logic             stop_ack;
    logic             stop_seen;
    logic             stop_seen_clear;
    logic             link_busy;
    logic [3:0]       beat_data;
    logic             beat_frame;
    logic             heartbeat;
    logic             link_wake;

    logic [31:0]      spi_command;
    logic             spi_toggle;
    logic             spi_overlong;
    logic [31:0]      spi_reply;
    logic             spi_reply_tag;

    logic             cal_enable;
    logic [15:0]      fit_min;
    logic             fit_request;
    logic             fit_write;
    logic [1:0]       fit_part;
    logic [11:0]      fit_address;
    logic [15:0]      fit_write_data;
    logic             fit_ack;
    logic [15:0]      fit_read_data;
    logic             fit_busy;
    logic [15:0]      fit_count;
    logic [5:0]       fit_tube;

    // pad ring, by edge and order
    // north edge, west to east
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    sg13g2_IOPadIn u_pad_tube_i_0 (.pad(tube_i[0]), .p2c(tube[0]));
    sg13g2_IOPadIn u_pad_tube_i_1 (.pad(tube_i[1]), .p2c(tube[1]));
    sg13g2_IOPadIn u_pad_tube_i_2 (.pad(tube_i[2]), .p2c(tube[2]));
    sg13g2_IOPadIn u_pad_tube_i_3 (.pad(tube_i[3]), .p2c(tube[3]));
    sg13g2_IOPadIn u_pad_tube_i_4 (.pad(tube_i[4]), .p2c(tube[4]));
    sg13g2_IOPadIn u_pad_tube_i_5 (.pad(tube_i[5]), .p2c(tube[5]));
    sg13g2_IOPadIn u_pad_tube_i_6 (.pad(tube_i[6]), .p2c(tube[6]));
    sg13g2_IOPadIn u_pad_tube_i_7 (.pad(tube_i[7]), .p2c(tube[7]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    sg13g2_IOPadIn u_pad_tube_i_8 (.pad(tube_i[8]), .p2c(tube[8]));
    sg13g2_IOPadIn u_pad_tube_i_9 (.pad(tube_i[9]), .p2c(tube[9]));
    sg13g2_IOPadIn u_pad_tube_i_10 (.pad(tube_i[10]), .p2c(tube[10]));
    sg13g2_IOPadIn u_pad_tube_i_11 (.pad(tube_i[11]), .p2c(tube[11]));
    sg13g2_IOPadIn u_pad_tube_i_12 (.pad(tube_i[12]), .p2c(tube[12]));
    sg13g2_IOPadIn u_pad_tube_i_13 (.pad(tube_i[13]), .p2c(tube[13]));
    sg13g2_IOPadIn u_pad_tube_i_14 (.pad(tube_i[14]), .p2c(tube[14]));
    sg13g2_IOPadIn u_pad_tube_i_15 (.pad(tube_i[15]), .p2c(tube[15]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    sg13g2_IOPadIn u_pad_tube_i_31 (.pad(tube_i[31]), .p2c(tube[31]));
    sg13g2_IOPadIn u_pad_tube_i_30 (.pad(tube_i[30]), .p2c(tube[30]));
    sg13g2_IOPadIn u_pad_tube_i_29 (.pad(tube_i[29]), .p2c(tube[29]));
    sg13g2_IOPadIn u_pad_tube_i_28 (.pad(tube_i[28]), .p2c(tube[28]));
    sg13g2_IOPadIn u_pad_tube_i_27 (.pad(tube_i[27]), .p2c(tube[27]));
    sg13g2_IOPadIn u_pad_tube_i_26 (.pad(tube_i[26]), .p2c(tube[26]));
    sg13g2_IOPadIn u_pad_tube_i_25 (.pad(tube_i[25]), .p2c(tube[25]));
    sg13g2_IOPadIn u_pad_tube_i_24 (.pad(tube_i[24]), .p2c(tube[24]));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    sg13g2_IOPadIn u_pad_tube_i_23 (.pad(tube_i[23]), .p2c(tube[23]));
    sg13g2_IOPadIn u_pad_tube_i_22 (.pad(tube_i[22]), .p2c(tube[22]));
    sg13g2_IOPadIn u_pad_tube_i_21 (.pad(tube_i[21]), .p2c(tube[21]));
    sg13g2_IOPadIn u_pad_tube_i_20 (.pad(tube_i[20]), .p2c(tube[20]));
    sg13g2_IOPadIn u_pad_tube_i_19 (.pad(tube_i[19]), .p2c(tube[19]));
    sg13g2_IOPadIn u_pad_tube_i_18 (.pad(tube_i[18]), .p2c(tube[18]));
    sg13g2_IOPadIn u_pad_tube_i_17 (.pad(tube_i[17]), .p2c(tube[17]));
    sg13g2_IOPadIn u_pad_tube_i_16 (.pad(tube_i[16]), .p2c(tube[16]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();

    // south edge, west to east
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    sg13g2_IOPadIn u_pad_tube_i_32 (.pad(tube_i[32]), .p2c(tube[32]));
    sg13g2_IOPadIn u_pad_tube_i_33 (.pad(tube_i[33]), .p2c(tube[33]));
    sg13g2_IOPadIn u_pad_tube_i_34 (.pad(tube_i[34]), .p2c(tube[34]));
    sg13g2_IOPadIn u_pad_tube_i_35 (.pad(tube_i[35]), .p2c(tube[35]));
    sg13g2_IOPadIn u_pad_tube_i_36 (.pad(tube_i[36]), .p2c(tube[36]));
    sg13g2_IOPadIn u_pad_tube_i_37 (.pad(tube_i[37]), .p2c(tube[37]));
    sg13g2_IOPadIn u_pad_tube_i_38 (.pad(tube_i[38]), .p2c(tube[38]));
    sg13g2_IOPadIn u_pad_tube_i_39 (.pad(tube_i[39]), .p2c(tube[39]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    sg13g2_IOPadIn u_pad_tube_i_40 (.pad(tube_i[40]), .p2c(tube[40]));
    sg13g2_IOPadIn u_pad_tube_i_41 (.pad(tube_i[41]), .p2c(tube[41]));
    sg13g2_IOPadIn u_pad_tube_i_42 (.pad(tube_i[42]), .p2c(tube[42]));
    sg13g2_IOPadIn u_pad_tube_i_43 (.pad(tube_i[43]), .p2c(tube[43]));
    sg13g2_IOPadIn u_pad_tube_i_44 (.pad(tube_i[44]), .p2c(tube[44]));
    sg13g2_IOPadIn u_pad_tube_i_45 (.pad(tube_i[45]), .p2c(tube[45]));
    sg13g2_IOPadIn u_pad_tube_i_46 (.pad(tube_i[46]), .p2c(tube[46]));
    sg13g2_IOPadIn u_pad_tube_i_47 (.pad(tube_i[47]), .p2c(tube[47]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
    sg13g2_IOPadIn u_pad_tube_i_63 (.pad(tube_i[63]), .p2c(tube[63]));
    sg13g2_IOPadIn u_pad_tube_i_62 (.pad(tube_i[62]), .p2c(tube[62]));
    sg13g2_IOPadIn u_pad_tube_i_61 (.pad(tube_i[61]), .p2c(tube[61]));
    sg13g2_IOPadIn u_pad_tube_i_60 (.pad(tube_i[60]), .p2c(tube[60]));
    sg13g2_IOPadIn u_pad_tube_i_59 (.pad(tube_i[59]), .p2c(tube[59]));
    sg13g2_IOPadIn u_pad_tube_i_58 (.pad(tube_i[58]), .p2c(tube[58]));
    sg13g2_IOPadIn u_pad_tube_i_57 (.pad(tube_i[57]), .p2c(tube[57]));
    sg13g2_IOPadIn u_pad_tube_i_56 (.pad(tube_i[56]), .p2c(tube[56]));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    sg13g2_IOPadIn u_pad_tube_i_55 (.pad(tube_i[55]), .p2c(tube[55]));
    sg13g2_IOPadIn u_pad_tube_i_54 (.pad(tube_i[54]), .p2c(tube[54]));
    sg13g2_IOPadIn u_pad_tube_i_53 (.pad(tube_i[53]), .p2c(tube[53]));
    sg13g2_IOPadIn u_pad_tube_i_52 (.pad(tube_i[52]), .p2c(tube[52]));
    sg13g2_IOPadIn u_pad_tube_i_51 (.pad(tube_i[51]), .p2c(tube[51]));
    sg13g2_IOPadIn u_pad_tube_i_50 (.pad(tube_i[50]), .p2c(tube[50]));
    sg13g2_IOPadIn u_pad_tube_i_49 (.pad(tube_i[49]), .p2c(tube[49]));
    sg13g2_IOPadIn u_pad_tube_i_48 (.pad(tube_i[48]), .p2c(tube[48]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_2 ();

    // west edge, north to south
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
    sg13g2_IOPadIn u_pad_test_mode_i (.pad(test_mode_i), .p2c(test_mode));
    sg13g2_IOPadIn u_pad_scan_en_i (.pad(scan_en_i), .p2c(scan_en));
    sg13g2_IOPadIn u_pad_scan_in_i_0 (.pad(scan_in_i[0]), .p2c(scan_in[0]));
    sg13g2_IOPadIn u_pad_scan_in_i_1 (.pad(scan_in_i[1]), .p2c(scan_in[1]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
    sg13g2_IOPadIn u_pad_trig_i (.pad(trig_i), .p2c(trig));
    sg13g2_IOPadIn u_pad_clk_core_i (.pad(clk_core_i), .p2c(clk_core_pad));
    sg13g2_IOPadIn u_pad_rst_n_i (.pad(rst_n_i), .p2c(rst_n_pad));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
    sg13g2_IOPadIn u_pad_scan_in_i_2 (.pad(scan_in_i[2]), .p2c(scan_in[2]));
    sg13g2_IOPadIn u_pad_scan_in_i_3 (.pad(scan_in_i[3]), .p2c(scan_in[3]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();

    // east edge, north to south
    sg13g2_IOPadIn u_pad_spi_sck_i (.pad(spi_sck_i), .p2c(spi_sck_pad));
    sg13g2_IOPadIn u_pad_spi_cs_n_i (.pad(spi_cs_n_i), .p2c(spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi_i (.pad(spi_mosi_i), .p2c(spi_mosi));
    sg13g2_IOPadOut16mA u_pad_spi_miso_o (.pad(spi_miso_o), .c2p(spi_miso));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    sg13g2_IOPadOut30mA u_pad_link_data_o_3 (.pad(link_data_o[3]), .c2p(link_data[3]));
    sg13g2_IOPadOut30mA u_pad_link_data_o_2 (.pad(link_data_o[2]), .c2p(link_data[2]));
    sg13g2_IOPadOut30mA u_pad_link_frame_o (.pad(link_frame_o), .c2p(link_frame));
    sg13g2_IOPadOut30mA u_pad_link_clk_o (.pad(link_clk_o), .c2p(clk_link));
    sg13g2_IOPadOut30mA u_pad_link_data_o_1 (.pad(link_data_o[1]), .c2p(link_data[1]));
    sg13g2_IOPadOut30mA u_pad_link_data_o_0 (.pad(link_data_o[0]), .c2p(link_data[0]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    sg13g2_IOPadIn u_pad_clk_link_i (.pad(clk_link_i), .p2c(clk_link_pad));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
    sg13g2_IOPadOut16mA u_pad_scan_out_o_0 (.pad(scan_out_o[0]), .c2p(scan_out[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out_o_1 (.pad(scan_out_o[1]), .c2p(scan_out[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out_o_2 (.pad(scan_out_o[2]), .c2p(scan_out[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out_o_3 (.pad(scan_out_o[3]), .c2p(scan_out[3]));

    // chain i runs through chain i of every partition; scan insertion joins the end at u_part3 to the top's own chain
    assign chain[0] = scan_in;
    assign scan_out = 4'd0;

    // clocks and resets
    top_clock_reset u_clock_reset (
        .clk_core_pad   (clk_core_pad),
        .spi_sck_pad    (spi_sck_pad),
        .rst_n_pad      (rst_n_pad),
        .spi_cs_n_pad   (spi_cs_n),
        .test_mode      (test_mode),
        .clk_core       (clk_core),
        .clk_spi        (clk_spi),
        .core_rst_n     (core_rst_n),
        .part_rst_n     (part_rst_n),
        .spi_rst_n      (spi_rst_n),
        .spi_chip_rst_n (spi_chip_rst_n)
    );

    // link clock at the east pads
    // The island keeps the link's pad-side cells on the ungated clock, and its root gate clocks the rest of the
    // link domain in the column.
    top_link_island u_link_island (
        .clk_link_pad   (clk_link_pad),
        .clk_core_pad   (clk_core_pad),
        .test_mode      (test_mode),
        .rst_n_pad      (rst_n_pad),
        .wake           (link_wake),
        .busy           (link_busy),
        .beat_data      (beat_data),
        .beat_frame     (beat_frame),
        .clk_link       (clk_link),
        .clk_link_gated (clk_link_gated),
        .link_rst_n     (link_rst_n),
        .heartbeat      (heartbeat),
        .link_data      (link_data),
        .link_frame     (link_frame)
    );

    // partitions
    tdc_part u_part0 (
        .clk         (clk_core),
        .rst_n       (part_rst_n),
        .tube_i      (tube[15:0]),
        .trig_i      (trig),
        .part_id_i   (2'd0),
        .run_i       (run[0]),
        .idle_o      (part_idle[0]),
        .hit_valid_o (hit_valid[0]),
        .hit_data_o  (hit_data[0]),
        .hit_ready_i (hit_ready[0]),
        .reg_req_i   (reg_req[0]),
        .reg_we_i    (reg_we[0]),
        .reg_addr_i  (reg_addr[0]),
        .reg_wdata_i (reg_wdata[0]),
        .reg_ack_o   (reg_ack[0]),
        .reg_rdata_o (reg_rdata[0]),
        .test_mode_i (test_mode),
        .scan_en_i   (scan_en),
        .scan_in_i   (chain[0]),
        .scan_out_o  (chain[1])
    );

    tdc_part u_part1 (
        .clk         (clk_core),
        .rst_n       (part_rst_n),
        .tube_i      (tube[31:16]),
        .trig_i      (trig),
        .part_id_i   (2'd1),
        .run_i       (run[1]),
        .idle_o      (part_idle[1]),
        .hit_valid_o (hit_valid[1]),
        .hit_data_o  (hit_data[1]),
        .hit_ready_i (hit_ready[1]),
        .reg_req_i   (reg_req[1]),
        .reg_we_i    (reg_we[1]),
        .reg_addr_i  (reg_addr[1]),
        .reg_wdata_i (reg_wdata[1]),
        .reg_ack_o   (reg_ack[1]),
        .reg_rdata_o (reg_rdata[1]),
        .test_mode_i (test_mode),
        .scan_en_i   (scan_en),
        .scan_in_i   (chain[1]),
        .scan_out_o  (chain[2])
    );

    tdc_part u_part2 (
        .clk         (clk_core),
        .rst_n       (part_rst_n),
        .tube_i      (tube[47:32]),
        .trig_i      (trig),
        .part_id_i   (2'd2),
        .run_i       (run[2]),
        .idle_o      (part_idle[2]),
        .hit_valid_o (hit_valid[2]),
        .hit_data_o  (hit_data[2]),
        .hit_ready_i (hit_ready[2]),
        .reg_req_i   (reg_req[2]),
        .reg_we_i    (reg_we[2]),
        .reg_addr_i  (reg_addr[2]),
        .reg_wdata_i (reg_wdata[2]),
        .reg_ack_o   (reg_ack[2]),
        .reg_rdata_o (reg_rdata[2]),
        .test_mode_i (test_mode),
        .scan_en_i   (scan_en),
        .scan_in_i   (chain[2]),
        .scan_out_o  (chain[3])
    );

    tdc_part u_part3 (
        .clk         (clk_core),
        .rst_n       (part_rst_n),
        .tube_i      (tube[63:48]),
        .trig_i      (trig),
        .part_id_i   (2'd3),
        .run_i       (run[3]),
        .idle_o      (part_idle[3]),
        .hit_valid_o (hit_valid[3]),
        .hit_data_o  (hit_data[3]),
        .hit_ready_i (hit_ready[3]),
        .reg_req_i   (reg_req[3]),
        .reg_we_i    (reg_we[3]),
        .reg_addr_i  (reg_addr[3]),
        .reg_wdata_i (reg_wdata[3]),
        .reg_ack_o   (reg_ack[3]),
        .reg_rdata_o (reg_rdata[3]),
        .test_mode_i (test_mode),
        .scan_en_i   (scan_en),
        .scan_in_i   (chain[3]),
        .scan_out_o  ()
    );

    // readout path
    top_merge u_merge (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .hit_valid   (hit_valid),
        .hit_data    (hit_data),
        .hit_ready   (hit_ready),
        .space_ok    (space_ok),
        .offered     (offered),
        .write_valid (write_valid),
        .write_data  (write_data)
    );

    top_readout_fifo u_readout_fifo (
        .core_clk       (clk_core),
        .core_rst_n     (core_rst_n),
        .link_clk       (clk_link_gated),
        .link_rst_n     (link_rst_n),
        .test_mode      (test_mode),
        .offered        (offered),
        .write_valid    (write_valid),
        .write_data     (write_data),
        .space_ok       (space_ok),
        .empty          (fifo_empty),
        .full           (fifo_full),
        .word_available (word_available),
        .fetch          (fetch),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .commit         (commit)
    );

    top_link_tx u_link_tx (
        .clk            (clk_link_gated),
        .rst_n          (link_rst_n),
        .test_mode      (test_mode),
        .word_available (word_available),
        .fetch          (fetch),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .commit         (commit),
        .stop_request   (stop_request),
        .stop_ack       (stop_ack),
        .busy           (link_busy),
        .beat_data      (beat_data),
        .beat_frame     (beat_frame)
    );

    top_link_monitor u_link_monitor (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .heartbeat       (heartbeat),
        .buffer_empty    (fifo_empty),
        .stop_ack        (stop_ack),
        .stop_request    (stop_request),
        .stop_seen       (stop_seen),
        .stop_seen_clear (stop_seen_clear),
        .link_wake       (link_wake)
    );

    // registers and calibration
    top_spi_slave u_spi_slave (
        .clk            (clk_spi),
        .select_rst_n   (spi_rst_n),
        .chip_rst_n     (spi_chip_rst_n),
        .test_mode      (test_mode),
        .cs_n           (spi_cs_n),
        .mosi           (spi_mosi),
        .miso           (spi_miso),
        .reply          (spi_reply),
        .reply_tag      (spi_reply_tag),
        .command        (spi_command),
        .command_toggle (spi_toggle),
        .overlong       (spi_overlong)
    );

    top_regfile u_regfile (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .spi_command     (spi_command),
        .spi_toggle      (spi_toggle),
        .spi_overlong    (spi_overlong),
        .spi_cs_n        (spi_cs_n),
        .spi_reply       (spi_reply),
        .spi_reply_tag   (spi_reply_tag),
        .fit_request     (fit_request),
        .fit_write       (fit_write),
        .fit_part        (fit_part),
        .fit_address     (fit_address),
        .fit_write_data  (fit_write_data),
        .fit_ack         (fit_ack),
        .fit_read_data   (fit_read_data),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .run             (run),
        .cal_enable      (cal_enable),
        .fit_min         (fit_min),
        .part_idle       (part_idle),
        .fifo_empty      (fifo_empty),
        .fifo_full       (fifo_full),
        .stop_seen       (stop_seen),
        .stop_seen_clear (stop_seen_clear),
        .fit_busy        (fit_busy),
        .fit_count       (fit_count),
        .fit_tube        (fit_tube)
    );

    top_fitter u_fitter (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .cal_enable (cal_enable),
        .fit_min    (fit_min),
        .request    (fit_request),
        .write      (fit_write),
        .part       (fit_part),
        .address    (fit_address),
        .write_data (fit_write_data),
        .ack        (fit_ack),
        .read_data  (fit_read_data),
        .busy       (fit_busy),
        .fit_count  (fit_count),
        .tube       (fit_tube)
    );

endmodule
