module mask_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import ixora_model_pkg::REG_PSTATUS;
    import ixora_model_pkg::REG_TUBE_MASK;
    import ixora_model_pkg::REG_DROPPED;

    localparam real HALF_NS = 3.2255;

    logic        clk = 0;
    logic        rst_n = 0;
    logic [15:0] tube = '0;
    logic        trig = 0;
    logic        run = 0;
    logic        idle;
    logic        hit_valid;
    logic [31:0] hit_data;
    logic        reg_req = 0;
    logic        reg_we = 0;
    logic [11:0] reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic [3:0]  scan_out;

    tdc_part dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tube_i      (tube),
        .trig_i      (trig),
        .part_id_i   (2'd1),
        .run_i       (run),
        .idle_o      (idle),
        .hit_valid_o (hit_valid),
        .hit_data_o  (hit_data),
        .hit_ready_i (1'b1),
        .reg_req_i   (reg_req),
        .reg_we_i    (reg_we),
        .reg_addr_i  (reg_addr),
        .reg_wdata_i (reg_wdata),
        .reg_ack_o   (reg_ack),
        .reg_rdata_o (reg_rdata),
        .test_mode_i (1'b0),
        .scan_en_i   (1'b0),
        .scan_in_i   (4'd0),
        .scan_out_o  (scan_out)
    );

    int errors = 0;
    int words[16];
    int widths[16][$];
    bit [15:0] mask = '0;
    bit quiet_window = 0;
    int gate_cycles = 0;

    always #(HALF_NS) clk = ~clk;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("MASK FAIL at %0.1f ns: %s", $realtime, message);
    endfunction

    // words at the port, taken in every cycle since ready is held high
    always @(negedge clk) begin
        if (rst_n && hit_valid === 1'b1) begin
            if (hit_data[31:30] != 2'd1) fail($sformatf("word %08h of another partition", hit_data));
            words[hit_data[29:26]]++;
            widths[hit_data[29:26]].push_back(int'(hit_data[7:0]));
        end
    end

    // Enables are sampled just ahead of the rising edge, after the falling samples have settled. In a quiet
    // window only masked tubes move, so no gate may open outside a realign cycle.
    always @(negedge clk) begin
        #(HALF_NS - 0.2);
        if (quiet_window && dut.realign == 16'd0) begin
            if (dut.u_capture.capture_enable !== 1'b0 || dut.u_capture.fall_enable !== 1'b0) begin
                gate_cycles++;
                if (gate_cycles <= 5) fail($sformatf("gate opened under mask %04h (capture %b, fall %b)", mask,
                                                     dut.u_capture.capture_enable, dut.u_capture.fall_enable));
            end
        end
    end

    `include "../part_register.svh"

    task automatic check_read(bit [11:0] address, bit [15:0] expected, string what);
        bit [15:0] value;
        read(address, value);
        if (value !== expected) fail($sformatf("%s: register %03h reads %04h, expected %04h", what, address, value, expected));
    endtask

    task automatic write_mask(bit [15:0] value);
        write(REG_TUBE_MASK, value);
        mask = value;
        check_read(REG_TUBE_MASK, value, "mask readback");
    endtask

    task automatic pulse(int t, real high_ns);
        #(1.3) tube[t] = 1'b1;
        #(high_ns) tube[t] = 1'b0;
    endtask

    // a width within one half cycle of the pulse's, as two asynchronous edges give
    task automatic check_words(int t, int expected, real high_ns, string what);
        int nominal = $rtoi(high_ns / HALF_NS);
        if (words[t] != expected) fail($sformatf("%s: tube %0d gave %0d words, expected %0d", what, t, words[t], expected));
        while (widths[t].size() > 0) begin
            int width = widths[t].pop_front();
            if (width < nominal - 1 || width > nominal + 1)
                fail($sformatf("%s: tube %0d width %0d, expected %0d", what, t, width, nominal));
        end
    endtask

    task automatic settle();
        cycles(200);
    endtask

    initial begin
        bit [15:0] value;

        cycles(10);
        rst_n = 1'b1;
        cycles(10);

        // the walk table is not reset
        for (int address = 0; address < 256; address++) write(12'(address), 16'd0);
        check_read(REG_TUBE_MASK, 16'h0000, "after reset");
        run = 1'b1;
        cycles(20);

        // reference pulse on an unmasked tube
        pulse(2, 100.0);
        settle();
        check_words(2, 1, 100.0, "unmasked tube");

        // a masked tube's edges and levels wake no gate and give no word
        write_mask(16'h0020);
        quiet_window = 1;
        for (int n = 0; n < 5; n++) begin
            pulse(5, 50.0);
            #(80.0);
        end
        #(1.7) tube[5] = 1'b1;
        cycles(60);
        tube[5] = 1'b0;
        cycles(20);
        quiet_window = 0;
        fork
            pulse(3, 70.0);
            pulse(5, 70.0);
        join
        settle();
        check_words(5, 0, 0.0, "masked tube");
        check_words(3, 1, 70.0, "beside a masked tube");
        check_read(REG_DROPPED + 12'd5, 16'd0, "drops of the masked tube");

        // a mask inside a pulse clears the tube's open pulse, and the trailing edge then finds no gate open
        #(2.1) tube[7] = 1'b1;
        cycles(30);
        if (dut.u_capture.g_tube[7].u_tube.leading_held !== 1'b1) fail("tube 7 holds no leading edge before the mask");
        write_mask(16'h00a0);
        if (dut.u_capture.g_tube[7].u_tube.leading_held !== 1'b0) fail("tube 7 still holds its leading edge under the mask");
        quiet_window = 1;
        cycles(10);
        tube[7] = 1'b0;
        cycles(20);
        quiet_window = 0;
        write_mask(16'h0020);
        settle();
        check_words(7, 0, 0.0, "pulse cut by the mask");
        pulse(7, 60.0);
        settle();
        check_words(7, 1, 60.0, "after the unmask");

        // an unmask while the level differs from the held one makes up no edge, and its trailing edge is refused
        write_mask(16'h0220);
        quiet_window = 1;
        #(0.9) tube[9] = 1'b1;
        cycles(40);
        write_mask(16'h0020);
        cycles(20);
        quiet_window = 0;
        tube[9] = 1'b0;
        settle();
        check_words(9, 0, 0.0, "unmask inside a pulse");
        pulse(9, 80.0);
        settle();
        check_words(9, 1, 80.0, "first pulse after the unmask");

        // the trigger is never masked
        write_mask(16'hffff);
        #(1.1) trig = 1'b1;
        cycles(10);
        trig = 1'b0;
        cycles(10);
        if (dut.u_capture.trigger_valid === 4'd0) fail("trigger not taken with every tube masked");
        for (int t = 0; t < 16; t++) pulse(t, 40.0);
        settle();
        for (int t = 0; t < 16; t++) if (t != 2 && t != 3 && t != 7 && t != 9) check_words(t, 0, 0.0, "every tube masked");
        check_words(2, 1, 100.0, "every tube masked");

        write_mask(16'h0000);
        read(REG_PSTATUS, value);
        if (value[2] !== 1'b1) fail($sformatf("STATUS %04h, expected the run bit", value));

        if (errors == 0) $display("MASK PASS");
        else $display("MASK FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #(2ms);
        $display("MASK FAIL: watchdog");
        $finish;
    end

endmodule
