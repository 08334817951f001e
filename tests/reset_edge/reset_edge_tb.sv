module reset_edge_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import ixora_model_pkg::REG_OFFSET;
    import ixora_model_pkg::REG_UNMATCHED;
    import ixora_model_pkg::REG_BIN;

    localparam real HALF_NS = 3.2255;
    localparam bit [1:0] PART = 2'd2;
    localparam int RESET_CYCLES = 7;
    localparam int TUBE_ROUNDS = 12;
    localparam int TRIGGER_RUNS = 4;
    localparam int WALK_WIDTH = 5;
    localparam int WALK_VALUE = 1500;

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
        .part_id_i   (PART),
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

    typedef struct {
        bit [31:0] data;
        int        half;
    } arrival_t;

    int errors = 0;
    int shown = 0;
    int half_count = 0;
    arrival_t arrivals[$];
    real trigger_rise_ns;

    // clock edges are counted, odd counts are rising edges
    always #(HALF_NS) begin
        clk = ~clk;
        half_count++;
    end

    function automatic void fail(string message);
        errors++;
        if (shown++ < 100) $display("RESET_EDGE FAIL at %0.1f ns: %s", $realtime, message);
    endfunction

    // words at the port, taken in every cycle since ready is held high
    always @(negedge clk) begin
        if (hit_valid === 1'b1) begin
            arrival_t word;
            word.data = hit_data;
            word.half = half_count;
            arrivals.push_back(word);
        end
    end

    `include "../part_register.svh"

    // Pins change a fixed time after a counted clock edge, so that an edge is first sampled at the next one.
    // Delays add up from the edge count rather than from absolute time, because the half period is rounded
    // to the time precision.
    task automatic wait_half(int index);
        if (half_count > index) fail($sformatf("schedule: clock edge %0d already passed at %0d", index, half_count));
        while (half_count < index) @(half_count);
    endtask

    function automatic int next_rise(int after);
        return after + 1 + (after % 2);
    endfunction

    task automatic read_bins(int t, output int counts[128]);
        bit [15:0] value;
        for (int bin = 0; bin < 128; bin++) begin
            read(REG_BIN | 12'(t << 7) | 12'(bin), value);
            counts[bin] = value;
        end
    endtask

    // Reset pin as the core-domain synchronizer drives it, just after a rising edge. Reset clears run_i, which
    // rises again run_delay cycles after the release, or stays low for a negative run_delay.
    // Here run_i can be high before the partition's own reset ends, which the restart_bound assertion does not
    // allow for, so it is switched off from the fall of rst_n until 4 cycles after the release or the run.
    task automatic chip_reset(int fall_half, int length, int run_delay, output real fall_ns, output real rise_ns);
        int release_half = fall_half + 2 * length;
        int run_half = release_half + 2 * (run_delay > 0 ? run_delay : 0);

        wait_half(fall_half);
        $assertoff(0, dut.u_capture.restart_bound);
        #(0.3);
        rst_n = 1'b0;
        run = 1'b0;
        fall_ns = $realtime;

        wait_half(release_half);
        #(0.3);
        rst_n = 1'b1;
        rise_ns = $realtime;
        if (run_delay >= 0) begin
            wait_half(run_half);
            if (run_delay > 0) #(0.3);
            run = 1'b1;
        end

        wait_half(run_half + 8);
        $asserton(0, dut.u_capture.restart_bound);
    endtask

    task automatic held_pulse(int t, int rise_half, real rise_phase, int fall_half, real fall_phase,
                              output real rise_ns, output real fall_ns);
        wait_half(rise_half);
        #(rise_phase);
        tube[t] = 1'b1;
        rise_ns = $realtime;
        wait_half(fall_half);
        #(fall_phase);
        tube[t] = 1'b0;
        fall_ns = $realtime;
    endtask

    task automatic tube_pulse(int t, int lead_half, real phase, int width);
        wait_half(lead_half);
        #(phase);
        tube[t] = 1'b1;
        wait_half(lead_half + width);
        #(phase);
        tube[t] = 1'b0;
    endtask

    task automatic trigger_pulse(int rise_half, real phase, real high_ns);
        wait_half(rise_half);
        #(phase);
        trig = 1'b1;
        trigger_rise_ns = $realtime;
        #(high_ns);
        trig = 1'b0;
    endtask

    function automatic int signed_time(int value);
        value = value & 32'h3ffff;
        return value >= (1 << 17) ? value - (1 << 18) : value;
    endfunction

    function automatic string bin_list(int counts[128], int previous[128]);
        string text = "";
        for (int bin = 0; bin < 128; bin++)
            if (counts[bin] != previous[bin]) text = {text, $sformatf(" %0d:%0d", bin, counts[bin] - previous[bin])};
        return text == "" ? " none" : text;
    endfunction

    task automatic tube_round(int round);
        int run_delay = round % 3;
        int fall_half = next_rise(half_count + 30);
        int release_half = fall_half + 2 * RESET_CYCLES;
        int run_half = release_half + 2 * run_delay;
        int base_half = run_half + 2 * 60;
        int lead_half[16];
        int width[16];
        real rise_ns[16];
        real fall_ns[16];
        real reset_fall_ns;
        real reset_rise_ns;
        int held_words = 0;
        int good_tubes = 0;
        int origin = -1;
        int held_lines = 0;
        int held_count[16] = '{default: 0};
        string held_tubes = "";
        bit [31:0] ordinary[16][$];

        arrivals.delete();

        // held over the reset
        for (int t = 0; t < 16; t++) begin
            automatic int index = t;
            automatic int rise_half = fall_half - 2 * (((t * 5 + round * 7) % 11) + 1) - ((t + round) % 2);
            automatic real rise_phase = 0.4 + 0.4 * ((t + 2 * round) % 6);
            automatic int trail_half = run_half + 2 * (2 + (t * 3 + round * 5) % 20) + ((t + round + 1) % 2);
            automatic real fall_phase = 0.5 + 0.35 * ((3 * t + round) % 6);
            fork
                held_pulse(index, rise_half, rise_phase, trail_half, fall_phase, rise_ns[index], fall_ns[index]);
            join_none
        end
        chip_reset(fall_half, RESET_CYCLES, run_delay, reset_fall_ns, reset_rise_ns);
        wait fork;

        // one ordinary pulse per tube
        for (int t = 0; t < 16; t++) begin
            automatic int index = t;
            automatic real phase = 0.6 + 0.3 * ((t + round) % 7);
            lead_half[t] = base_half + 12 * t + ((t + round) % 2);
            width[t] = 8 + 3 * t + round;
            fork
                tube_pulse(index, lead_half[index], phase, width[index]);
            join_none
        end
        wait fork;
        cycles(150);

        foreach (arrivals[n]) begin
            bit [31:0] data = arrivals[n].data;
            int t = data[29:26];
            if (data[31:30] != PART) fail($sformatf("tubes round %0d: word %08h of another partition", round, data));
            else if (arrivals[n].half < lead_half[0] + 1) held_words++;
            else ordinary[t].push_back(data);
        end

        // timestamps against the clock edges that first saw each lead, walk and t0 being 0
        for (int t = 0; t < 16; t++) begin
            if (ordinary[t].size() == 1 && ordinary[t][0][7:0] == width[t]) begin
                int tube_origin = (int'(ordinary[t][0][25:8]) - (lead_half[t] + 1)) & 32'h3ffff;
                if (origin < 0) origin = tube_origin;
                if (tube_origin != origin)
                    fail($sformatf("tubes round %0d: tube %0d lead off by %0d half cycles against tube 0's", round, t,
                                   signed_time(tube_origin - origin)));
                else good_tubes++;
            end else begin
                string text = "";
                for (int n = 0; n < ordinary[t].size(); n++) text = {text, $sformatf(" %0d", ordinary[t][n][7:0])};
                fail($sformatf("tubes round %0d: tube %0d ordinary pulse of width %0d gave %0d words, widths%s", round,
                               t, width[t], ordinary[t].size(), text == "" ? " none" : text));
            end
        end

        foreach (arrivals[n]) begin
            bit [31:0] data = arrivals[n].data;
            int t = data[29:26];
            if (data[31:30] == PART && arrivals[n].half < lead_half[0] + 1) begin
                string lead = origin < 0 ? $sformatf("time %0d", data[25:8])
                    : $sformatf("lead %0d half cycles after rst_n rose",
                                signed_time(int'(data[25:8]) - origin - release_half));
                held_count[t]++;
                if (held_lines++ < 3)
                    fail($sformatf({"tubes round %0d, run_i +%0d cycles: tube %0d, high from %0.1f ns before rst_n ",
                                    "fell to %0.1f ns after it rose, gave a word of width %0d, %s"}, round, run_delay,
                                   t, reset_fall_ns - rise_ns[t], fall_ns[t] - reset_rise_ns, data[7:0], lead));
                else errors++;
            end
        end

        foreach (held_count[t]) if (held_count[t] != 0) held_tubes = {held_tubes, $sformatf(" %0d", t)};
        $display("%s", $sformatf({"RESET_EDGE tubes round %0d, run_i +%0d cycles: %0d words from pulses held over ",
                                  "the reset (tubes%s), %0d of 16 ordinary words right"}, round, run_delay,
                                 held_words, held_tubes == "" ? " none" : held_tubes, good_tubes));
    endtask

    task automatic trigger_run(int run_index);
        int length = run_index == 3 ? RESET_CYCLES + 1 : RESET_CYCLES;
        int rise_offset[4] = '{6, 6, 5, 7};
        real rise_phase[4] = '{0.95, 2.3, 2.9, 0.5};
        real real_phase[4] = '{1.1, 2.6, 0.45, 1.9};
        int distance[4] = '{40, 124, 0, 253};
        int fall_half = next_rise(half_count + 4);
        int trigger_half = fall_half + rise_offset[run_index];
        int real_half;
        int lead_half;
        int run_half;
        int expected_bin = distance[run_index] * 125 / 248;
        int zero[128];
        int first[128];
        int second[128];
        real reset_fall_ns;
        real reset_rise_ns;
        real rise_ns;
        bit [15:0] unmatched;
        bit [15:0] unmatched_after;

        foreach (zero[bin]) zero[bin] = 0;
        arrivals.delete();

        // trigger high over the release, then a hit that would be at d = 40 against it
        fork
            trigger_pulse(trigger_half, rise_phase[run_index], 65.0);
            tube_pulse(0, trigger_half + WALK_VALUE + 40, rise_phase[run_index], WALK_WIDTH);
        join_none
        chip_reset(fall_half, length, -1, reset_fall_ns, reset_rise_ns);
        rise_ns = trigger_rise_ns - reset_fall_ns;
        cycles(3);
        write(12'(WALK_WIDTH), 16'(WALK_VALUE));
        write(REG_OFFSET, 16'd0);
        @(posedge clk);
        #(0.3);
        run = 1'b1;
        run_half = half_count;
        if (run_half + 32 > trigger_half + WALK_VALUE + 40)
            fail($sformatf("trigger run %0d: run_i set too late for the hit", run_index));
        wait fork;
        cycles(100);
        check_hit_words("no-trigger hit", run_index);

        read(REG_UNMATCHED, unmatched);
        read_bins(0, first);
        if (unmatched != 1)
            fail($sformatf({"trigger run %0d: trig_i high over the release, tube 0 hit with no trigger since the ",
                            "reset, UNMATCHED reads %0d, expected 1"}, run_index, unmatched));
        if (first != zero)
            fail($sformatf({"trigger run %0d: trig_i high over the release, tube 0 hit with no trigger since the ",
                            "reset counted in bins%s, expected none"}, run_index, bin_list(first, zero)));

        // a real trigger and a hit after it
        real_half = half_count + 20;
        lead_half = real_half + WALK_VALUE + distance[run_index];
        arrivals.delete();
        fork
            trigger_pulse(real_half, real_phase[run_index], 30.0);
            tube_pulse(0, lead_half, real_phase[run_index], WALK_WIDTH);
        join
        cycles(100);
        check_hit_words("hit after a trigger", run_index);

        read(REG_UNMATCHED, unmatched_after);
        read_bins(0, second);
        if (unmatched_after != unmatched)
            fail($sformatf("trigger run %0d: hit at d %0d counted as unmatched, UNMATCHED %0d to %0d", run_index,
                           distance[run_index], unmatched, unmatched_after));
        for (int bin = 0; bin < 128; bin++) begin
            int expected = first[bin] + (bin == expected_bin);
            if (second[bin] != expected)
                fail($sformatf("trigger run %0d: hit at d %0d, bin %0d went from %0d to %0d, expected %0d", run_index,
                               distance[run_index], bin, first[bin], second[bin], expected));
        end

        $display("%s", $sformatf({"RESET_EDGE trigger run %0d, rise %0.1f ns into a %0.1f ns reset: hit at d 40 ",
                                  "against it gives UNMATCHED %0d, bins%s; trigger after the reset, hit at d %0d ",
                                  "gives bins%s, UNMATCHED %0d"}, run_index, rise_ns, reset_rise_ns - reset_fall_ns,
                                 unmatched, bin_list(first, zero), distance[run_index], bin_list(second, first),
                                 unmatched_after));
    endtask

    task automatic check_hit_words(string what, int run_index);
        int count = 0;
        foreach (arrivals[n]) begin
            bit [31:0] data = arrivals[n].data;
            if (data[31:26] == {PART, 4'd0} && data[7:0] == WALK_WIDTH) count++;
            else fail($sformatf("trigger run %0d, %s: unexpected word %08h", run_index, what, data));
        end
        if (count != 1) fail($sformatf("trigger run %0d, %s: %0d words of width %0d from tube 0, expected 1", run_index,
                                       what, count, WALK_WIDTH));
        arrivals.delete();
    endtask

    initial begin
        cycles(10);
        @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
        cycles(10);

        // the walk table is not reset
        for (int address = 0; address < 256; address++) write(12'(address), 16'd0);
        @(posedge clk);
        #(0.3);
        run = 1'b1;
        cycles(20);

        for (int round = 0; round < TUBE_ROUNDS; round++) tube_round(round);

        // the walk table keeps its entries over each reset
        for (int index = 0; index < TRIGGER_RUNS; index++) begin
            cycles(50);
            trigger_run(index);
        end

        if (errors == 0) begin
            $display("RESET_EDGE PASS");
        end else begin
            $error("RESET_EDGE %0d errors", errors);
            $display("RESET_EDGE FAIL");
        end
        $finish;
    end

    initial begin
        #(1ms);
        $error("RESET_EDGE watchdog");
        $display("RESET_EDGE FAIL");
        $finish;
    end

endmodule
