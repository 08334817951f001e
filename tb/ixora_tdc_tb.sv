module ixora_tdc_tb;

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
    string test_name = "workload";
    int seed = 1;
    bit link_hold = 0;
    bit receiving = 0;
    bit [3:0] run_bits = 0;
    bit calibrate = 0;
    int walk_max = 700;
    localparam int LINK_GRACE = 16;
    localparam real LATENCY_BOUND_NS = 100000.0;
    localparam real OVERLOAD_KHZ = 6000.0;
    localparam real OVERLOAD_NS = 120000.0;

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

        // The delay keeps this block a timed process. Verilator 5.046 otherwise takes these pins as set once,
        // since all later writes come through a virtual interface, and never updates logic that joins a pin with
        // a variable set at elaboration.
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

    // the link clock holds its level while link_hold is set
    task automatic link_clock();
        #0.3;
        forever begin
            #5;
            if (!link_hold) pins.clk_link_i = ~pins.clk_link_i;
        end
    endtask

    // link receiver
    int frame_beats;
    bit [31:0] last_word[TUBES];
    always @(posedge pins.link_clk_o) begin
        bit [31:0] word;
        if (pins.link_frame_o === 1'b1) frame_beats++;
        if (receiving && pins.rst_n_i === 1'b1) begin
            if ($isunknown({pins.link_frame_o, pins.link_data_o})) begin
                bench_log::fail("link data or frame unknown after reset");
            end else if (receiver.sample(pins.link_frame_o, pins.link_data_o, word)) begin
                last_word[word[31:26]] = word;
                board.check_word(word);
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

    // a transfer started after this wait has its select rising at about half cycle `rise`
    task automatic wait_rise(longint rise);
        wait_hc(rise - hc_of_ns(32 * 50.0 + 10.0) - clock.half_count);
    endtask

    // resets and stops
    task automatic chip_reset(real length_ns = 40.0);
        pins.rst_n_i = 0;
        board.chip_reset();
        spi.chip_reset();
        run_bits = 0;
        calibrate = 0;
        #(length_ns);
        pins.rst_n_i = 1;
        receiver.allow_cut(LINK_GRACE);
        board.chip_reset_released();
    endtask

    task automatic link_release();
        link_hold = 0;
        receiver.allow_cut(LINK_GRACE);
    endtask

    task automatic link_stop(real length_ns);
        link_hold = 1;
        #(length_ns);
        link_release();
    endtask

    // stops the link clock after beat `beat` of a word was sampled, or after it was launched and before it is sampled
    task automatic link_stop_at_beat(int beat, bit sampled, real length_ns);
        int wanted = sampled ? beat - 1 : beat - 2;
        int seen_words;
        forever begin
            seen_words = receiver.accepted;
            @(posedge pins.link_clk_o);
            #1;
            if (wanted >= 0 && wanted < 7 && receiver.count == wanted) break;
            if ((wanted < 0 || wanted == 7) && receiver.accepted != seen_words) break;
        end
        if (!sampled) @(negedge pins.clk_link_i);
        #0.5;
        link_stop(length_ns);
    endtask

    // register access helpers
    function automatic bit [15:0] control_value(bit [3:0] run, bit enable_fit);
        return {11'd0, enable_fit, run};
    endfunction

    task automatic write_control(bit [3:0] run, bit enable_fit);
        spi.write(ADDR_CONTROL, control_value(run, enable_fit));
        for (int part = 0; part < PARTS; part++) begin
            board.run_write(part, run[part], spi.rise_hc, spi.rise_hc + RUN_WINDOW);
        end
        run_bits = run;
        calibrate = enable_fit;
    endtask

    task automatic write_walk(int part, int width, bit [15:0] value);
        spi.write(part_address(part, width), value);
        board.walk[part][width] = value;
        board.walk_known[part][width] = 1;
    endtask

    task automatic write_t0(int tube, bit [15:0] value);
        spi.write(part_address(tube / 16, REG_T0 + tube % 16), value);
        board.t0[tube] = value;
        board.t0_known[tube] = 1;
    endtask

    task automatic write_offset(int part, bit [15:0] value);
        spi.write(part_address(part, REG_OFFSET), value);
        board.offset[part] = value;
    endtask

    // edges up to the select rise see the old mask, and edges from 1 us after it the new one
    task automatic write_mask(int part, bit [15:0] value);
        spi.write(part_address(part, REG_TUBE_MASK), value);
        board.mask_write(part, value, spi.rise_hc + 1, spi.rise_hc + hc_of_ns(1000.0) + 1);
    endtask

    // pulses that the bench places to be cut by a mask must lie where the model says the mask cuts them
    function automatic void check_cut(pulse cut[$]);
        foreach (cut[i]) begin
            if (board.mask_kind(cut[i]) != FORBIDDEN) begin
                bench_log::fail($sformatf("testbench: the pulse of tube %0d at %0d is not cut by the mask", cut[i].tube, cut[i].lead));
            end
        end
    endfunction

    task automatic clear_tube(int tube);
        spi.write(part_address(tube / 16, REG_CLEAR), 16'(tube % 16));
        board.clear_spectrum(tube, spi.rise_hc + ACCESS_WINDOW);
    endtask

    task automatic wait_clear(int part);
        bit [15:0] value;
        for (int poll = 0; poll < 20; poll++) begin
            spi.read(part_address(part, REG_CLEAR), value);
            if (!value[0]) return;
        end
        bench_log::fail($sformatf("clear of partition %0d still pending", part));
    endtask

    task automatic part_reset(int part);
        spi.write(part_address(part, REG_COMMAND), 16'h0001);
        board.part_reset(part, spi.rise_hc + ACCESS_WINDOW);
    endtask

    task automatic check_bins(int tube, int bin_list[$]);
        bit [14:0] addresses[$];
        bit [15:0] values[$];
        foreach (bin_list[i]) addresses.push_back(part_address(tube / 16, REG_BIN + (tube % 16) * 128 + bin_list[i]));
        spi.read_many(addresses, values);
        foreach (bin_list[i]) begin
            int low = board.bin_low[tube][bin_list[i]];
            int high = board.bin_high[tube][bin_list[i]];
            if (values[i] < low || values[i] > high) begin
                bench_log::fail($sformatf("tube %0d bin %0d reads %0d, expected %0d to %0d",
                                          tube, bin_list[i], values[i], low, high));
            end
        end
    endtask

    task automatic check_unmatched(int part);
        bit [15:0] value;
        spi.read(part_address(part, REG_UNMATCHED), value);
        if (value < board.unmatched_low[part] || value > board.unmatched_high[part]) begin
            bench_log::fail($sformatf("partition %0d UNMATCHED reads %0d, expected %0d to %0d",
                                      part, value, board.unmatched_low[part], board.unmatched_high[part]));
        end
    endtask

    task automatic read_dropped(output bit [15:0] values[$]);
        bit [14:0] addresses[$];
        for (int tube = 0; tube < TUBES; tube++) addresses.push_back(part_address(tube / 16, REG_DROPPED + tube % 16));
        spi.read_many(addresses, values);
    endtask

    // every DROPPED counter against the droppable pulses sent since it was last reset
    task automatic check_dropped(string what);
        bit [15:0] values[$];
        read_dropped(values);
        for (int tube = 0; tube < TUBES; tube++) begin
            int bound = board.drop_bound(tube);
            if (values[tube] > bound) begin
                bench_log::fail($sformatf("%s: DROPPED of tube %0d reads %0d, expected at most %0d", what, tube, values[tube], bound));
            end
        end
    endtask

    task automatic check_tube_masks(string what);
        bit [14:0] addresses[$];
        bit [15:0] values[$];
        for (int part = 0; part < PARTS; part++) addresses.push_back(part_address(part, REG_TUBE_MASK));
        spi.read_many(addresses, values);
        for (int part = 0; part < PARTS; part++) begin
            if (values[part] != board.tube_mask[part]) begin
                bench_log::fail($sformatf("%s: TUBE_MASK of partition %0d reads %04h, expected %04h",
                                          what, part, values[part], board.tube_mask[part]));
            end
        end
    endtask

    task automatic check_masked(bit [14:0] address, bit [15:0] mask, bit [15:0] expected, string what);
        bit [15:0] value;
        spi.read(address, value);
        if ((value & mask) != (expected & mask)) begin
            bench_log::fail($sformatf("%s: register %04h reads %04h, expected %04h under mask %04h", what, address, value, expected, mask));
        end
    endtask

    task automatic check_status(bit [7:0] mask, bit [7:0] expected, string what);
        bit [15:0] value;
        spi.read(ADDR_STATUS, value);
        if ((value[7:0] & mask) != (expected & mask)) begin
            bench_log::fail($sformatf("%s: STATUS %02h, expected %02h under mask %02h", what, value[7:0], expected, mask));
        end
    endtask

    // pulses
    task automatic restart_probe(int part);
        longint lead = spi.rise_hc + RUN_WINDOW + 1;
        for (int tube = part * 16; tube < part * 16 + 16; tube++) begin
            longint placed = generator.add(tube, lead, generator.random_width());
            if (placed != lead) bench_log::note($sformatf("restart probe on tube %0d moved to %0d", tube, placed));
        end
    endtask

    task automatic fill_rounds(int rounds, bit [63:0] mask);
        longint start = clock.half_count + 10;
        for (int round = 0; round < rounds; round++) begin
            for (int tube = 0; tube < TUBES; tube++) begin
                if (mask[tube]) void'(generator.add(tube, start + round * 320 + $urandom_range(0, 250), generator.random_width()));
            end
        end
    endtask

    task automatic drain(real quiet_ns = 3000.0, bit all_edges = 1);
        int seen;
        realtime quiet_from;
        while (all_edges && generator.busy()) wait_hc(16);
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

    task automatic setup(int widths[$], bit [3:0] run = 4'hf);
        bit [15:0] value;
        generator.widths = widths;
        spi.read(ADDR_ID, value);
        if (value != 16'h1dc0) bench_log::fail($sformatf("ID reads %04h", value));
        for (int part = 0; part < PARTS; part++) begin
            foreach (widths[i]) write_walk(part, widths[i], 16'($urandom_range(0, walk_max)));
        end
        if (run != 0) begin
            write_control(run, 0);
            wait_hc(RUN_WINDOW + 2);
        end
    endtask

    // one pulse on tube 6 of every partition at the same instant; the four words must carry the same time
    task automatic check_aligned(string what, int width);
        int earlier[PARTS];
        bit [17:0] times[PARTS];
        longint lead = clock.half_count + 20;
        for (int part = 0; part < PARTS; part++) begin
            earlier[part] = board.received[part * 16 + 6];
            if (generator.add(part * 16 + 6, lead, width) != lead) bench_log::fail("testbench: aligned pulses not placed together");
        end
        drain(2000.0);
        for (int part = 0; part < PARTS; part++) begin
            times[part] = last_word[part * 16 + 6][25:8];
            if (board.received[part * 16 + 6] != earlier[part] + 1) begin
                bench_log::fail($sformatf("%s: no word of the aligned pulse on tube %0d", what, part * 16 + 6));
            end
        end
        for (int part = 1; part < PARTS; part++) begin
            bit [17:0] expected = times[0];
            if (times[part] != expected) begin
                bench_log::fail($sformatf("%s: partition %0d gives time %0d for the aligned pulse, expected %0d as in partition 0",
                                          what, part, times[part], expected));
            end
        end
    endtask

    // sustained load at the rated 195 kHz per tube
    task automatic test_workload();
        longint span = hc_of_ns(100000.0);
        int pulses;
        int words_before;
        realtime from_ns;
        real rate_khz = 195.0;
        if ($value$plusargs("rate_khz=%f", rate_khz)) ;
        setup('{4, 7, 12, 30, 255});
        for (int part = 0; part < PARTS; part++) write_t0(part * 16 + $urandom_range(0, 15), 16'($urandom_range(1, 4000)));
        board.latency_limit = hc_of_ns(LATENCY_BOUND_NS);
        from_ns = $realtime;
        $display("FIGURE sustained_from_ns %0.0f", from_ns);
        words_before = receiver.accepted;
        pulses = generator.traffic('1, rate_khz, span);
        for (longint at = clock.half_count + 100; at < clock.half_count + span; at += 900 + $urandom_range(0, 200)) begin
            void'(generator.add(TRIGGER_LINE, at, 8));
        end
        bench_log::note($sformatf("%0d pulses scheduled over %0d half cycles", pulses, span));
        wait_hc(span);
        $display("FIGURE sustained_to_ns %0.0f", $realtime);
        $display("FIGURE workload_mhits_per_s %0.3f", (receiver.accepted - words_before) * 1000.0 / ($realtime - from_ns));
        drain();
        board.latency_limit = 0;
        check_status(8'h1f, 8'h1f, "after the workload");
        check_dropped("after the workload");
    endtask

    // half the rated load with link stops inside the loss envelope and a stop and restart of each partition
    task automatic test_envelope();
        longint span;
        setup('{4, 9, 20, 255});
        span = hc_of_ns(265000.0);
        void'(generator.traffic('1, 97.5, span));
        for (longint at = clock.half_count + 100; at < clock.half_count + span; at += 3000 + $urandom_range(0, 500)) begin
            void'(generator.add(TRIGGER_LINE, at, 10));
        end
        #(5000.0 + $urandom_range(0, 1000));
        bench_log::note("link stop of 40000 ns");
        link_stop(40000.0);
        bench_log::note("link clock running again");
        for (int part = 0; part < 2; part++) begin
            #(15000.0);
            write_control(run_bits & ~(4'b1 << part), 0);
            bench_log::note($sformatf("partition %0d stopped, select rose at half cycle %0d", part, spi.rise_hc));
            #(2000.0);
            write_control(4'hf, 0);
            bench_log::note($sformatf("partition %0d restarted, select rose at half cycle %0d", part, spi.rise_hc));
            restart_probe(part);
        end
        #(60000.0);
        bench_log::note("link stop of 40000 ns");
        link_stop(40000.0);
        bench_log::note("link clock running again");
        for (int part = 2; part < 4; part++) begin
            #(15000.0);
            write_control(run_bits & ~(4'b1 << part), 0);
            bench_log::note($sformatf("partition %0d stopped, select rose at half cycle %0d", part, spi.rise_hc));
            #(2000.0);
            write_control(4'hf, 0);
            bench_log::note($sformatf("partition %0d restarted, select rose at half cycle %0d", part, spi.rise_hc));
            restart_probe(part);
        end
        drain();
        for (int part = 0; part < PARTS; part++) begin
            int sent = 0;
            int received = 0;
            int skipped = 0;
            for (int tube = part * 16; tube < part * 16 + 16; tube++) begin
                sent += board.sent[tube];
                received += board.received[tube];
                skipped += board.skipped[tube];
            end
            bench_log::note($sformatf("partition %0d: %0d pulses sent, %0d words received, %0d optional pulses without a word",
                                      part, sent, received, skipped));
        end
        check_status(8'h5f, 8'h5f, "after the envelope run");
        check_dropped("after the envelope run");
    endtask

    // With words held in every partition behind the full readout buffer, every tube is masked and pulses eight
    // times, with the trigger pulsing at the same instants so that the masked edges meet open clock gates. After
    // the unmask each tube takes two pulses, which its buffer must have room for, since no masked edge may take
    // an entry or a count.
    task automatic mask_every_tube();
        longint window = hc_of_ns(1000.0) + 1;
        longint at;
        longint lead;
        pulse cut[$];
        for (int part = 0; part < PARTS; part++) write_mask(part, 16'hffff);

        at = spi.rise_hc + window + 10;
        for (int n = 0; n < 8; n++) begin
            void'(generator.add(TRIGGER_LINE, at, 5));
            for (int tube = 0; tube < TUBES; tube++) begin
                pulse masked;
                lead = generator.add(tube, at, 5);
                masked = new(tube, lead, lead + 5, 0);
                cut.push_back(masked);
            end
            at += 18;
        end
        for (int part = 0; part < PARTS; part++) write_mask(part, 16'h0000);
        check_cut(cut);

        at = spi.rise_hc + window + 10;
        for (int tube = 0; tube < TUBES; tube++) begin
            lead = generator.add(tube, at, 5);
            void'(generator.add(tube, lead + 20, 5));
        end
        while (generator.busy()) wait_hc(16);
        #1000;
    endtask

    // link rate from a full readout buffer, a stall with pulses held in the partitions and a stop with words waiting
    task automatic test_link_rate();
        int expected;
        real rate;
        bit [15:0] value;
        bit [15:0] dropped[$];
        int sent_before[TUBES];
        int received_before[TUBES];
        int pulses;
        setup('{5, 8, 13});
        link_hold = 1;
        fill_rounds(8, '1);
        while (generator.busy()) wait_hc(16);
        #2000;
        check_status(8'h3f, 8'h2f, "readout buffer filled behind a stopped link");

        fill_rounds(1, '1);
        #5000;
        mask_every_tube();
        check_status(8'h3f, 8'h20, "stall with words held in the partitions");

        spi.read(part_address(1, REG_PSTATUS), value);
        write_control(4'h0, 0);
        fill_rounds(1, 64'h0000_0000_ffff_0000);
        #2000;
        check_masked(part_address(1, REG_PSTATUS), 16'h0005, {15'd0, ~value[0]}, "stopped partition with a word waiting");

        expected = receiver.accepted + 576;
        receiver.record_times = 1;
        link_release();
        for (int wait_us = 0; wait_us < 80 && receiver.accepted < expected; wait_us++) #1000;
        receiver.record_times = 0;
        if (receiver.accept_times.size() < 576) begin
            bench_log::fail($sformatf("only %0d of 576 held words arrived", receiver.accept_times.size()));
        end
        if (receiver.accept_times.size() > 1) begin
            int last = receiver.accept_times.size() - 1;
            rate = last * 1000.0 / (receiver.accept_times[last] - receiver.accept_times[0]);
            $display("FIGURE link_mhits_per_s %0.3f", rate);
        end

        write_control(4'hf, 0);
        for (int part = 0; part < PARTS; part++) restart_probe(part);
        drain();
        link_stop(1000.0);
        #1000;
        check_status(8'h5f, 8'h5f, "link stop seen");
        check_status(8'h5f, 8'h1f, "link stop flag cleared by the read");
        check_dropped("before the overload");

        // every tube far above its share of the link: drops add up and no tube is starved
        sent_before = board.sent;
        received_before = board.received;
        board.latency_limit = hc_of_ns(LATENCY_BOUND_NS);
        pulses = generator.traffic('1, OVERLOAD_KHZ, hc_of_ns(OVERLOAD_NS), 1);
        bench_log::note($sformatf("overload: %0d pulses at %0.0f kHz per tube over %0.0f ns", pulses, OVERLOAD_KHZ, OVERLOAD_NS));
        drain(5000.0);
        board.latency_limit = 0;
        read_dropped(dropped);
        for (int tube = 0; tube < TUBES; tube++) begin
            int words = board.received[tube] - received_before[tube];
            int sent = board.sent[tube] - sent_before[tube];
            if (words + dropped[tube] != sent) begin
                bench_log::fail($sformatf("overload on tube %0d: %0d words and %0d drops for %0d pulses", tube, words, dropped[tube], sent));
            end
        end
    endtask

    // no hits, calibration paused, link idle
    task automatic test_idle();
        int seen;
        setup('{6}, 4'hf);
        check_status(8'hff, 8'h1f, "idle before the window");
        seen = receiver.accepted;
        $display("FIGURE idle_from_ns %0.0f", $realtime);
        #20000;
        $display("FIGURE idle_to_ns %0.0f", $realtime);
        if (receiver.accepted != seen) bench_log::fail("words on an idle link");
        check_status(8'hff, 8'h1f, "idle after the window");
        check_dropped("after the idle window");
    endtask

    // each reset alone in mid-traffic, then all together at their minimum lengths
    task automatic test_resets();
        int cut_lengths[$] = '{1, 8, 16, 31, 33};
        bit [15:0] masks[PARTS] = '{16'h8421, 16'h4218, 16'h2184, 16'h1842};
        bit [15:0] walk_common = 16'($urandom_range(0, walk_max));
        setup('{5, 11, 255});
        for (int part = 0; part < PARTS; part++) write_walk(part, 11, walk_common);
        void'(generator.traffic('1, 97.5, hc_of_ns(60000.0)));

        // each partition masks four tubes in mid-traffic before its reset, and the reset keeps the mask
        for (int part = 0; part < PARTS; part++) begin
            #(2000.0 + $urandom_range(0, 2000));
            write_mask(part, masks[part]);
            part_reset(part);
            check_masked(part_address(part, REG_PSTATUS), 16'h0004, 16'h0004, "run bit kept across a partition reset");
            spi.check(part_address(part, REG_DROPPED + 3), 16'h0000, "DROPPED after a partition reset");
        end
        check_tube_masks("after the partition resets");

        spi.gap_ns = 20.0;
        foreach (cut_lengths[i]) begin
            int bits = cut_lengths[i];
            spi.cut({1'b1, part_address(0, REG_T0 + 3), 16'h1234}, bits);
            spi.check(part_address(0, REG_T0 + 3), board.t0[3], $sformatf("T0 after a transfer of %0d bits", bits));
        end

        spi.gap_ns = 1000.0;

        for (int stop = 0; stop < 4; stop++) begin
            #(3000.0 + $urandom_range(0, 3000));
            link_stop(8.0 * period_ns + 1.5);
        end
        drain();

        spi.gap_ns = 20.0;
        for (int part = 0; part < PARTS; part++) write_t0(part * 16 + 9, 16'h0200 + 16'(part));
        spi.gap_ns = 1000.0;
        for (int part = 0; part < PARTS; part++) begin
            spi.check(part_address(part, REG_T0 + 9), 16'h0200 + 16'(part), "T0 written 20 ns after the previous select rose");
        end

        void'(generator.traffic('1, 97.5, hc_of_ns(25000.0)));
        #(6000.0 + $urandom_range(0, 3000));
        chip_reset(40.0);
        spi.check(ADDR_CONTROL, 16'h0000, "first transfer after a chip reset");
        spi.check(ADDR_ID, 16'h1dc0, "ID after a chip reset");
        check_tube_masks("after a chip reset");
        write_control(4'hf, 0);
        for (int part = 0; part < PARTS; part++) restart_probe(part);
        drain();
        check_aligned("after a chip reset", 11);

        void'(generator.traffic('1, 97.5, hc_of_ns(25000.0)));
        #(5000.0);
        part_reset(1);
        fork
            spi.cut({1'b1, ADDR_FIT_MIN, 16'h0077}, 12);
            chip_reset(40.0);
            link_stop(8.0 * period_ns + 1.5);
        join
        spi.check(ADDR_FIT_MIN, 16'd16384, "first transfer after all resets together");
        check_status(8'h3f, 8'h1f, "status after all resets together");
        write_control(4'hf, 0);
        for (int part = 0; part < PARTS; part++) restart_probe(part);
        drain();
        check_aligned("after all resets together", 11);
        check_status(8'h1f, 8'h1f, "after the reset test");
        check_dropped("after the reset test");
        check_test_mode_hold();
        check_test_mode_reset();
        check_test_clock();
    endtask

    // test mode with the link unread and its clock pin held, `cycles` rising edges of clk_core_i after it rises
    task automatic enter_test_mode(int cycles);
        receiving = 0;
        link_hold = 1;
        #20;
        pins.test_mode_i = 1;
        repeat (cycles) @(posedge pins.clk_core_i);
        #1;
    endtask

    // In test mode every reset follows the reset pin alone, so test mode entered with the pin high keeps the
    // core's registers. The link and SPI roots change clock twice here, so the link is not read again until
    // the chip reset that follows.
    task automatic check_test_mode_hold();
        spi.write(ADDR_FIT_MIN, 16'h0123);
        enter_test_mode(8);
        pins.test_mode_i = 0;
        repeat (8) @(posedge pins.clk_core_i);
        spi.check(ADDR_FIT_MIN, 16'h0123, "FIT_MIN after test mode with the reset pin high");
        spi.check(ADDR_CONTROL, control_value(run_bits, calibrate), "CONTROL after test mode with the reset pin high");
    endtask

    // In test mode a reset pulse that falls between two clock edges still clears every register with a reset,
    // the synchronizers' first stages too, because the pin drives them past the synchronizers. Two words after
    // a chip reset leave bits 0 and 1 of the readout buffer's Gray write pointer high. After the pulse the
    // buffer must read empty, and the link, clocked from clk_core_i in test mode, must send no word. The
    // partitions are stopped first, so that no cycle-to-cycle property of the RTL spans the pulse.
    task automatic check_test_mode_reset();
        int sent;
        pins.test_mode_i = 0;
        chip_reset(40.0);
        link_release();
        receiving = 1;
        write_control(4'hf, 0);
        wait_hc(RUN_WINDOW + 2);
        sent = receiver.accepted;
        void'(generator.add(6, clock.half_count + 10, 11));
        void'(generator.add(23, clock.half_count + 40, 11));
        drain(2000.0);
        if (receiver.accepted != sent + 2) begin
            bench_log::fail($sformatf("testbench: %0d words before the reset in test mode, expected 2", receiver.accepted - sent));
        end
        write_control(4'h0, 0);
        wait_hc(RUN_WINDOW + 2);
        enter_test_mode(4);
        chip_reset(1.0);
        repeat (64) begin
            @(posedge pins.clk_core_i);
            #0.5;
            if (pins.link_frame_o !== 1'b0) begin
                bench_log::fail("a word on the link after a reset pulse in test mode, with nothing sent since");
                break;
            end
        end
        pins.test_mode_i = 0;
    endtask

    // in test mode the link clock is clk_core_i; checked inside a chip reset with the link clock held
    task automatic check_test_clock();
        receiving = 0;
        link_hold = 1;
        fork
            chip_reset(200.0);
            begin
                #20;
                pins.test_mode_i = 1;
                repeat (4) begin
                    @(posedge pins.clk_core_i);
                    #0.5;
                    if (pins.link_clk_o !== 1'b1) bench_log::fail("link clock low after a rising clk_core_i in test mode");
                    @(negedge pins.clk_core_i);
                    #0.5;
                    if (pins.link_clk_o !== 1'b0) bench_log::fail("link clock high after a falling clk_core_i in test mode");
                end
                pins.test_mode_i = 0;
            end
        join
        link_release();
        receiving = 1;
    endtask

    // a chip reset swept across the SPI to core handshake and across a word on its way to the link, and select cuts across a transfer
    task automatic test_reset_sweep();
        int cut_lengths[8] = '{1, 2, 7, 15, 16, 24, 31, 33};
        setup('{6});
        for (int step = 0; step < 16; step++) begin
            int tube = (step * 5) % TUBES;
            spi.write(part_address(tube / 16, REG_T0 + tube % 16), 16'h0100 + 16'(step));
            #(step * period_ns + $urandom_range(0, 600) / 100.0);
            chip_reset(40.0);
            spi.check(part_address(tube / 16, REG_T0 + tube % 16), 16'h0000, $sformatf("T0 after a reset %0d cycles into the write", step));
        end
        write_control(4'hf, 0);
        wait_hc(RUN_WINDOW + 2);
        for (int step = 0; step < 16; step++) begin
            int tube = (step * 7 + 3) % TUBES;
            longint lead = generator.add(tube, clock.half_count + 10, 6);
            wait_hc(lead + 6 - clock.half_count);
            #(step * 16.0 + $urandom_range(0, 900) / 100.0);
            chip_reset(40.0);
            write_control(4'hf, 0);
            void'(generator.add((tube + 17) % TUBES, spi.rise_hc + RUN_WINDOW + 1, 6));
            #1000;
        end
        for (int step = 0; step < 8; step++) begin
            int bits = cut_lengths[step];
            spi.cut({1'b1, part_address(2, REG_T0 + 1), 16'hbeef}, bits);
            spi.check(part_address(2, REG_T0 + 1), 16'h0000, $sformatf("T0 after select rose at bit %0d", bits));
        end
        drain();
        check_dropped("after the reset sweep");
    endtask

    // Link stops placed in each beat of a word, on both sides of its sampling, beside a masked tube at six times
    // the rated rate. A trigger every 1000 half cycles would bin two of each four hot pulses and one pulse of the
    // tube next to it, which is not masked.
    task automatic test_link_stops();
        int hot = 37;
        int neighbour = 38;
        int codes[2] = '{30, 90};
        int steps[4] = '{0, 127, 400, 700};
        int window_bins[$];
        longint walk_hc = 12;
        longint span;
        longint start;
        longint lead;
        setup('{5, 9, 17});
        write_walk(hot / 16, 9, 16'(walk_hc));
        write_mask(hot / 16, 16'(1) << (hot % 16));
        // no trigger has come in this run, so every bin still reads 0 from the chip reset
        board.clear_spectrum(hot, 0);
        board.clear_spectrum(neighbour, 0);

        span = hc_of_ns(85000.0);
        void'(generator.traffic(~((64'd1 << hot) | (64'd1 << neighbour)), 150.0, span));
        start = spi.rise_hc + hc_of_ns(1000.0) + 10;
        for (int n = 0; start + n * 1000 < clock.half_count + span - 1000; n++) begin
            longint trigger;
            trigger = start + n * 1000;
            void'(generator.add(TRIGGER_LINE, trigger, 8));
            lead = trigger + walk_hc + board.offset[hot / 16] + codes[n % 2];
            foreach (steps[i]) void'(generator.add(hot, lead + steps[i], 9));
            void'(generator.add(neighbour, lead, 9));
        end

        for (int position = 0; position < 16; position++) begin
            int beat = position / 2 + 1;
            bit sampled = position % 2;
            real length_ns = (position % 3 == 0) ? 8.0 * period_ns + 1.5 : 100.0 + $urandom_range(0, 2000);
            #(1000.0 + $urandom_range(0, 500));
            link_stop(1500.0);
            link_stop_at_beat(beat, sampled, length_ns);
        end
        for (int stop = 0; stop < 4; stop++) begin
            #(1000.0 + $urandom_range(0, 500));
            link_stop_at_beat(stop * 2 + 1, stop % 2, 25.0);
        end
        drain();
        check_status(8'h40, 8'h40, "link stop seen");

        // nothing of the hot tube in its spectrum, then its words again once unmasked
        foreach (codes[i]) window_bins.push_back(bin_of_code(codes[i]));
        check_bins(neighbour, window_bins);
        foreach (codes[i]) window_bins.push_back(bin_of_code(codes[i] + steps[1]));
        check_bins(hot, window_bins);
        write_mask(hot / 16, 16'h0000);
        lead = generator.add(hot, spi.rise_hc + hc_of_ns(1000.0) + 10, 9);
        void'(generator.add(hot, lead + 40, 17));
        drain(2000.0);
        if (board.received[hot] != 2) bench_log::fail($sformatf("tube %0d: %0d words, expected the 2 sent after its unmask", hot, board.received[hot]));
        check_dropped("after the link stops");
    endtask

    // registers before the first run and while stopped, stops and restarts inside pulses on every tube, and tube
    // masks written while stopped and inside pulses
    task automatic test_restart();
        bit [14:0] addresses[$];
        bit [15:0] values[$];
        bit [15:0] expected[$];
        bit [15:0] status_before;
        bit [15:0] masks[PARTS] = '{16'h5a3c, 16'ha5c3, 16'h0ff0, 16'hf00f};
        setup('{6, 20, 40, 120, 200, 255}, 4'h0);

        addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_FIT_MIN, ADDR_FIT_COUNT, ADDR_FIT_TUBE, 15'h0006, 15'h3fff};
        expected = '{16'h1dc0, 16'h0000, 16'd16384, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
        spi.write(ADDR_ID, 16'h0000);
        spi.write(15'h3fff, 16'h5555);
        spi.read_many(addresses, values);
        foreach (addresses[i]) begin
            if (values[i] != expected[i]) bench_log::fail($sformatf("top register %04h reads %04h, expected %04h", addresses[i], values[i], expected[i]));
        end
        check_status(8'hbf, 8'h1f, "status before the first run");

        for (int part = 0; part < PARTS; part++) begin
            write_t0(part * 16 + 2, 16'(1000 + part));
            write_offset(part, 16'(50 + part));
            addresses = '{part_address(part, 6), part_address(part, 255), part_address(part, REG_T0 + 2), part_address(part, REG_T0 + 5),
                          part_address(part, REG_OFFSET), part_address(part, REG_UNMATCHED), part_address(part, REG_DROPPED + 9),
                          part_address(part, REG_CLEAR), part_address(part, REG_TUBE_MASK), part_address(part, 12'h130), part_address(part, 12'h7ff)};
            expected = '{board.walk[part][6], board.walk[part][255], 16'(1000 + part), 16'h0000, 16'(50 + part), 16'h0000, 16'h0000,
                         16'h0000, 16'h0000, 16'h0000, 16'h0000};
            spi.read_many(addresses, values);
            foreach (addresses[i]) begin
                if (values[i] != expected[i]) bench_log::fail($sformatf("partition register %04h before the first run reads %04h, expected %04h", addresses[i], values[i], expected[i]));
            end
            check_masked(part_address(part, REG_PSTATUS), 16'h0004, 16'h0000, "run bit before the first run");
        end

        for (int tube = 0; tube < TUBES; tube++) void'(generator.add(tube, clock.half_count + 10 + tube * 3, 20));
        #1000;
        write_control(4'hf, 0);
        for (int part = 0; part < PARTS; part++) restart_probe(part);
        #3000;

        for (int part = 0; part < PARTS; part++) begin
            longint rise;
            bit [3:0] others = 4'hf & ~(4'b1 << part);
            spi.read(part_address(part, REG_PSTATUS), status_before);
            void'(generator.traffic(64'hffff << (((part + 1) % 4) * 16), 150.0, hc_of_ns(12000.0)));

            rise = clock.half_count + hc_of_ns(1650.0);
            for (int tube = part * 16; tube < part * 16 + 16; tube++) begin
                longint lead = rise - 150 + $urandom_range(0, 200);
                void'(generator.add(tube, lead, (tube % 2) ? 120 : 200));
            end
            write_control(others, 0);

            check_masked(part_address(part, REG_PSTATUS), 16'h0005, {15'd0, ~status_before[0]}, "epoch and run bit while stopped");
            write_t0(part * 16 + 7, 16'(300 + part));
            write_walk(part, 40, 16'($urandom_range(0, walk_max)));
            spi.check(part_address(part, REG_T0 + 7), 16'(300 + part), "T0 while stopped");
            spi.check(part_address(part, 40), board.walk[part][40], "WALK while stopped");
            write_mask(part, masks[part]);

            rise = clock.half_count + hc_of_ns(1650.0);
            for (int tube = part * 16; tube < part * 16 + 16; tube++) begin
                longint lead = rise - 400 + $urandom_range(0, 380);
                void'(generator.add(tube, lead, (tube % 4 == 0) ? 400 + $urandom_range(0, 300) : generator.random_width()));
            end
            write_control(4'hf, 0);
            restart_probe(part);
            #2000;
        end
        drain();
        masks_across_stop();
        held_across_stops(2);
        mask_inside_pulses(3);
        check_dropped("after the restarts");
    endtask

    // the masks written while stopped hold across a stop and restart of every partition, and lift on a write of 0
    task automatic masks_across_stop();
        longint unmasked;
        write_control(4'h0, 0);
        #1000;
        write_control(4'hf, 0);
        for (int part = 0; part < PARTS; part++) restart_probe(part);
        #2000;
        for (int part = 0; part < PARTS; part++) write_mask(part, 16'h0000);
        unmasked = spi.rise_hc + hc_of_ns(1000.0) + 10;
        for (int tube = 0; tube < TUBES; tube++) void'(generator.add(tube, unmasked + tube % 16, generator.random_width()));
        drain();
    endtask

    // A leading edge held from one run, its tube quiet through the next run, and a new pulse after the second
    // stop. The epoch is one bit, so the third run has the first one's epoch again.
    task automatic held_across_stops(int part);
        int earlier[16];
        longint held[16];
        longint rise;
        bit [3:0] others = 4'hf & ~(4'b1 << part);
        for (int k = 0; k < 16; k++) earlier[k] = board.received[part * 16 + k];

        // leading edges accepted, trailing edges after the first stop
        #1000;
        rise = clock.half_count + hc_of_ns(1650.0);
        for (int k = 0; k < 16; k++) held[k] = generator.add(part * 16 + k, rise - 200 + 4 * (k % 4), 255);
        write_control(others, 0);
        foreach (held[k]) begin
            if (held[k] >= spi.rise_hc || held[k] + 255 <= spi.rise_hc + RUN_WINDOW) begin
                bench_log::fail($sformatf("testbench: the held pulse of tube %0d is not cut by the stop", part * 16 + k));
            end
        end

        // a run with the partition's tubes quiet
        #1000;
        write_control(4'hf, 0);
        #3000;
        write_control(others, 0);

        // half the tubes rise while stopped and fall after the restart, the others pulse after the restart
        #300;
        for (int k = 0; k < 8; k++) void'(generator.add(part * 16 + k, clock.half_count + 10 + k, 1000));
        write_control(4'hf, 0);
        restart_probe(part);
        drain();
        for (int k = 0; k < 16; k++) begin
            int words = board.received[part * 16 + k] - earlier[k];
            if (words != 1) begin
                bench_log::fail($sformatf("tube %0d: %0d words after a leading edge held across two stops, expected 1",
                                          part * 16 + k, words));
            end
        end
    endtask

    // Tubes 4 to 15 of a partition are masked and unmasked again, while tubes 0 to 3 pulse densely through both
    // writes. Tubes 4 to 7 hold a leading edge through both writes and fall after the unmask, tubes 8 to 11 are
    // cut by the mask, and tubes 12 to 15 end a pulse before the mask, pulse while masked, and rise while masked
    // to fall after the unmask. Then every tube takes whole pulses again, and each gives its word. Tube 9 of the
    // partition below rises while masked, with its partition quiet and no trigger since, and is unmasked while
    // high, which must not make up a leading edge.
    task automatic mask_inside_pulses(int part);
        int base = part * 16;
        int quiet = base - 16 + 9;
        int quiet_words = board.received[quiet];
        int phases[4] = '{0, 3, 12, 15};
        int codes[3] = '{60, 100, 140};
        int earlier[16];
        int expected[16];
        longint window = hc_of_ns(1000.0) + 1;
        longint walk_hc = 10;
        longint rises[2];
        longint lead;
        pulse cut[$];
        pulse high;

        // short walk entries, so that each trigger bins the pulses that follow it closely
        write_walk(part, 20, 16'(walk_hc));
        write_walk(part, 255, 16'(walk_hc));
        for (int k = 0; k < 16; k++) begin
            earlier[k] = board.received[base + k];
            expected[k] = 0;
            // no trigger has come in this run, so every bin still reads 0 from the chip reset
            board.clear_spectrum(base + k, 0);
        end
        rises[0] = clock.half_count + 1200;
        rises[1] = rises[0] + 3700;

        // The unmasked tubes pulse through both writes with an edge every three half cycles, so that an edge
        // likely meets the cycle of each mask write, and the second comb is shifted by a half cycle against the
        // first. A denser comb overflows their tube buffers. One more pulse each follows.
        for (int k = 0; k < 4; k++) begin
            foreach (rises[w]) begin
                for (longint at = rises[w] - 60 + w + phases[k]; at < rises[w] + window + 30; at += 24) begin
                    void'(generator.add(base + k, at, 6));
                    expected[k]++;
                end
            end
            void'(generator.add(base + k, rises[1] + window + 200, generator.random_width()));
            expected[k]++;
        end

        // pulses across the mask, behind a trigger that would bin them at the first code
        void'(generator.add(TRIGGER_LINE, rises[0] - 40 - walk_hc - board.offset[part] - codes[0], 10));
        for (int k = 4; k < 12; k++) begin
            longint trail;
            pulse held;
            trail = (k < 8) ? rises[1] + window + 40 : rises[0] + window + 40;
            lead = generator.add(base + k, rises[0] - 40, int'(trail - (rises[0] - 40)));
            held = new(base + k, lead, trail, 0);
            cut.push_back(held);
        end
        for (int k = 12; k < 16; k++) begin
            void'(generator.add(base + k, rises[0] - 200 + 2 * (k - 12), 20));
            expected[k]++;
        end

        // pulses while masked and across the unmask, each group behind a trigger of its own
        void'(generator.add(TRIGGER_LINE, rises[0] + window + 100 - walk_hc - board.offset[part] - codes[1], 10));
        void'(generator.add(TRIGGER_LINE, rises[1] - 100 - walk_hc - board.offset[part] - codes[2], 10));
        for (int k = 12; k < 16; k++) begin
            pulse masked;
            pulse across;
            lead = generator.add(base + k, rises[0] + window + 100 + 2 * (k - 12), 20);
            masked = new(base + k, lead, lead + 20, 0);
            cut.push_back(masked);
            lead = generator.add(base + k, rises[1] - 100 + 2 * (k - 12), int'(window) + 160);
            across = new(base + k, lead, lead + window + 160, 0);
            cut.push_back(across);
        end

        // whole pulses after the unmask
        for (int k = 4; k < 16; k++) begin
            lead = generator.add(base + k, rises[1] + window + 200 + 3 * k, generator.random_width());
            expected[k]++;
            if (k < 12) begin
                void'(generator.add(base + k, lead + 60, generator.random_width()));
                expected[k]++;
            end
        end

        wait_rise(rises[0]);
        write_mask(part, 16'hfff0);
        write_mask(part - 1, 16'h0200);
        wait_hc(rises[0] + 1500 - clock.half_count);
        check_status(8'(1 << part), 8'(1 << part), "partition idle with its held leading edges masked");
        wait_rise(rises[1]);
        write_mask(part, 16'h0000);
        lead = generator.add(quiet, spi.rise_hc + 100, 1200);
        high = new(quiet, lead, lead + 1200, 0);
        cut.push_back(high);
        write_mask(part - 1, 16'h0000);
        void'(generator.add(quiet, lead + 1230, generator.random_width()));
        check_cut(cut);
        drain();
        if (board.received[quiet] != quiet_words + 1) begin
            bench_log::fail($sformatf("tube %0d: %0d words after a rise while masked and a whole pulse, expected 1", quiet, board.received[quiet] - quiet_words));
        end

        for (int k = 0; k < 16; k++) begin
            int words = board.received[base + k] - earlier[k];
            if (words != expected[k]) begin
                bench_log::fail($sformatf("tube %0d: %0d words across a mask and an unmask, expected %0d", base + k, words, expected[k]));
            end
        end
        check_bins(base + 4, '{bin_of_code(codes[0])});
        check_bins(base + 8, '{bin_of_code(codes[0])});
        check_bins(base + 12, '{bin_of_code(codes[1]), bin_of_code(codes[2])});
    endtask

    // Behind a full readout buffer the tube buffers of partition 1 keep what they accept. Tube 25 fills its
    // buffer and is then masked, tube 26 is masked while its buffer has room and takes two pulses after the
    // unmask, and tube 27 holds a leading edge in its buffer through the mask and the unmask. Tube 28 is not
    // masked and pulses with tube 26, so that the masked edges meet open clock gates. A masked edge that took an
    // entry or a count shows in DROPPED, in a lost word of tube 26 or in a word of tube 27.
    task automatic mask_behind_full_buffer();
        longint window = hc_of_ns(1000.0) + 1;
        longint rises[2];
        longint at;
        longint lead;
        longint trail;
        pulse cut[$];
        pulse held;
        rises[0] = clock.half_count + 1000;
        rises[1] = rises[0] + 900;
        at = clock.half_count + 400;
        for (int n = 0; n < 6; n++) at = generator.add(25, at, 5, 1) + 13;
        lead = generator.add(27, clock.half_count + 400, 5);
        trail = rises[1] + window + 100;
        lead = generator.add(27, lead + 20, int'(trail - (lead + 20)));
        held = new(27, lead, trail, 0);
        cut.push_back(held);
        wait_rise(rises[0]);
        write_mask(1, 16'h0e00);

        at = spi.rise_hc + window + 10;
        for (int n = 0; n < 16; n++) begin
            pulse masked;
            lead = generator.add(25 + n % 2, at, 5);
            masked = new(25 + n % 2, lead, lead + 5, 0);
            cut.push_back(masked);
            if (n % 2) void'(generator.add(28, lead, 5, 1));
            at = lead + 9;
        end
        wait_rise(rises[1]);
        write_mask(1, 16'h0000);
        check_cut(cut);
        at = generator.add(26, spi.rise_hc + window + 10, 5);
        void'(generator.add(26, at + 30, 5));
    endtask

    // bursts behind a full readout buffer overflow the tube buffers; words and drops add up to the pulses sent
    task automatic test_burst();
        int burst_tubes[$] = '{0, 7, 21, 42, 63};
        bit [14:0] addresses[$];
        bit [15:0] values[$];
        longint flush_from;
        int drops_before[16];
        setup('{5, 7});
        link_hold = 1;
        fill_rounds(8, '1);
        while (generator.busy()) wait_hc(16);
        #2000;
        foreach (burst_tubes[i]) begin
            longint at = clock.half_count + 10;
            for (int n = 0; n < 20; n++) at = generator.add(burst_tubes[i], at, 5, 1) + 13;
        end
        fill_rounds(1, ~64'h8000_0400_0020_0081);
        while (generator.busy()) wait_hc(16);
        #3000;
        link_release();
        drain(5000.0);

        foreach (burst_tubes[i]) addresses.push_back(part_address(burst_tubes[i] / 16, REG_DROPPED + burst_tubes[i] % 16));
        addresses.push_back(part_address(0, REG_DROPPED + 1));
        addresses.push_back(part_address(3, REG_DROPPED + 14));
        spi.read_many(addresses, values);
        foreach (burst_tubes[i]) begin
            int tube = burst_tubes[i];
            if (tube < 16) drops_before[tube] = values[i];
            bench_log::note($sformatf("tube %0d: %0d pulses sent, %0d words, %0d dropped", tube, board.sent[tube], board.received[tube], values[i]));
            if (board.received[tube] + values[i] != board.sent[tube]) begin
                bench_log::fail($sformatf("tube %0d: %0d words and %0d drops for %0d pulses", tube, board.received[tube], values[i], board.sent[tube]));
            end
            if (values[i] == 0) bench_log::note($sformatf("tube %0d dropped nothing in a burst of 20", tube));
        end
        if (values[5] != 0 || values[6] != 0) bench_log::fail("drops on a tube without a burst");
        check_dropped("after the bursts");

        // a partition reset while its tube buffers are full: the readout buffer and the merge are taken by the other partitions
        link_hold = 1;
        fill_rounds(12, 64'hffff_ffff_ffff_0000);
        while (generator.busy()) wait_hc(16);
        #2000;
        check_status(8'h31, 8'h21, "readout buffer filled by partitions 1 to 3");
        mask_behind_full_buffer();
        flush_from = clock.half_count;
        for (int tube = 0; tube < 16; tube++) begin
            longint at = clock.half_count + 10 + tube % 7;
            for (int n = 0; n < 20; n++) at = generator.add(tube, at, 5, 1) + 13;
        end
        while (generator.busy()) wait_hc(16);
        #1000;
        addresses.delete();
        for (int tube = 0; tube < 16; tube++) addresses.push_back(part_address(0, REG_DROPPED + tube));
        spi.read_many(addresses, values);
        foreach (values[tube]) begin
            int earlier = (tube == 0 || tube == 7) ? drops_before[tube] : 0;
            if (values[tube] <= earlier || values[tube] > earlier + 20) begin
                bench_log::fail($sformatf("tube %0d dropped %0d of a burst of 20 behind a full readout buffer", tube, values[tube] - earlier));
            end
        end
        part_reset(0);
        board.flush(0, flush_from, clock.half_count);
        check_dropped("after the partition reset");

        for (int tube = 0; tube < 16; tube++) begin
            longint at = generator.add(tube, clock.half_count + 10 + tube % 5, generator.random_width());
            void'(generator.add(tube, at + 40, generator.random_width()));
        end
        while (generator.busy()) wait_hc(16);
        #2000;
        link_release();
        drain(5000.0);
        if (board.escaped > 0) bench_log::fail($sformatf("%0d words of pulses held in partition 0 at its reset were sent", board.escaped));
        check_dropped("after the partition resets and the drain");
    endtask

    // The clear after a chip reset takes 1024 half cycles and reaches the words of tubes 8 to 15 after about
    // 512. A partition reset arrives about 20 half cycles after select rises.
    task automatic check_reset_in_clear();
        if (spi.rise_hc - board.released_hc > 540) bench_log::fail("testbench: the partition reset came too late in the clear of the spectra");
    endtask

    // spectra: no binning before a trigger, a flat input, late hits, codes at the window's end and a clear with increments in flight
    task automatic test_spectrum();
        int codes[$];
        int late_codes[$];
        int late_tubes[$] = '{8, 11, 13, 15};
        longint trigger;
        bit clear_done = 0;
        walk_max = 40;

        // a partition reset while both spectra are cleared after power-up; the last word holds tube 15, bin 127
        part_reset(1);
        check_reset_in_clear();
        setup('{4, 6, 255});
        write_offset(0, 16'd37);

        spi.check(part_address(0, REG_BIN + 5 * 128 + 0), 16'h0000, "bin after chip reset");
        spi.check(part_address(1, REG_BIN + 9 * 128 + 127), 16'h0000, "bin after chip reset");
        spi.check(part_address(1, REG_BIN + 15 * 128 + 127), 16'h0000, "bin after a partition reset during the clear after power-up");
        spi.check(part_address(3, REG_BIN + 14 * 128 + 127), 16'h0000, "bin after chip reset");
        for (int tube = 0; tube < 4; tube++) clear_tube(tube);
        wait_clear(0);

        for (int tube = 0; tube < 4; tube++) begin
            longint at = clock.half_count + 20;
            for (int n = 0; n < 5; n++) at = generator.add(tube, at, 6) + 30;
        end
        drain(2000.0);
        check_unmatched(0);
        check_bins(0, '{0, 40, 127});

        for (int code = 0; code < WINDOW_CODES; code++) codes.push_back(code);
        for (int round = 0; round < 12; round++) begin
            trigger = generator.add(TRIGGER_LINE, clock.half_count + 20, 10);
            for (int code = round; code < WINDOW_CODES; code += 12) begin
                void'(generator.add(2, trigger + board.walk[0][4] + 37 + code, 4));
            end
            for (int code = 240 + round * 2; code < 270; code += 24) begin
                void'(generator.add(3, trigger + board.walk[0][6] + 37 + code, 6));
            end
            if (round == 0) void'(generator.add(1, trigger + board.walk[0][255] + 37 + 253, 300));
            if (round == 6) void'(generator.add(1, trigger + board.walk[0][255] + 37 + 250, 600));
            wait_hc(trigger + 260 + 37 + 45 + 60 - clock.half_count);
        end
        while (generator.busy()) wait_hc(16);
        drain(2000.0);
        check_bins(2, '{0, 1, 2, 61, 62, 63, 64, 100, 123, 124, 125, 126, 127});
        check_bins(3, '{119, 120, 125, 126, 127});
        check_bins(1, '{125, 126, 127});
        check_unmatched(0);

        for (int round = 0; round < 8; round++) begin
            trigger = generator.add(TRIGGER_LINE, clock.half_count + 20, 10);
            void'(generator.add(0, trigger + board.walk[0][4] + 37 + 16, 4));
            void'(generator.add(0, trigger + board.walk[0][4] + 37 + 22, 4));
            if (round == 3) begin
                fork
                    begin
                        clear_tube(0);
                        clear_done = 1;
                    end
                join_none
            end
            wait_hc(trigger + 300 - clock.half_count);
        end
        wait (clear_done);
        drain(2000.0);
        wait_clear(0);
        check_bins(0, '{8, 9, 10, 11});

        // a different spectrum on every local tube, read at its own bins and at those of the tube four away,
        // and one tube in each of partitions 1 to 3 on all four trigger slots
        for (int tube = 4; tube < 16; tube++) clear_tube(tube);
        clear_tube(27);
        clear_tube(45);
        clear_tube(50);
        for (int part = 0; part < PARTS; part++) wait_clear(part);
        for (int round = 0; round < 4; round++) begin
            trigger = generator.add(TRIGGER_LINE, clock.half_count + 20, 10);
            for (int tube = 0; tube < 16; tube++) begin
                if (round <= tube % 3) void'(generator.add(tube, trigger + board.walk[0][4] + 37 + 6 + 15 * tube, 4));
            end
            void'(generator.add(27, trigger + board.walk[1][4] + 120 + 10 * round, 4));
            void'(generator.add(45, trigger + board.walk[2][4] + 40 + 20 * round, 4));
            void'(generator.add(50, trigger + board.walk[3][4] + 200 + 10 * round, 4));
            wait_hc(trigger + 400 - clock.half_count);
        end
        drain(2000.0);
        for (int tube = 0; tube < 16; tube++) check_bins(tube, '{bin_of_code(6 + 15 * tube), bin_of_code(6 + 15 * (tube ^ 4))});
        check_bins(27, '{bin_of_code(120), bin_of_code(130), bin_of_code(140), bin_of_code(150)});
        check_bins(45, '{bin_of_code(40), bin_of_code(60), bin_of_code(80), bin_of_code(100)});
        check_bins(50, '{bin_of_code(200), bin_of_code(210), bin_of_code(220), bin_of_code(230)});
        for (int part = 1; part < PARTS; part++) check_unmatched(part);
        check_dropped("after the spectra");

        // Tubes 8 to 15 hold counts in the words that the clear after a chip reset reaches last. A partition
        // reset written as the first transfer lands about halfway through that clear.
        #1000;
        chip_reset(40.0);
        for (int tube = 0; tube < TUBES; tube++) board.clear_spectrum(tube, 0);
        part_reset(0);
        check_reset_in_clear();
        foreach (late_tubes[i]) check_bins(late_tubes[i], '{bin_of_code(6 + 15 * late_tubes[i]), 127});
        bench_log::note("saturation at 65535 is left to the bench of the spectra block");
        // a bin in lane 1 of its word counted past 1023, one hit to each trigger; the last hit goes to another
        // word of the same bank, so that the bin is read from the memory and not from the word last written
        // the chip reset stopped every partition, so partition 0 is started again first
        write_offset(0, 16'd0);
        write_walk(0, 4, 16'd0);
        clear_tube(1);
        wait_clear(0);
        write_control(4'h1, 0);
        wait_hc(RUN_WINDOW + 2);
        for (int n = 0; n < 1025; n++) begin
            trigger = generator.add(TRIGGER_LINE, clock.half_count + 4, 4);
            void'(generator.add((n < 1024) ? 1 : 3, trigger + 10, 4));
            wait_hc(trigger + 20 - clock.half_count);
        end
        drain(2000.0);
        if (board.bin_low[1][bin_of_code(10)] < 1024) begin
            bench_log::fail($sformatf("testbench: bin %0d of tube 1 expected at %0d, not past 1023",
                                      bin_of_code(10), board.bin_low[1][bin_of_code(10)]));
        end
        check_bins(1, '{bin_of_code(10)});

        // the chip reset clears every word of both banks, the last ones too
        chip_reset(40.0);
        wait_hc(1200);
        spi.check(part_address(0, REG_BIN + 14 * 128 + bin_of_code(6 + 15 * 14)), 16'h0000, "bin after a second chip reset");
        spi.check(part_address(0, REG_BIN + 15 * 128 + bin_of_code(6 + 15 * 15)), 16'h0000, "bin after a second chip reset");
        spi.check(part_address(3, REG_BIN + 2 * 128 + bin_of_code(230)), 16'h0000, "bin after a second chip reset");
    endtask

    // the fitter on spectra with their leading edges in bin 62 and in a two-code bin
    task automatic test_fitter();
        int hits[2][WINDOW_CODES];
        int fitted[2];
        bit fit_ok[2];
        bit [15:0] value;
        walk_max = 30;
        setup('{4});
        write_offset(0, 16'd20);
        spi.write(ADDR_FIT_MIN, 16'd150);
        clear_tube(0);
        clear_tube(1);
        wait_clear(0);

        for (int code = 0; code < WINDOW_CODES; code++) begin
            hits[0][code] = (code >= 125) ? 2 : 0;
            hits[1][code] = (code >= 82) ? 2 : 0;
        end
        hits[0][124] = 1;
        hits[0][10] = 1;
        hits[0][50] = 1;
        hits[1][80] = 2;
        hits[1][78] = 1;

        forever begin
            longint trigger;
            longint next_free[2] = '{0, 0};
            int placed = 0;
            trigger = generator.add(TRIGGER_LINE, clock.half_count + 20, 10);
            for (int code = 0; code < WINDOW_CODES; code++) begin
                for (int tube = 0; tube < 2; tube++) begin
                    longint lead = trigger + board.walk[0][4] + 20 + code;
                    if (hits[tube][code] > 0 && lead >= next_free[tube]) begin
                        void'(generator.add(tube, lead, 4));
                        next_free[tube] = lead + 12;
                        hits[tube][code]--;
                        placed++;
                    end
                end
            end
            if (placed == 0) break;
            wait_hc(trigger + 330 - clock.half_count);
        end
        drain(2000.0);
        check_bins(0, '{5, 25, 61, 62, 63, 124});
        check_bins(1, '{39, 40, 41});
        for (int tube = 0; tube < 2; tube++) begin
            fit_ok[tube] = board.fit(tube, 150, fitted[tube]);
            bench_log::note($sformatf("tube %0d: expected t0 %0d", tube, fitted[tube]));
        end

        for (int tube = 2; tube < TUBES; tube++) board.t0_known[tube] = 0;
        write_control(4'hf, 1);
        for (int poll = 0; poll < 40; poll++) begin
            spi.read(ADDR_FIT_TUBE, value);
            if (value[5:0] >= 4) break;
        end
        write_control(4'hf, 0);
        spi.check(part_address(0, REG_T0 + 2), 16'h0000, "t0 of an empty spectrum left as it is");
        spi.check(part_address(0, REG_T0 + 3), 16'h0000, "t0 of an empty spectrum left as it is");
        if (!fit_ok[0] || !fit_ok[1]) bench_log::fail("testbench: a fitter spectrum is below FIT_MIN");
        spi.check(part_address(0, REG_T0 + 0), 16'(fitted[0]), "t0 fitted on a leading edge in bin 62");
        spi.check(part_address(0, REG_T0 + 1), 16'(fitted[1]), "t0 fitted on a leading edge in bin 40");
        spi.check(ADDR_FIT_COUNT, 16'd2, "fits counted");
        board.t0[0] = 16'(fitted[0]);
        board.t0[1] = 16'(fitted[1]);
        board.clear_spectrum(0, 0);
        check_bins(0, '{62, 63, 100});

        void'(generator.add(0, clock.half_count + 20, 4));
        void'(generator.add(1, clock.half_count + 20, 4));
        drain(2000.0);
        check_dropped("after the fits");
        reset_in_fit_clear();
    endtask

    // A fit of tube 15 ends in its clear while the fitter goes on to partition 1, so the register port of
    // partition 0 is free and a partition reset can be written in the middle of the clear. The fitter passes
    // every tube before it at a fixed pace, measured on the RTL, which places the reset about 60 half cycles
    // into the clear of 128.
    task automatic reset_in_fit_clear();
        localparam longint FIRST_HC = 3019;
        localparam longint EMPTY_HC = 2832;
        int hit_codes[4] = '{12, 40, 64, 90};
        int hit_bins[$];
        int fitted;
        int first;
        longint trigger;
        bit [15:0] value;
        spi.read(ADDR_FIT_TUBE, value);
        first = value[5:0];
        if (first > 15) bench_log::fail($sformatf("testbench: the fitter stopped at tube %0d", first));
        spi.write(ADDR_FIT_MIN, 16'd4);
        clear_tube(15);
        wait_clear(0);

        trigger = generator.add(TRIGGER_LINE, clock.half_count + 20, 10);
        foreach (hit_codes[n]) begin
            void'(generator.add(15, trigger + board.walk[0][4] + 20 + hit_codes[n], 4));
            hit_bins.push_back(bin_of_code(hit_codes[n]));
        end
        drain(2000.0);
        if (!board.fit(15, 4, fitted)) bench_log::fail("testbench: the spectrum of tube 15 is below FIT_MIN");

        write_control(4'hf, 1);
        wait_hc(spi.rise_hc + FIRST_HC + (15 - first) * EMPTY_HC + 40 - hc_of_ns(1610.0) - clock.half_count);
        part_reset(0);
        for (int poll = 0; poll < 20; poll++) begin
            spi.read(ADDR_FIT_COUNT, value);
            if (value == 16'd3) break;
        end
        write_control(4'hf, 0);
        if (value != 16'd3) bench_log::fail($sformatf("FIT_COUNT reads %0d after the fit of tube 15, expected 3", value));
        spi.check(part_address(0, REG_T0 + 15), 16'(fitted), "t0 of tube 15, fitted with a partition reset in its clear");
        board.t0[15] = 16'(fitted);
        board.clear_spectrum(15, 0);
        check_bins(15, hit_bins);
    endtask

    // a tube quiet and a pulse held for longer than a count period, and a hit one count period after a trigger
    task automatic test_quiet();
        longint trigger;
        longint start;
        longint late_lead;
        walk_max = 200;
        setup('{6, 255});
        clear_tube(1);
        wait_clear(0);
        clear_tube(17);
        clear_tube(18);
        wait_clear(1);

        start = generator.add(0, clock.half_count + 20, 6);
        void'(generator.add(3, clock.half_count + 30, 6));
        void'(generator.add(2, clock.half_count + 40, int'(COUNT_MODULUS) + 500));
        for (int tube = 4; tube < 16; tube++) void'(generator.add(tube, clock.half_count + 50 + tube, int'(COUNT_MODULUS) + 4 + tube * 16));
        trigger = generator.add(TRIGGER_LINE, clock.half_count + 200, 10);
        void'(generator.add(1, trigger + board.walk[0][6] + 10, 6));

        // Pulses held past the trigger's lifetime. Tube 18 finds no valid trigger. Tube 17 ends after a trigger
        // that came a count period later, 100 codes ahead of its leading edge modulo the count, and is binned
        // against it.
        late_lead = generator.add(17, trigger + 1000, int'(COUNT_MODULUS) + 300);
        void'(generator.add(18, trigger + 1000, int'(TRIGGER_LIFE) + 3000));
        void'(generator.add(TRIGGER_LINE, late_lead + COUNT_MODULUS - board.walk[1][255] - 100, 10));
        wait_hc(trigger + 300 - clock.half_count);
        drain(1000.0, 0);

        wait_hc(trigger + TRIGGER_LIFE - 400 - clock.half_count);
        void'(generator.add(1, trigger + TRIGGER_LIFE - 300, 6));
        void'(generator.add(1, trigger + TRIGGER_LIFE + 300, 6));
        wait_hc(700);
        drain(1000.0, 0);

        wait_hc(trigger + COUNT_MODULUS - 100 - clock.half_count);
        void'(generator.add(1, trigger + COUNT_MODULUS + board.walk[0][6] + 10, 6));
        void'(generator.add(3, clock.half_count + 300, 6));
        drain(2000.0);
        wait_hc(start + COUNT_MODULUS + 1000 - clock.half_count);
        void'(generator.add(0, clock.half_count + 10, 6));
        drain(2000.0);
        check_bins(1, '{5, 6, 100});
        check_unmatched(0);
        check_bins(17, '{49, 50, 51});
        check_bins(18, '{0, 50, 127});
        check_unmatched(1);
        check_dropped("after the quiet run");
    endtask

    initial begin
        static real watchdog_us = 1000.0;
        static real first_reset_ns = 40.0;
        if ($value$plusargs("period_ns=%f", period_ns)) ;
        if ($value$plusargs("test=%s", test_name)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("watchdog_us=%f", watchdog_us)) ;
        if ($value$plusargs("reset_ns=%f", first_reset_ns)) ;
        void'($urandom(seed));

        clock = new();
        clock.half_ns = period_ns / 2.0;
        board = new(clock);
        generator = new(pins, clock, board);
        spi = new(pins, clock);
        receiver = new();
        receiving = 1;
        board.debug = $test$plusargs("debug");

        if (test_name == "quiet") watchdog_us = 1400.0;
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
        #(first_reset_ns);
        pins.rst_n_i = 1;
        board.chip_reset_released();
        #3;

        case (test_name)
            "workload": test_workload();
            "envelope": test_envelope();
            "link_rate": test_link_rate();
            "idle": test_idle();
            "resets": test_resets();
            "reset_sweep": test_reset_sweep();
            "link_stops": test_link_stops();
            "restart": test_restart();
            "burst": test_burst();
            "spectrum": test_spectrum();
            "fitter": test_fitter();
            "quiet": test_quiet();
            default: bench_log::fail($sformatf("unknown test %s", test_name));
        endcase

        board.settle();
        bench_log::note($sformatf("longest wait of a word %0d half cycles (tube %0d)", board.latency_max, board.latency_tube));
        bench_log::note($sformatf("%0d words checked, %0d SPI transfers, %0d pulses outstanding, %0d link beats with the frame bit high",
                                  board.words, spi.transfers, board.outstanding(), frame_beats));
        $display("FIGURE cycles %0d", clock.half_count / 2);
        if (bench_log::errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", bench_log::errors);
        $finish;
    end

endmodule
