module ixora_tdc_extra_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import ixora_model_pkg::*;

    ixora_pins pins ();

    ixora_tdc dut (
        .clk_core_i   (pins.clk_core_i),
        .rst_n_i      (pins.rst_n_i),
        .tube_i       (pins.tube_i),
        .trig_i       (pins.trig_i),
        .clk_link_i   (pins.clk_link_i),
        .link_clk_o   (pins.link_clk_o),
        .link_data_o  (pins.link_data_o),
        .link_frame_o (pins.link_frame_o),
        .spi_sck_i    (pins.spi_sck_i),
        .spi_cs_n_i   (pins.spi_cs_n_i),
        .spi_mosi_i   (pins.spi_mosi_i),
        .spi_miso_o   (pins.spi_miso_o),
        .test_mode_i  (pins.test_mode_i),
        .scan_en_i    (pins.scan_en_i),
        .scan_in_i    (pins.scan_in_i),
        .scan_out_o   (pins.scan_out_o)
    );

    core_time clock;
    hit_scoreboard board;
    pulse_generator generator;
    spi_master spi;
    link_receiver receiver;

    real period_ns = 6.451;
    string test_name = "link_clock";
    int seed = 1;
    bit link_hold = 0;
    bit receiving = 0;
    bit watching = 0;
    int arrivals[$];
    int link_edges_checked;

    localparam real LINK_HALF_NS = 5.0;
    localparam real FORWARD_DELAY_NS = 2.0;
    localparam int LINK_GRACE = 16;

    // Two saturated neighbours drain 0.36 pulses a cycle each as built, which the merge serving them in turn
    // allows. A merge that loses a grant slot after every pair brings them to 0.25.
    localparam real DRAIN_FLOOR = 0.3;
    localparam longint DRAIN_SPAN_HC = 800;
    localparam int PULSE_WIDTH = 4;

    // pins and clocks
    initial begin
        pins.clk_core_i = 0;
        pins.clk_link_i = 0;
        pins.rst_n_i = 0;
        pins.tube_i = '0;
        pins.trig_i = 0;
        pins.spi_sck_i = 0;
        pins.spi_cs_n_i = 1;
        pins.spi_mosi_i = 0;
        pins.test_mode_i = 0;
        pins.scan_en_i = 0;
        pins.scan_in_i = '0;
        // keeps this block a timed process, as in the chip bench
        #0;
    end

    task automatic core_clock();
        real high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        real low_ns = period_ns - high_ns;
        forever begin
            #(high_ns);
            pins.clk_core_i = 1;
            #(low_ns);
            pins.clk_core_i = 0;
        end
    endtask

    task automatic link_clock();
        #0.3;
        forever begin
            #(LINK_HALF_NS);
            if (!link_hold) pins.clk_link_i = ~pins.clk_link_i;
        end
    endtask

    // forwarded clock
    // link_clk_o must follow every edge of clk_link_i with the same polarity within the pad and tree delay.
    // A link clock inverted inside the chip moves data and frame with it, so the receiver alone cannot see it.
    realtime link_out_rise;
    realtime link_out_fall;
    always @(posedge pins.link_clk_o) link_out_rise = $realtime;
    always @(negedge pins.link_clk_o) link_out_fall = $realtime;

    always @(posedge pins.clk_link_i) begin
        realtime edge_at;
        edge_at = $realtime;
        if (watching) begin
            #(FORWARD_DELAY_NS);
            if (watching && (pins.link_clk_o !== 1'b1 || link_out_rise < edge_at)) begin
                bench_log::fail($sformatf("link_clk_o is %b %0.1f ns after a rising edge of clk_link_i, its last rise at %0.3f ns",
                                          pins.link_clk_o, FORWARD_DELAY_NS, link_out_rise));
            end
            link_edges_checked++;
        end
    end

    always @(negedge pins.clk_link_i) begin
        realtime edge_at;
        edge_at = $realtime;
        if (watching) begin
            #(FORWARD_DELAY_NS);
            if (watching && (pins.link_clk_o !== 1'b0 || link_out_fall < edge_at)) begin
                bench_log::fail($sformatf("link_clk_o is %b %0.1f ns after a falling edge of clk_link_i, its last fall at %0.3f ns",
                                          pins.link_clk_o, FORWARD_DELAY_NS, link_out_fall));
            end
        end
    end

    // link receiver
    always @(posedge pins.link_clk_o) begin
        bit [31:0] word;
        if (receiving && pins.rst_n_i === 1'b1) begin
            if ($isunknown({pins.link_frame_o, pins.link_data_o})) begin
                bench_log::fail("link data or frame unknown after reset");
            end else if (receiver.sample(pins.link_frame_o, pins.link_data_o, word)) begin
                board.check_word(word);
                arrivals.push_back(word[31:26]);
            end
        end
    end

    // time helpers
    task automatic wait_hc(longint count);
        longint target = clock.half_count + count;
        while (clock.half_count < target) @(pins.clk_core_i);
    endtask

    function automatic longint hc_of_ns(real ns);
        return longint'(ns / clock.half_ns);
    endfunction

    task automatic drain(real quiet_ns = 3000.0);
        int seen;
        realtime quiet_from;
        while (generator.busy()) wait_hc(16);
        seen = receiver.accepted;
        quiet_from = $realtime;
        while ($realtime - quiet_from < quiet_ns) begin
            #100;
            if (receiver.accepted != seen) begin
                seen = receiver.accepted;
                quiet_from = $realtime;
            end
        end
        board.settle();
    endtask

    // register setup
    task automatic write_walk(int part, int width, bit [15:0] value);
        spi.write(part_address(part, width), value);
        board.walk[part][width] = value;
        board.walk_known[part][width] = 1;
    endtask

    task automatic write_control(bit [3:0] run);
        spi.write(ADDR_CONTROL, {12'd0, run});
        for (int part = 0; part < PARTS; part++) begin
            board.run_write(part, run[part], spi.rise_hc, spi.rise_hc + RUN_WINDOW);
        end
    endtask

    task automatic setup(int widths[$], bit [3:0] run);
        bit [15:0] value;
        generator.widths = widths;
        spi.read(ADDR_ID, value);
        if (value != 16'h1dc0) bench_log::fail($sformatf("ID reads %04h", value));
        for (int part = 0; part < PARTS; part++) begin
            if (!run[part]) continue;
            foreach (widths[i]) write_walk(part, widths[i], 16'($urandom_range(0, 700)));
        end
        write_control(run);
        wait_hc(RUN_WINDOW + 2);
    endtask

    task automatic check_status(bit [7:0] mask, bit [7:0] expected, string what);
        bit [15:0] value;
        spi.read(ADDR_STATUS, value);
        if ((value[7:0] & mask) != (expected & mask)) begin
            bench_log::fail($sformatf("%s: STATUS %02h, expected %02h under mask %02h", what, value[7:0], expected, mask));
        end
    endtask

    // forwarded clock while idle, while sending and across a stop
    task automatic test_link_clock();
        int edges_before;
        #2000;
        edges_before = link_edges_checked;
        setup('{6, 20}, 4'hf);
        check_status(8'h1f, 8'h1f, "idle link");
        for (int tube = 0; tube < TUBES; tube += 5) void'(generator.add(tube, clock.half_count + 10 + tube, generator.random_width()));
        drain(1500.0);
        link_hold = 1;
        #300;
        link_hold = 0;
        receiver.allow_cut(LINK_GRACE);
        for (int tube = 2; tube < TUBES; tube += 7) void'(generator.add(tube, clock.half_count + 10 + tube, generator.random_width()));
        drain(1500.0);
        if (board.words < 20) bench_log::fail($sformatf("only %0d words received", board.words));
        if (link_edges_checked - edges_before < 500) bench_log::fail($sformatf("only %0d link clock edges checked", link_edges_checked - edges_before));
    endtask

    // partitions 0 and 1 saturated at their tubes' fastest pulse rate, with the readout buffer far from full
    task automatic test_drain_rate();
        longint start;
        int sent[PARTS];
        int words[PARTS];
        bit [14:0] addresses[$];
        bit [15:0] dropped[$];
        setup('{PULSE_WIDTH}, 4'h3);
        start = clock.half_count + 10;
        for (int tube = 0; tube < 32; tube++) begin
            longint at = start + tube % 3;
            while (at < start + DRAIN_SPAN_HC) at = generator.add(tube, at, PULSE_WIDTH, 1) + PULSE_WIDTH + MIN_GAP;
        end
        drain(3000.0);
        for (int tube = 0; tube < 32; tube++) addresses.push_back(part_address(tube / 16, REG_DROPPED + tube % 16));
        spi.read_many(addresses, dropped);
        for (int tube = 0; tube < 32; tube++) begin
            if (board.received[tube] + dropped[tube] != board.sent[tube]) begin
                bench_log::fail($sformatf("tube %0d: %0d words and %0d drops for %0d pulses",
                                          tube, board.received[tube], dropped[tube], board.sent[tube]));
            end
            sent[tube / 16] += board.sent[tube];
            words[tube / 16] += board.received[tube];
        end
        // every tube buffer was full at the end of the span, so what passed beyond them is the partition's drain
        for (int part = 0; part < 2; part++) begin
            real rate = (words[part] - 16 * 4) / (DRAIN_SPAN_HC / 2.0);
            $display("FIGURE drain_part%0d_pulses_per_cycle %0.3f", part, rate);
            if (words[part] >= sent[part]) bench_log::fail($sformatf("partition %0d dropped nothing: not saturated", part));
            if (rate < DRAIN_FLOOR) begin
                bench_log::fail($sformatf("partition %0d drained %0.3f pulses a cycle under saturation, expected at least %0.3f",
                                          part, rate, DRAIN_FLOOR));
            end
        end
        check_status(8'h1f, 8'h1f, "after the drain");
    endtask

    // The four partitions are one design and take the same cycles from pin to hit stream. Pulses at the same
    // instant in partitions p and p + 2 then reach the merge together, and after a grant to p - 1 the round
    // robin takes p first. A partition that is a cycle late loses that turn.
    task automatic test_merge_turns();
        setup('{6}, 4'hf);
        for (int round = 0; round < 8; round++) begin
            int part = round % PARTS;
            int other = (part + 2) % PARTS;
            int tube = 3 + round;
            longint lead;
            void'(generator.add(((part + PARTS - 1) % PARTS) * 16 + tube, clock.half_count + 10, 6));
            drain(800.0);
            arrivals.delete();
            wait_hc($urandom_range(0, 9));
            lead = clock.half_count + 10;
            if (generator.add(part * 16 + tube, lead, 6) != lead || generator.add(other * 16 + tube, lead, 6) != lead) begin
                bench_log::fail("testbench: pulses of a turn not placed together");
            end
            drain(800.0);
            if (arrivals.size() != 2 || arrivals[0] != part * 16 + tube || arrivals[1] != other * 16 + tube) begin
                string order = "";
                foreach (arrivals[i]) order = {order, $sformatf(" %0d", arrivals[i])};
                bench_log::fail($sformatf("after a grant to partition %0d, words of tubes%s arrived, expected %0d then %0d",
                                          (part + PARTS - 1) % PARTS, order, part * 16 + tube, other * 16 + tube));
            end
        end
    endtask

    // The trigger is high from 20 ns into the chip reset until 45 ns after its release. No partition may take
    // that as a trigger, so a pulse ahead of any later trigger is unmatched in every partition, and one after a
    // real trigger is matched.
    task automatic test_reset_trigger();
        bit [14:0] addresses[$];
        bit [15:0] unmatched[$];
        longint lead;
        setup('{6}, 4'hf);
        for (int part = 0; part < PARTS; part++) begin
            addresses.push_back(part_address(part, REG_UNMATCHED));
            void'(generator.add(part * 16 + 5, clock.half_count + 10 + 20 * part, 6));
        end
        drain(1500.0);
        spi.read_many(addresses, unmatched);
        foreach (unmatched[part]) begin
            if (unmatched[part] != 1) begin
                bench_log::fail($sformatf("partition %0d: UNMATCHED reads %0d after a pulse with no trigger since the reset, expected 1",
                                          part, unmatched[part]));
            end
        end
        lead = generator.add(TRIGGER_LINE, clock.half_count + 10, 6);
        for (int part = 0; part < PARTS; part++) void'(generator.add(part * 16 + 6, lead + 40, 6));
        drain(1500.0);
        spi.read_many(addresses, unmatched);
        foreach (unmatched[part]) begin
            if (unmatched[part] != 1) begin
                bench_log::fail($sformatf("partition %0d: UNMATCHED reads %0d after a pulse 40 half cycles behind a trigger, expected 1",
                                          part, unmatched[part]));
            end
        end
    endtask

    initial begin
        static real watchdog_us = 200.0;
        if ($value$plusargs("period_ns=%f", period_ns)) ;
        if ($value$plusargs("test=%s", test_name)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        void'($urandom(seed));

        clock = new();
        clock.half_ns = period_ns / 2.0;
        board = new(clock);
        generator = new(pins, clock, board);
        spi = new(pins, clock);
        receiver = new();
        receiving = 1;

        fork
            core_clock();
            link_clock();
            generator.run();
            begin
                #(watchdog_us * 1000.0);
                bench_log::fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        bench_log::note($sformatf("test %s seed %0d clk_core period %0.3f ns", test_name, seed, period_ns));
        if (test_name == "reset_trigger") begin
            fork
                begin
                    #20;
                    pins.trig_i = 1;
                    #65;
                    pins.trig_i = 0;
                end
            join_none
        end
        #40;
        pins.rst_n_i = 1;
        board.chip_reset_released();
        receiver.allow_cut(LINK_GRACE);
        #3;
        watching = 1;

        case (test_name)
            "link_clock": test_link_clock();
            "drain_rate": test_drain_rate();
            "merge_turns": test_merge_turns();
            "reset_trigger": test_reset_trigger();
            default: bench_log::fail($sformatf("unknown test %s", test_name));
        endcase

        watching = 0;
        board.settle();
        bench_log::note($sformatf("%0d words checked, %0d SPI transfers, %0d link clock edges checked",
                                  board.words, spi.transfers, link_edges_checked));
        if (bench_log::errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", bench_log::errors);
        $finish;
    end

endmodule
