module correction_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import ixora_model_pkg::REG_OFFSET;
    import ixora_model_pkg::REG_UNMATCHED;
    import ixora_model_pkg::REG_DROPPED;
    import ixora_model_pkg::REG_BIN;
    import ixora_model_pkg::bin_of_code;

    localparam real HALF_NS = 3.2255;
    localparam real EDGE_DELAY_NS = 1.3;
    localparam int UNITS = 4;
    localparam int DEPTHS [UNITS] = '{3, 8, 12, 16};
    localparam int WIDTH = 3;
    localparam int BURST_PULSES = 6;
    localparam int BURST_SPACING = 10;
    localparam int STEADY_SPACING = 80;
    localparam int TRIGGER_LEAD = 20;
    localparam int TRIGGER_WIDTH = 4;
    localparam int BURST_LIMIT = 192 + 24;
    localparam int DRAIN_LIMIT = 4000;

    typedef enum {BURST, STEADY} shape_t;

    logic              clk = 0;
    logic              rst_n = 0;
    logic [15:0]       tube = '0;
    logic              trig = 0;
    logic              run = 0;
    logic [UNITS-1:0]  idle;
    logic [UNITS-1:0]  hit_valid;
    logic [31:0]       hit_data [UNITS];
    logic [UNITS-1:0]  reg_req = '0;
    logic [UNITS-1:0]  reg_we = '0;
    logic [11:0]       reg_addr [UNITS] = '{default: '0};
    logic [15:0]       reg_wdata [UNITS] = '{default: '0};
    logic [UNITS-1:0]  reg_ack;
    logic [15:0]       reg_rdata [UNITS];
    logic [3:0]        scan_out [UNITS];

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
        tdc_part #(
            .TUBE_DEPTH (DEPTHS[unit])
        ) dut (
            .clk         (clk),
            .rst_n       (rst_n),
            .tube_i      (tube),
            .trig_i      (trig),
            .part_id_i   (2'(unit)),
            .run_i       (run),
            .idle_o      (idle[unit]),
            .hit_valid_o (hit_valid[unit]),
            .hit_data_o  (hit_data[unit]),
            .hit_ready_i (1'b1),
            .reg_req_i   (reg_req[unit]),
            .reg_we_i    (reg_we[unit]),
            .reg_addr_i  (reg_addr[unit]),
            .reg_wdata_i (reg_wdata[unit]),
            .reg_ack_o   (reg_ack[unit]),
            .reg_rdata_o (reg_rdata[unit]),
            .test_mode_i (1'b0),
            .scan_en_i   (1'b0),
            .scan_in_i   (4'd0),
            .scan_out_o  (scan_out[unit])
        );

        // words at the port, taken in every cycle since ready is held high
        always @(negedge clk) begin
            if (rst_n && hit_valid[unit] === 1'b1) take_word(unit, hit_data[unit]);
        end
    end

    int errors = 0;
    int rounds = 600;
    int spacing;
    real first_lead_ns;
    real last_lead_ns;
    int words [UNITS][16];
    int dropped [UNITS][16];
    int binned [UNITS][16];
    int unmatched [UNITS];
    bit [17:0] last_time [UNITS][16];
    real first_take_ns [UNITS];
    real last_take_ns [UNITS];

    always #(HALF_NS) clk = ~clk;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("CORRECTION FAIL at %0.1f ns: %s", $realtime, message);
    endfunction

    // A word is taken at the rising edge after the falling edge that sees it.
    function automatic void take_word(int unit, logic [31:0] word);
        int t = int'(word[29:26]);
        bit [17:0] distance = word[25:8] - last_time[unit][t];

        if (^word === 1'bx) begin
            fail($sformatf("depth %0d: unknown word %08h", DEPTHS[unit], word));
            return;
        end
        if (word[31:30] != 2'(unit)) fail($sformatf("depth %0d: word %08h of another partition", DEPTHS[unit], word));
        if (word[7:0] != 8'(WIDTH)) fail($sformatf("depth %0d: word %08h has width %0d, expected %0d",
                                                   DEPTHS[unit], word, word[7:0], WIDTH));
        if (words[unit][t] > 0 && (distance == 0 || distance % spacing != 0))
            fail($sformatf("depth %0d: tube %0d word %08h is %0d half cycles after the previous one",
                           DEPTHS[unit], t, word, distance));

        last_time[unit][t] = word[25:8];
        words[unit][t]++;
        if (first_take_ns[unit] < 0.0) first_take_ns[unit] = $realtime + HALF_NS;
        last_take_ns[unit] = $realtime + HALF_NS;
    endfunction

    task automatic cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic access(int unit, bit write, bit [11:0] address, bit [15:0] data, output bit [15:0] read_data);
        @(negedge clk);
        reg_req[unit] <= 1'b1;
        reg_we[unit] <= write;
        reg_addr[unit] <= address;
        reg_wdata[unit] <= data;
        do @(negedge clk); while (reg_ack[unit] !== 1'b1);
        read_data = reg_rdata[unit];
        reg_req[unit] <= 1'b0;
    endtask

    task automatic write(int unit, bit [11:0] address, bit [15:0] data);
        bit [15:0] ignored;
        access(unit, 1'b1, address, data, ignored);
    endtask

    task automatic read(int unit, bit [11:0] address, output int value);
        bit [15:0] data;
        access(unit, 1'b0, address, 16'd0, data);
        value = int'(data);
    endtask

    // levels of trig and the tubes at half cycle h, counted from the first leading edge
    function automatic logic [16:0] levels(shape_t shape, bit triggered, int h);
        logic [15:0] tubes = '0;
        logic trigger = 1'b0;
        int last = (shape == BURST) ? BURST_PULSES * BURST_SPACING : rounds * STEADY_SPACING;

        if (shape == BURST) begin
            for (int t = 0; t < 16; t++) begin
                int local_half = h - t % 2;
                if (local_half >= 0 && local_half < last && local_half % BURST_SPACING < WIDTH) tubes[t] = 1'b1;
            end
            trigger = h >= -TRIGGER_LEAD && h < TRIGGER_WIDTH - TRIGGER_LEAD;
        end else begin
            int trigger_half = h + TRIGGER_LEAD;
            if (h >= 0 && h < last && h % STEADY_SPACING < WIDTH) tubes = '1;
            trigger = trigger_half >= 0 && trigger_half < last && trigger_half % STEADY_SPACING < TRIGGER_WIDTH;
        end
        return {trigger && triggered, tubes};
    endfunction

    // Edges are placed a fixed time after a clock edge, so every edge is seen at the next sampling instant
    // and widths and drift times are exact.
    task automatic drive(shape_t shape, bit triggered);
        int last = (shape == BURST) ? BURST_PULSES * BURST_SPACING : rounds * STEADY_SPACING;

        @(posedge clk);
        for (int h = -TRIGGER_LEAD - 4; h < last + 4; h++) begin
            logic [16:0] next;
            #(EDGE_DELAY_NS);
            next = levels(shape, triggered, h);
            if (h == 0) first_lead_ns = $realtime;
            if (next[15:0] & ~tube) last_lead_ns = $realtime;
            {trig, tube} = next;
            @(clk);
        end
    endtask

    task automatic setup_unit(int unit);
        for (int address = 0; address < 256; address++) write(unit, 12'(address), 16'd0);
        write(unit, REG_OFFSET, 16'd0);
    endtask

    task automatic wait_idle(int limit, output int waited);
        waited = 0;
        while (idle !== '1 && waited < limit) begin
            cycles(1);
            waited++;
        end
        cycles(10);
    endtask

    task automatic read_unit(int unit, bit triggered, int bin_first, int bin_last);
        for (int t = 0; t < 16; t++) read(unit, REG_DROPPED + 12'(t), dropped[unit][t]);
        if (triggered) begin
            read(unit, REG_UNMATCHED, unmatched[unit]);
            for (int t = 0; t < 16; t++) begin
                binned[unit][t] = 0;
                for (int bin = bin_first; bin <= bin_last; bin++) begin
                    int count;
                    read(unit, REG_BIN | 12'(t << 7) | 12'(bin), count);
                    binned[unit][t] += count;
                end
            end
        end
    endtask

    function automatic string tube_list(int values [16]);
        string text = "";
        for (int t = 0; t < 16; t++) text = {text, $sformatf(" %0d", values[t])};
        return text;
    endfunction

    task automatic run_case(shape_t shape, bit triggered);
        string name = {triggered ? "binned " : "", shape == BURST ? "burst" : "steady"};
        int pulses = (shape == BURST) ? BURST_PULSES : rounds;
        int d_first = TRIGGER_LEAD;
        int d_last = TRIGGER_LEAD + ((shape == BURST) ? (BURST_PULSES - 1) * BURST_SPACING + 1 : 0);
        int waited;

        // the chip reset clears the counters, the trigger store and both spectra
        run = 1'b0;
        rst_n = 1'b0;
        cycles(10);
        rst_n = 1'b1;
        cycles(10);
        for (int unit = 0; unit < UNITS; unit++) begin
            automatic int u = unit;
            fork
                setup_unit(u);
            join_none
        end
        wait fork;
        wait_idle(DRAIN_LIMIT, waited);
        if (idle !== '1) fail($sformatf("%s: partitions not idle after setup (idle %b)", name, idle));
        run = 1'b1;
        cycles(40);

        spacing = (shape == BURST) ? BURST_SPACING : STEADY_SPACING;
        for (int unit = 0; unit < UNITS; unit++) begin
            first_take_ns[unit] = -1.0;
            last_take_ns[unit] = -1.0;
            unmatched[unit] = 0;
            for (int t = 0; t < 16; t++) begin
                words[unit][t] = 0;
                binned[unit][t] = 0;
            end
        end

        drive(shape, triggered);
        wait_idle(DRAIN_LIMIT, waited);
        if (idle !== '1) fail($sformatf("%s: partitions not idle %0d cycles after the last pulse (idle %b)",
                                        name, DRAIN_LIMIT, idle));

        // one code either side of the drift times, in case a sampling instant moves
        for (int unit = 0; unit < UNITS; unit++) begin
            automatic int u = unit;
            fork
                read_unit(u, triggered, bin_of_code(d_first - 1), bin_of_code(d_last + 1));
            join_none
        end
        wait fork;

        for (int unit = 0; unit < UNITS; unit++) begin
            int depth = DEPTHS[unit];
            bit rate_judged = shape == STEADY || depth >= 12;
            int total_words = 0;
            int total_dropped = 0;
            int total_binned = 0;
            bit good = 1'b1;
            real period_ns = 2.0 * HALF_NS;
            real last_cycles = (last_take_ns[unit] - first_lead_ns) / period_ns;
            real span_cycles = (last_take_ns[unit] - first_take_ns[unit]) / period_ns;
            real tail_cycles = (last_take_ns[unit] - last_lead_ns) / period_ns;
            string line;

            for (int t = 0; t < 16; t++) begin
                total_words += words[unit][t];
                total_dropped += dropped[unit][t];
                total_binned += binned[unit][t];
                if (words[unit][t] + dropped[unit][t] != pulses) good = 1'b0;
                if (rate_judged && (words[unit][t] != pulses || dropped[unit][t] != 0)) good = 1'b0;
                if (triggered && binned[unit][t] != words[unit][t]) good = 1'b0;
            end
            if (triggered && unmatched[unit] != 0) good = 1'b0;
            if (rate_judged && shape == BURST && (total_words == 0 || last_cycles > real'(BURST_LIMIT))) good = 1'b0;

            line = $sformatf("CORRECTION %s depth %0d: words %0d of %0d, dropped %0d", name, depth, total_words,
                             16 * pulses, total_dropped);
            if (shape == BURST)
                line = {line, $sformatf(", last word %0.1f cycles after the first leading edge (limit %0d), first to last word %0.1f cycles",
                                        last_cycles, BURST_LIMIT, span_cycles)};
            else
                line = {line, $sformatf(", last word %0.1f cycles after the last leading edge", tail_cycles)};
            if (triggered) line = {line, $sformatf(", bins %0d, unmatched %0d", total_binned, unmatched[unit])};
            if (!rate_judged) line = {line, ", accounting only"};
            $display("%s: %s", line, good ? "PASS" : "FAIL");

            if (!good) begin
                errors++;
                $display("CORRECTION %s depth %0d words per tube:%s", name, depth, tube_list(words[unit]));
                $display("CORRECTION %s depth %0d dropped per tube:%s", name, depth, tube_list(dropped[unit]));
                if (triggered) $display("CORRECTION %s depth %0d bins per tube:%s", name, depth, tube_list(binned[unit]));
            end
        end
    endtask

    initial begin
        void'($value$plusargs("rounds=%d", rounds));

        run_case(BURST, 1'b0);
        run_case(STEADY, 1'b0);
        run_case(BURST, 1'b1);
        run_case(STEADY, 1'b1);

        if (errors == 0) begin
            $display("CORRECTION PASS");
        end else begin
            $error("correction rate not met, %0d errors", errors);
            $display("CORRECTION FAIL");
        end
        $finish;
    end

    initial begin
        #(5ms);
        $error("watchdog");
        $display("CORRECTION FAIL");
        $finish;
    end

endmodule
