module xprop_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_NS = 6.451;
    localparam real LINK_NS = 10.0;
    localparam real RESET_NS = 40.0;
    localparam int RESET_LINK_CYCLES = 3;

    logic clk_core = 0;
    logic clk_link = 0;
    logic rst_n = 1'bx;
    wire link_clk;
    wire [3:0] link_data;
    wire link_frame;
    wire spi_miso;
    wire [3:0] scan_out;

    int core_cycles = 1000;

    ixora_tdc dut (
        .clk_core_i   (clk_core),
        .rst_n_i      (rst_n),
        .tube_i       (64'd0),
        .trig_i       (1'b0),
        .clk_link_i   (clk_link),
        .link_clk_o   (link_clk),
        .link_data_o  (link_data),
        .link_frame_o (link_frame),
        .spi_sck_i    (1'b0),
        .spi_cs_n_i   (1'b1),
        .spi_mosi_i   (1'b0),
        .spi_miso_o   (spi_miso),
        .test_mode_i  (1'b0),
        .scan_en_i    (1'b0),
        .scan_in_i    (4'd0),
        .scan_out_o   (scan_out)
    );

    // clocks start with the reset, so that no assertion samples the unknown reset
    bit running = 0;
    always begin
        wait (running);
        #(CORE_NS / 2.0) clk_core = ~clk_core;
    end
    always begin
        wait (running);
        #(LINK_NS / 2.0) clk_link = ~clk_link;
    end

    // control outputs, chip pins first and then the ports of each partition instance
    localparam int WATCHED = 17;
    string names [WATCHED] = '{
        "link_frame_o", "link_clk_o", "link_data_o", "spi_miso_o", "scan_out_o",
        "u_part0.idle_o", "u_part0.hit_valid_o", "u_part0.reg_ack_o",
        "u_part1.idle_o", "u_part1.hit_valid_o", "u_part1.reg_ack_o",
        "u_part2.idle_o", "u_part2.hit_valid_o", "u_part2.reg_ack_o",
        "u_part3.idle_o", "u_part3.hit_valid_o", "u_part3.reg_ack_o"};

    function automatic bit [WATCHED-1:0] unknown();
        return {$isunknown(dut.u_part3.reg_ack_o), $isunknown(dut.u_part3.hit_valid_o), $isunknown(dut.u_part3.idle_o),
                $isunknown(dut.u_part2.reg_ack_o), $isunknown(dut.u_part2.hit_valid_o), $isunknown(dut.u_part2.idle_o),
                $isunknown(dut.u_part1.reg_ack_o), $isunknown(dut.u_part1.hit_valid_o), $isunknown(dut.u_part1.idle_o),
                $isunknown(dut.u_part0.reg_ack_o), $isunknown(dut.u_part0.hit_valid_o), $isunknown(dut.u_part0.idle_o),
                $isunknown(scan_out), $isunknown(spi_miso), $isunknown(link_data), $isunknown(link_clk),
                $isunknown(link_frame)};
    endfunction

    initial begin
        int link_edges;
        int samples;
        int unknown_samples [WATCHED];
        real first_unknown_ns [WATCHED];
        realtime release_ns;
        bit [WATCHED-1:0] now;
        bit failed;

        void'($value$plusargs("cycles=%d", core_cycles));
        failed = 0;
        samples = 0;
        for (int signal = 0; signal < WATCHED; signal++) begin
            unknown_samples[signal] = 0;
            first_unknown_ns[signal] = -1.0;
        end

        // The reset pin is unknown at first, as at power-up, and the outputs must be unknown then too,
        // or the check proves nothing.
        #(CORE_NS);
        now = unknown();
        $display("xprop: %0d of %0d control outputs unknown at %0.3f ns", $countones(now), WATCHED, $realtime);
        if (now == '0) begin
            failed = 1;
            $display("xprop: no control output is unknown at the start");
        end

        // reset of the minimum length: 40 ns and three link clock cycles
        rst_n = 0;
        running = 1;
        link_edges = 0;
        fork
            #(RESET_NS);
            while (link_edges < RESET_LINK_CYCLES) begin
                @(posedge clk_link);
                link_edges++;
            end
        join
        rst_n = 1;
        release_ns = $realtime;
        $display("xprop: reset held for %0.3f ns and %0d link cycles", release_ns - CORE_NS, link_edges);

        // one sample in the middle of each half cycle, both clocks running and every input idle
        repeat (core_cycles) begin
            repeat (2) begin
                #(CORE_NS / 4.0);
                now = unknown();
                samples++;
                for (int signal = 0; signal < WATCHED; signal++) begin
                    if (now[signal]) begin
                        unknown_samples[signal]++;
                        if (first_unknown_ns[signal] < 0) first_unknown_ns[signal] = $realtime;
                    end
                end
                #(CORE_NS / 4.0);
            end
        end

        for (int signal = 0; signal < WATCHED; signal++) begin
            if (unknown_samples[signal] != 0) begin
                failed = 1;
                $display("xprop: %s unknown in %0d of %0d samples, first at %0.3f ns", names[signal],
                         unknown_samples[signal], samples, first_unknown_ns[signal]);
            end
        end
        $display("xprop: %0d control outputs, %0d samples over %0d core cycles after release", WATCHED, samples,
                 core_cycles);
        if (failed) begin
            $display("XPROP FAIL");
            $error("control output unknown after reset");
        end else begin
            $display("XPROP PASS");
        end
        $finish;
    end

endmodule
