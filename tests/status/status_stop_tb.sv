module status_stop_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import ixora_model_pkg::ADDR_ID;
    import ixora_model_pkg::ADDR_STATUS;

    localparam int LINK_STOP_BIT = 6;
    localparam int STARTS = 4;
    localparam int STEPS = 49;
    localparam real FIRST_CYCLES = 3.0;
    localparam real STEP_CYCLES = 0.25;

    real lead_ns = 10.0;
    real gap_ns = 200.0;
    real reset_ns = 100.0;
    real stop_ns = 3000.0;
    real running_ns = 2000.0;

    `include "../chip_hookup.svh"

    int seed = 1;
    int errors = 0;
    int printed = 0;
    int failed_steps = 0;
    int lost_stops = 0;
    int bad_replies = 0;
    int steps_run = 0;
    int first_seen = 0;
    int second_seen = 0;
    int start = 0;
    real select_cycles = 0.0;
    bit in_step = 0;
    bit step_failed;
    bit link_running = 0;
    realtime link_rise_at = 0.0;
    realtime select_rise_at = -1.0e6;
    bit [14:0] previous_address;


    // link clock; clearing link_running holds it low from the next falling edge
    always begin
        wait (link_running);
        clk_link = 1;
        link_rise_at = $realtime;
        #(LINK_HALF_NS);
        clk_link = 0;
        #(LINK_HALF_NS);
    end

    function automatic void fail(string message);
        errors++;
        step_failed = 1;
        if (printed < 60 && in_step) begin
            $display("STATUS_STOP FAIL: %s, select %0.2f core cycles after the last link edge, start %0d",
                     message, select_cycles, start);
        end else if (printed < 60) begin
            $display("STATUS_STOP FAIL: %s, after the reset of start %0d", message, start);
        end
        printed++;
    endfunction

    function automatic real random_ns(real below_ns);
        return $urandom_range($rtoi(below_ns * 1000.0) - 1) / 1000.0;
    endfunction

    task automatic wait_until(realtime at);
        if ($realtime < at) #(at - $realtime);
    endtask

    // A positive stop_after_ns stops the link clock at its first rising edge after the last SCK edge and
    // raises select that long after it.
    task automatic shift(bit [14:0] address, real stop_after_ns, output logic [31:0] reply);
        bit [31:0] command = {1'b0, address, 16'd0};
        wait_until(select_rise_at + gap_ns);
        reply = 'x;
        cs_n = 0;
        mosi = command[31];
        #(lead_ns);
        for (int i = 0; i < 32; i++) begin
            reply[31 - i] = miso;
            sck = 1;
            #(SCK_HALF_NS);
            sck = 0;
            mosi = (i < 31) ? command[30 - i] : 1'b0;
            if (i < 31) #(SCK_HALF_NS);
        end
        if (stop_after_ns > 0.0) begin
            @(posedge clk_link);
            link_running = 0;
            #(stop_after_ns);
        end else begin
            #(lead_ns);
        end
        cs_n = 1;
        select_rise_at = $realtime;
    endtask

    // a read whose reply answers the read before it; returns that read's data when the reply is well formed
    task automatic read(string what, bit [14:0] address, output logic [15:0] data, output bit valid,
                        input real stop_after_ns = -1.0);
        logic [31:0] reply;
        bit [14:0] answered = previous_address;
        shift(address, stop_after_ns, reply);
        previous_address = address;
        data = reply[15:0];
        valid = 0;
        if ($isunknown(reply)) begin
            fail($sformatf("%s: reply %08h has unknown bits", what, reply));
        end else if (reply[31] !== 1'b1) begin
            fail($sformatf("%s: reply %08h incomplete", what, reply));
        end else if (reply[30:16] !== answered) begin
            fail($sformatf("%s: reply %08h answers address %04h, expected %04h", what, reply, reply[30:16], answered));
        end else if (answered == ADDR_ID && reply[15:0] !== DESIGN_ID) begin
            fail($sformatf("%s: ID reads %04h, expected %04h", what, reply[15:0], DESIGN_ID));
        end else if (answered == ADDR_STATUS && reply[15:8] !== 8'd0) begin
            fail($sformatf("%s: STATUS reads %04h, with bits above 7 set", what, reply[15:0]));
        end else begin
            valid = 1;
        end
        if (!valid) bad_replies++;
    endtask

    task automatic chip_reset(real link_start_ns);
        logic [31:0] reply;
        logic [15:0] data;
        bit valid;
        link_running = 0;
        rst_n = 0;
        #(link_start_ns);
        link_running = 1;
        #(reset_ns);
        rst_n = 1;
        select_rise_at = $realtime;
        previous_address = '0;

        shift(ADDR_STATUS, -1.0, reply);
        previous_address = ADDR_STATUS;
        if (reply !== 32'd0) begin
            fail($sformatf("first reply %08h, expected all zeros", reply));
            bad_replies++;
        end
        read("second STATUS read after reset", ADDR_STATUS, data, valid);
    endtask

    // STATUS read, STATUS read with the link stopping under it, fetch, restart, STATUS read and fetch
    task automatic step(real cycles);
        logic [15:0] earlier;
        logic [15:0] first;
        logic [15:0] second;
        logic [15:0] data;
        bit earlier_valid;
        bit first_valid;
        bit second_valid;
        bit valid;

        in_step = 1;
        step_failed = 0;
        select_cycles = cycles;
        read("STATUS read before the stop", ADDR_STATUS, data, valid);

        // the extra delay moves the link edge that the stop follows against the core clock
        wait_until(select_rise_at + gap_ns + random_ns(2.0 * PERIOD_NS));

        read("STATUS read with the stop", ADDR_STATUS, earlier, earlier_valid, cycles * PERIOD_NS);
        if (earlier_valid && earlier[LINK_STOP_BIT] !== 1'b0) fail("STATUS[6] set with the link clock running");
        select_cycles = (select_rise_at - link_rise_at) / PERIOD_NS;

        read("ID read after the stop", ADDR_ID, first, first_valid);

        wait_until(link_rise_at + stop_ns + random_ns(2.0 * LINK_HALF_NS));
        link_running = 1;
        #(running_ns);
        read("STATUS read after the restart", ADDR_STATUS, data, valid);
        read("ID read after the restart", ADDR_ID, second, second_valid);

        if (first_valid && first[LINK_STOP_BIT] === 1'b1) first_seen++;
        if (second_valid && second[LINK_STOP_BIT] === 1'b1) second_seen++;
        if (first_valid && second_valid && first[LINK_STOP_BIT] === 1'b0 && second[LINK_STOP_BIT] === 1'b0) begin
            lost_stops++;
            fail("stop lost");
        end
        if (step_failed) failed_steps++;
        steps_run++;
        in_step = 0;
    endtask

    initial begin
        real link_start_ns;
        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));
        $display("STATUS_STOP seed %0d, %0d starts of %0d steps, select %0.2f to %0.2f core cycles after the last link edge",
                 seed, STARTS, STEPS, FIRST_CYCLES, FIRST_CYCLES + (STEPS - 1) * STEP_CYCLES);

        for (start = 0; start < STARTS; start++) begin
            link_start_ns = 4.0 * LINK_HALF_NS + random_ns(2.0 * LINK_HALF_NS);
            $display("STATUS_STOP start %0d: link clock starts %0.3f ns into the reset", start, link_start_ns);
            chip_reset(link_start_ns);
            for (int index = 0; index < STEPS; index++) step(FIRST_CYCLES + index * STEP_CYCLES);
        end

        $display("STATUS_STOP stop seen in the first STATUS reply after it %0d times, in the second %0d times",
                 first_seen, second_seen);
        $display("STATUS_STOP %0d of %0d steps failed, %0d stops lost, %0d bad replies",
                 failed_steps, steps_run, lost_stops, bad_replies);
        if (errors == 0 && steps_run == STARTS * STEPS) begin
            $display("STATUS_STOP PASS");
        end else begin
            $error("STATUS_STOP %0d errors", errors);
            $display("STATUS_STOP FAIL");
        end
        $finish;
    end

    initial begin
        #(5ms);
        $error("STATUS_STOP watchdog");
        $display("STATUS_STOP FAIL");
        $finish;
    end

endmodule
