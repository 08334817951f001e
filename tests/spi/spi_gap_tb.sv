module spi_gap_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import ixora_model_pkg::ADDR_ID;
    import ixora_model_pkg::ADDR_FIT_MIN;
    import ixora_model_pkg::REG_T0;
    import ixora_model_pkg::part_address;

    localparam bit [15:0] FIT_MIN_RESET = 16'd16384;

    // MISO reaches the master 11 ns after the RTL moves it, which covers the core clock's insertion delay and
    // the path to the pad at the slow corner, and the 9.3 ns from SCK as well. The 5 ns window is the setup
    // that the output delay on MISO leaves the master. Together they stay below the 25 ns half period of SCK,
    // so the data bits launched at falling edges are still sampled as sent.
    real miso_delay_ns = 11.0;
    real setup_ns = 5.0;
    real gap_ns = 20.0;
    real lead_ns = 10.0;
    real settle_ns = 1100.0;
    real phase_step_ns = 0.25;

    `include "../chip_hookup.svh"

    logic        miso_master;

    int errors = 0;
    int failed_phases = 0;
    realtime miso_moved_at = 0.0;
    realtime select_rise_at = -1.0e6;
    bit [31:0] expected = 32'd0;

    always #(LINK_HALF_NS) clk_link = ~clk_link;

    // miso at the master
    always @(miso) miso_master <= #(miso_delay_ns) miso;
    always @(miso_master) miso_moved_at = $realtime;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40) $display("SPI_GAP FAIL at %0.1f ns: %s", $realtime, message);
    endfunction


    // The caller checks the first bit, from its value and from how long MISO had been still before the edge.
    // A phase of 0 or more raises select at that delay after a rising edge of clk_core_i.
    task automatic shift(bit [31:0] command, int bits, real phase_ns, output logic [31:0] reply,
                         output real first_quiet_ns);
        reply = 'x;
        cs_n = 0;
        mosi = command[31];
        #(lead_ns);
        for (int i = 0; i < bits; i++) begin
            if (i < 32) reply[31 - i] = miso_master;
            if (i == 0) begin
                first_quiet_ns = $realtime - miso_moved_at;
            end else begin
                if ($isunknown(miso_master)) fail($sformatf("MISO unknown at rising edge %0d", i + 1));
                if ($realtime - miso_moved_at < setup_ns) begin
                    fail($sformatf("MISO moved %0.2f ns before rising edge %0d, inside the %0.2f ns setup window",
                                   $realtime - miso_moved_at, i + 1, setup_ns));
                end
            end
            sck = 1;
            #(SCK_HALF_NS);
            sck = 0;
            mosi = (i < 31) ? command[30 - i] : 1'b0;
            if (i < bits - 1) #(SCK_HALF_NS);
        end
        #(lead_ns);
        if (phase_ns >= 0.0) begin
            @(posedge clk_core);
            #(phase_ns);
        end
        cs_n = 1;
        mosi = 0;
        select_rise_at = $realtime;
    endtask

    task automatic wait_gap(real ns);
        if ($realtime < select_rise_at + ns) #(select_rise_at + ns - $realtime);
    endtask

    function automatic void check_first(string what, logic value, real quiet_ns, logic want);
        if (value !== want || quiet_ns < setup_ns) begin
            fail($sformatf("%s: bit 31 sampled %b with MISO still for %0.2f ns, expected %b still for %0.2f ns",
                           what, value, quiet_ns, want, setup_ns));
        end
    endfunction

    // a 32-bit access after a settled gap, which must shift out the reply to the last transfer acted on
    task automatic access(string what, bit write, bit [14:0] address, bit [15:0] data, bit [15:0] read_value,
                          real phase_ns = -1.0);
        logic [31:0] reply;
        real quiet_ns;
        wait_gap(settle_ns);
        shift({write, address, data}, 32, phase_ns, reply, quiet_ns);
        check_first(what, reply[31], quiet_ns, expected[31]);
        if (reply !== expected) fail($sformatf("%s: reply %08h, expected %08h", what, reply, expected));
        expected = {1'b1, address, write ? data : read_value};
    endtask

    // a transfer of another length is ignored and leaves the reply as it was
    task automatic cut(string what, bit [31:0] command, int bits);
        logic [31:0] reply;
        logic [31:0] mask;
        real quiet_ns;
        wait_gap(settle_ns);
        shift(command, bits, -1.0, reply, quiet_ns);
        mask = (bits >= 32) ? '1 : ~(32'hffff_ffff >> bits);
        check_first(what, reply[31], quiet_ns, expected[31]);
        if ((reply & mask) !== (expected & mask)) begin
            fail($sformatf("%s: %0d bits shifted out %08h, expected %08h", what, bits, reply & mask, expected & mask));
        end
    endtask

    // Z, then A with select rising at the phase, then B exactly gap_ns later
    task automatic gap_sequence(int index, real phase_ns);
        int part = index % 4;
        int tube = index % 16;
        bit [14:0] address_b = part_address(part, REG_T0 + 12'(tube));
        bit [15:0] data_b = 16'h0a00 + 16'(index);
        logic [31:0] reply;
        real quiet_ns;
        real moved_ns;
        string verdict;

        access("Z, ID read", 1'b0, ADDR_ID, 16'd0, DESIGN_ID);
        access("A, partition read", 1'b0, part_address((index + 1) % 4, REG_T0 + 12'(tube)), 16'd0, 16'd0, phase_ns);

        wait_gap(gap_ns);
        shift({1'b1, address_b, data_b}, 32, -1.0, reply, quiet_ns);
        moved_ns = gap_ns + lead_ns - quiet_ns;
        verdict = "";
        if (reply[31] !== 1'b0 || quiet_ns < setup_ns) begin
            failed_phases++;
            errors++;
            verdict = "FAIL ";
        end
        $display("SPI_GAP %sphase %0.3f ns: bit 31 of B sampled %b, MISO last moved %0.2f ns before the edge (%+0.2f ns from select rising)",
                 verdict, phase_ns, reply[31], quiet_ns, moved_ns);

        // B ends 1.6 us after A, later than any partition access takes, so B is served and not ignored
        expected = {1'b1, address_b, data_b};
        access("C, read after B", 1'b0, address_b, 16'd0, data_b);
    endtask

    initial begin
        int phases;
        if ($value$plusargs("miso_delay_ns=%f", miso_delay_ns)) ;
        if ($value$plusargs("setup_ns=%f", setup_ns)) ;
        if ($value$plusargs("phase_step_ns=%f", phase_step_ns)) ;
        phases = $rtoi($ceil(PERIOD_NS / phase_step_ns));
        $display("SPI_GAP MISO delay %0.2f ns, setup window %0.2f ns, select gap %0.2f ns, first SCK edge %0.2f ns after select",
                 miso_delay_ns, setup_ns, gap_ns, lead_ns);
        $display("SPI_GAP %0d phases in steps of %0.3f ns, each from a rising edge of clk_core_i to select rising after A",
                 phases, phase_step_ns);

        #100;
        rst_n = 1;
        #200;

        // first reply after reset
        expected = 32'd0;
        access("first after reset", 1'b0, ADDR_ID, 16'd0, DESIGN_ID);

        // the phases sit half a step off the clock edges, so that select never rises on one
        for (int index = 0; index < phases; index++) begin
            gap_sequence(index, (index + 0.5) * phase_step_ns);
        end
        access("ID read after the sweep", 1'b0, ADDR_ID, 16'd0, DESIGN_ID);

        // writes carried by 31 and 33 bits change nothing
        access("FIT_MIN read", 1'b0, ADDR_FIT_MIN, 16'd0, FIT_MIN_RESET);
        cut("31 bits", {1'b1, ADDR_FIT_MIN, 16'h1234}, 31);
        cut("33 bits", {1'b1, ADDR_FIT_MIN, 16'h2345}, 33);
        access("ID read after the ignored transfers", 1'b0, ADDR_ID, 16'd0, DESIGN_ID);
        access("FIT_MIN read after the ignored writes", 1'b0, ADDR_FIT_MIN, 16'd0, FIT_MIN_RESET);
        access("closing ID read", 1'b0, ADDR_ID, 16'd0, DESIGN_ID);

        $display("SPI_GAP %0d of %0d phases failed, %0d errors", failed_phases, phases, errors);
        if (errors == 0) begin
            $display("SPI_GAP PASS");
        end else begin
            $error("SPI_GAP %0d errors", errors);
            $display("SPI_GAP FAIL");
        end
        $finish;
    end

    initial begin
        #(2ms);
        $error("SPI_GAP watchdog");
        $display("SPI_GAP FAIL");
        $finish;
    end

endmodule
