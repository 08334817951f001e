package ixora_model_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TUBES = 64;
    localparam int PARTS = 4;
    localparam int TRIGGER_LINE = 64;
    localparam longint COUNT_MODULUS = 64'd1 << 18;
    localparam longint TRIGGER_LIFE = 64'd1 << 17;
    localparam int WINDOW_CODES = 254;
    localparam int RUN_WINDOW = 50;
    localparam longint ACCESS_WINDOW = 320;
    localparam int MIN_GAP = 8;
    localparam longint DROP_MARGIN = 32;

    localparam bit [14:0] ADDR_ID = 15'h0000;
    localparam bit [14:0] ADDR_CONTROL = 15'h0001;
    localparam bit [14:0] ADDR_STATUS = 15'h0002;
    localparam bit [14:0] ADDR_FIT_MIN = 15'h0003;
    localparam bit [14:0] ADDR_FIT_COUNT = 15'h0004;
    localparam bit [14:0] ADDR_FIT_TUBE = 15'h0005;

    localparam int REG_T0 = 12'h100;
    localparam int REG_COMMAND = 12'h110;
    localparam int REG_CLEAR = 12'h111;
    localparam int REG_OFFSET = 12'h112;
    localparam int REG_PSTATUS = 12'h113;
    localparam int REG_UNMATCHED = 12'h114;
    localparam int REG_TUBE_MASK = 12'h115;
    localparam int REG_DROPPED = 12'h120;
    localparam int REG_BIN = 12'h800;

    typedef enum {REQUIRED, OPTIONAL, FORBIDDEN} pulse_kind_e;

    function automatic bit [14:0] part_address(int part, int register);
        return 15'h4000 | 15'(part << 12) | 15'(register);
    endfunction

    function automatic int bin_of_code(int code);
        return (code * 125) / 248;
    endfunction

    function automatic int first_code(int bin);
        for (int code = 0; code < WINDOW_CODES; code++) begin
            if (bin_of_code(code) == bin) return code;
        end
        return -1;
    endfunction

    function automatic int codes_in_bin(int bin);
        return (bin == 62 || bin == 124) ? 1 : 2;
    endfunction

    function automatic int saturate16(int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    class bench_log;
        static int errors = 0;
        static int printed = 0;

        static function void fail(string message);
            errors++;
            if (printed < 60) begin
                $display("[%0.1f ns] ERROR %s", $realtime, message);
                printed++;
            end
        endfunction

        static function void note(string message);
            $display("[%0.1f ns] %s", $realtime, message);
        endfunction
    endclass

    class core_time;
        longint half_count;
        real half_ns = 3.2255;
    endclass

    class pulse;
        int tube;
        longint lead;
        longint trail;
        bit droppable;
        bit flushed;

        function new(int tube, longint lead, longint trail, bit droppable);
            this.tube = tube;
            this.lead = lead;
            this.trail = trail;
            this.droppable = droppable;
        endfunction

        function int width();
            return (trail - lead > 255) ? 255 : int'(trail - lead);
        endfunction

        // a word can leave once the trailing edge is in or the held leading edge has aged out
        function longint done_at();
            return (trail - lead > 255) ? lead + 255 : trail;
        endfunction
    endclass

    class run_change;
        longint from_hc;
        longint to_hc;
        bit value;

        function new(longint from_hc, longint to_hc, bit value);
            this.from_hc = from_hc;
            this.to_hc = to_hc;
            this.value = value;
        endfunction
    endclass

    class hit_scoreboard;
        core_time clock;

        pulse pending[TUBES][$];
        bit [15:0] walk[PARTS][256];
        bit walk_known[PARTS][256];
        bit [15:0] t0[TUBES];
        bit t0_known[TUBES];
        bit [15:0] offset[PARTS];
        longint origin;
        longint released_hc;
        bit origin_known;
        longint triggers[$];
        run_change runs[PARTS][$];
        bit run_value[PARTS];
        longint part_reset_until[PARTS];
        bit [15:0] tube_mask[PARTS];
        run_change mask_changes[TUBES][$];

        int bin_low[TUBES][128];
        int bin_high[TUBES][128];
        bit spectrum_known[TUBES];
        longint clear_until[TUBES];
        int unmatched_low[PARTS];
        int unmatched_high[PARTS];

        bit debug;
        int words;
        int sent[TUBES];
        int received[TUBES];
        int skipped[TUBES];
        int skipped_droppable[TUBES];
        longint last_word_hc;

        longint droppable_leads[TUBES][$];
        longint drops_from[TUBES];
        int escaped;
        longint latency_limit;
        longint latency_max;
        int latency_tube;

        function new(core_time clock);
            this.clock = clock;
            foreach (walk_known[part, width]) walk_known[part][width] = 0;
            chip_reset();
        endfunction

        // chip reset asserted: everything in flight is gone and every register is at its reset value
        function void chip_reset();
            for (int tube = 0; tube < TUBES; tube++) begin
                while (pending[tube].size() > 0 && pending[tube][0].lead <= clock.half_count + 2) begin
                    void'(pending[tube].pop_front());
                end
                t0[tube] = 0;
                t0_known[tube] = 1;
                spectrum_known[tube] = 0;
                clear_until[tube] = 0;
                droppable_leads[tube].delete();
                drops_from[tube] = clock.half_count;
                mask_changes[tube].delete();
            end
            for (int part = 0; part < PARTS; part++) begin
                runs[part].delete();
                run_value[part] = 0;
                offset[part] = 0;
                part_reset_until[part] = -1;
                tube_mask[part] = 0;
                unmatched_low[part] = 0;
                unmatched_high[part] = 0;
            end
            triggers.delete();
            origin_known = 0;
        endfunction

        function void chip_reset_released();
            released_hc = clock.half_count;
            while (triggers.size() > 0 && triggers[0] <= clock.half_count + 4) begin
                void'(triggers.pop_front());
            end
        endfunction

        function void add_pulse(pulse p);
            pending[p.tube].push_back(p);
            sent[p.tube]++;
            if (p.droppable) droppable_leads[p.tube].push_back(p.lead);
        endfunction

        // the most that DROPPED of a tube can read: every droppable pulse since its counter was last reset
        function int drop_bound(int tube);
            int count = 0;
            foreach (droppable_leads[tube][i]) begin
                if (droppable_leads[tube][i] >= drops_from[tube] - DROP_MARGIN) count++;
            end
            return saturate16(count);
        endfunction

        // pulses led in [from_hc, to_hc] that a partition reset found held inside the partition
        function void flush(int part, longint from_hc, longint to_hc);
            for (int tube = part * 16; tube < part * 16 + 16; tube++) begin
                foreach (pending[tube][i]) begin
                    if (pending[tube][i].lead >= from_hc && pending[tube][i].lead <= to_hc) pending[tube][i].flushed = 1;
                end
            end
        endfunction

        function void add_trigger(longint lead);
            int position = triggers.size();
            while (position > 0 && triggers[position - 1] > lead) position--;
            triggers.insert(position, lead);
        endfunction

        // a run-bit write took effect somewhere in [from_hc, to_hc]
        function void run_write(int part, bit value, longint from_hc, longint to_hc);
            run_change change;
            if (value == run_value[part]) return;
            run_value[part] = value;
            change = new(from_hc, to_hc, value);
            runs[part].push_back(change);
        endfunction

        // a TUBE_MASK write took effect somewhere in [from_hc, to_hc]; only tubes whose bit changes are affected
        function void mask_write(int part, bit [15:0] value, longint from_hc, longint to_hc);
            for (int local_tube = 0; local_tube < 16; local_tube++) begin
                run_change change;
                if (value[local_tube] == tube_mask[part][local_tube]) continue;
                change = new(from_hc, to_hc, value[local_tube]);
                mask_changes[part * 16 + local_tube].push_back(change);
            end
            tube_mask[part] = value;
        endfunction

        function void part_reset(int part, longint until_hc);
            part_reset_until[part] = until_hc;
            unmatched_low[part] = 0;
            unmatched_high[part] = 0;
            for (int tube = part * 16; tube < part * 16 + 16; tube++) drops_from[tube] = clock.half_count;
        endfunction

        function void clear_spectrum(int tube, longint until_hc);
            for (int bin = 0; bin < 128; bin++) begin
                bin_low[tube][bin] = 0;
                bin_high[tube][bin] = 0;
            end
            spectrum_known[tube] = 1;
            clear_until[tube] = until_hc;
        endfunction

        function pulse_kind_e run_kind(int part, longint lead, longint trail);
            bit state = 0;
            for (int i = 0; i < runs[part].size(); i++) begin
                run_change change = runs[part][i];
                if (change.to_hc < lead) begin
                    state = change.value;
                    continue;
                end
                if (change.from_hc <= lead) return OPTIONAL;
                if (!state) return FORBIDDEN;
                if (change.from_hc > trail) return REQUIRED;
                // a stop between the edges cuts the pulse; a long pulse may already have aged out into a word
                if (change.to_hc < trail && trail - lead <= 255) return FORBIDDEN;
                return OPTIONAL;
            end
            return state ? REQUIRED : FORBIDDEN;
        endfunction

        // A masked tube's edges are refused, and a mask written between the edges of an accepted pulse drops its
        // leading edge, so no pulse pairs across a change of the mask in either direction.
        function pulse_kind_e mask_kind(pulse p);
            bit masked = 0;
            int count = mask_changes[p.tube].size();
            for (int i = 0; i < count; i++) begin
                run_change change = mask_changes[p.tube][i];
                if (change.to_hc < p.lead) begin
                    masked = change.value;
                    continue;
                end
                if (change.from_hc > p.lead && masked) return FORBIDDEN;
                if (change.from_hc > p.trail) return REQUIRED;
                if (change.value) return (p.trail > change.to_hc) ? FORBIDDEN : OPTIONAL;
                // an unmask about the leading edge, which may be taken and then dropped by the next mask
                if (i + 1 < count && mask_changes[p.tube][i + 1].from_hc <= p.trail) begin
                    return (p.trail > mask_changes[p.tube][i + 1].to_hc) ? FORBIDDEN : OPTIONAL;
                end
                return OPTIONAL;
            end
            return masked ? FORBIDDEN : REQUIRED;
        endfunction

        function pulse_kind_e classify(pulse p);
            int part = p.tube / 16;
            pulse_kind_e kind = run_kind(part, p.lead, p.trail);
            pulse_kind_e masking = mask_kind(p);
            if (masking == FORBIDDEN || (masking == OPTIONAL && kind == REQUIRED)) kind = masking;
            if (kind == REQUIRED && (p.droppable || p.lead <= part_reset_until[part])) kind = OPTIONAL;
            if (p.flushed) kind = FORBIDDEN;
            return kind;
        endfunction

        function bit [31:0] expected_word(pulse p);
            int part = p.tube / 16;
            longint time_value = p.lead + origin - walk[part][p.width()] - t0[p.tube];
            time_value = ((time_value % COUNT_MODULUS) + COUNT_MODULUS) % COUNT_MODULUS;
            return {6'(p.tube), 18'(time_value), 8'(p.width())};
        endfunction

        function bit word_matches(pulse p, bit [31:0] word);
            bit [31:0] expected;
            if (word[7:0] != 8'(p.width())) return 0;
            if (!origin_known || !t0_known[p.tube]) return 1;
            expected = expected_word(p);
            return expected[25:8] == word[25:8];
        endfunction

        function void learn_origin(pulse p, bit [31:0] word);
            int part = p.tube / 16;
            longint value = longint'(word[25:8]) + walk[part][p.width()] + t0[p.tube] - p.lead;
            origin = ((value % COUNT_MODULUS) + COUNT_MODULUS) % COUNT_MODULUS;
            origin_known = 1;
            bench_log::note($sformatf("timestamp origin learned from tube %0d: %0d", p.tube, origin));
        endfunction

        function string describe(bit [31:0] word);
            return $sformatf("%08h (tube %0d time %0d width %0d)", word, word[31:26], word[25:8], word[7:0]);
        endfunction

        function void check_word(bit [31:0] word);
            int tube = word[31:26];
            int part = tube / 16;
            int found = -1;
            longint now = clock.half_count;
            string nearest = "none";
            words++;
            last_word_hc = now;
            for (int i = 0; i < pending[tube].size(); i++) begin
                pulse p = pending[tube][i];
                if (p.done_at() >= now) break;
                if (classify(p) == FORBIDDEN) continue;
                if (nearest == "none") nearest = origin_known ? describe(expected_word(p)) : "width only";
                if (!walk_known[part][p.width()]) begin
                    bench_log::fail($sformatf("testbench: no walk entry for width %0d", p.width()));
                end
                if (word_matches(p, word)) begin
                    found = i;
                    break;
                end
            end
            if (found < 0) begin
                bench_log::fail($sformatf("unexpected word %s, first candidate %s", describe(word), nearest));
                return;
            end
            for (int i = 0; i < found; i++) begin
                pulse p = pending[tube][i];
                pulse_kind_e kind = classify(p);
                if (kind == REQUIRED) begin
                    bench_log::fail($sformatf("word lost: tube %0d pulse at %0d width %0d, passed by %s",
                                              tube, p.lead, p.width(), describe(word)));
                end else if (kind == OPTIONAL) begin
                    skipped[tube]++;
                    if (p.droppable) skipped_droppable[tube]++;
                end
            end
            if (!origin_known) learn_origin(pending[tube][found], word);
            account_spectrum(pending[tube][found], now);
            check_latency(pending[tube][found], now);
            if (pending[tube][found].flushed) escaped++;
            received[tube]++;
            for (int i = 0; i <= found; i++) void'(pending[tube].pop_front());
        endfunction

        // from the trailing edge to the word's last beat at the receiver
        function void check_latency(pulse p, longint now);
            longint latency = now - p.trail;
            if (latency > latency_max) begin
                latency_max = latency;
                latency_tube = p.tube;
            end
            if (latency_limit > 0 && latency > latency_limit) begin
                bench_log::fail($sformatf("word of tube %0d pulse at %0d arrived %0d half cycles after its trailing edge, bound %0d",
                                          p.tube, p.lead, latency, latency_limit));
            end
        endfunction

        // The matching trigger of a pulse, or -1. The last four triggers seen when the pulse reaches correction
        // are matched by their timestamps modulo the count, so a pulse held past a trigger's lifetime can match
        // one that came after its leading edge.
        function longint matching_trigger(pulse p, longint now);
            longint candidates[$];
            longint best = -1;
            longint best_distance = TRIGGER_LIFE;
            longint seen_by = (p.trail + 40 < now) ? p.trail + 40 : now;
            foreach (triggers[i]) begin
                if (triggers[i] <= seen_by) candidates.push_back(triggers[i]);
            end
            while (candidates.size() > 4) void'(candidates.pop_front());
            foreach (candidates[i]) begin
                longint distance = ((p.lead - candidates[i]) % COUNT_MODULUS + COUNT_MODULUS) % COUNT_MODULUS;
                if (seen_by - candidates[i] < TRIGGER_LIFE && distance < best_distance) begin
                    best = candidates[i];
                    best_distance = distance;
                end
            end
            return best;
        endfunction

        function void account_spectrum(pulse p, longint now);
            int part = p.tube / 16;
            longint trigger = matching_trigger(p, now);
            longint code;
            int bin;
            bit certain = (p.lead > part_reset_until[part]);
            if (trigger < 0) begin
                if (debug) bench_log::note($sformatf("tube %0d pulse at %0d unmatched, %0d triggers, now %0d", p.tube, p.lead, triggers.size(), now));
                if (certain) unmatched_low[part] = saturate16(unmatched_low[part] + 1);
                unmatched_high[part] = saturate16(unmatched_high[part] + 1);
                return;
            end
            code = p.lead - walk[part][p.width()] - trigger - offset[part];
            code = ((code % COUNT_MODULUS) + COUNT_MODULUS) % COUNT_MODULUS;
            if (code >= WINDOW_CODES || !spectrum_known[p.tube]) return;
            bin = bin_of_code(int'(code));
            if (p.trail >= clear_until[p.tube] && certain) begin
                bin_low[p.tube][bin] = saturate16(bin_low[p.tube][bin] + 1);
            end
            bin_high[p.tube][bin] = saturate16(bin_high[p.tube][bin] + 1);
        endfunction

        // after a drain: every finished pulse has produced its word or never will
        function void settle();
            longint now = clock.half_count;
            for (int tube = 0; tube < TUBES; tube++) begin
                while (pending[tube].size() > 0 && pending[tube][0].trail < now - 16) begin
                    pulse p = pending[tube].pop_front();
                    pulse_kind_e kind = classify(p);
                    if (kind == REQUIRED) begin
                        bench_log::fail($sformatf("word missing: tube %0d pulse at %0d width %0d",
                                                  tube, p.lead, p.width()));
                    end else if (kind == OPTIONAL) begin
                        skipped[tube]++;
                        if (p.droppable) skipped_droppable[tube]++;
                    end
                end
            end
        endfunction

        function int outstanding();
            int count = 0;
            for (int tube = 0; tube < TUBES; tube++) count += pending[tube].size();
            return count;
        endfunction

        // fitter of the specification, on an exactly known spectrum
        function bit fit(int tube, int fit_min, output int t0_value);
            int weighted[128];
            int sum = 0;
            int plateau = 0;
            int edge_bin = -1;
            int step = 0;
            for (int bin = 0; bin < 128; bin++) begin
                sum += bin_low[tube][bin];
                weighted[bin] = (codes_in_bin(bin) == 1) ? 2 * bin_low[tube][bin] : bin_low[tube][bin];
                if (weighted[bin] > plateau) plateau = weighted[bin];
            end
            t0_value = 0;
            if (sum < fit_min) return 0;
            for (int bin = 0; bin < 128; bin++) begin
                if (edge_bin < 0 && 2 * weighted[bin] >= plateau) edge_bin = bin;
            end
            if (codes_in_bin(edge_bin) == 2 && edge_bin > 0) begin
                if (2 * (plateau / 2 - weighted[edge_bin - 1]) >= weighted[edge_bin] - weighted[edge_bin - 1]) step = 1;
            end
            t0_value = offset[tube / 16] + first_code(edge_bin) + step;
            return 1;
        endfunction
    endclass

    class link_receiver;
        int count = -1;
        bit [31:0] shift;
        bit [3:0] low_data;
        int grace = 16;
        int accepted;
        realtime accept_times[$];
        bit record_times;

        // a word in flight may be cut while the stop flag crosses into the link domain
        function void allow_cut(int beats);
            grace = beats;
        endfunction

        // one sampled beat; returns 1 with the word when a word is accepted
        function bit sample(bit frame, bit [3:0] data, output bit [31:0] word);
            bit strict = (grace == 0);
            word = 0;
            if (grace > 0) grace--;
            if (!frame) begin
                if (count == 0 && low_data != 0 && strict) begin
                    bench_log::fail($sformatf("link idle beat with data %h", low_data));
                end
                if (count > 0 && strict) begin
                    bench_log::fail($sformatf("link word cut after %0d beats with no stop or reset", count + 1));
                end
                count = 0;
                shift = {28'd0, data};
                low_data = data;
                return 0;
            end
            if (count < 0) return 0;
            shift = {shift[27:0], data};
            count++;
            if (count < 7) return 0;
            word = shift;
            count = -1;
            accepted++;
            if (record_times) accept_times.push_back($realtime);
            return 1;
        endfunction
    endclass

    typedef enum {REPLY_ZERO, REPLY_KNOWN, REPLY_UNKNOWN} reply_state_e;

    class spi_master;
        virtual ixora_pins vif;
        core_time clock;
        reply_state_e reply_state = REPLY_ZERO;
        bit previous_write;
        bit [14:0] previous_address;
        bit [15:0] previous_data;
        realtime last_rise = -1.0e6;
        realtime gap_ns = 1000.0;
        realtime actual_gap;
        longint rise_hc;
        longint fall_hc;
        int transfers;

        function new(virtual ixora_pins vif, core_time clock);
            this.vif = vif;
            this.clock = clock;
        endfunction

        function void chip_reset();
            reply_state = REPLY_ZERO;
        endfunction

        task shift(bit [31:0] mosi, int bits, realtime gap, output bit [31:0] miso);
            miso = 0;
            if ($realtime - last_rise < gap) #(gap - ($realtime - last_rise));
            actual_gap = $realtime - last_rise;
            vif.spi_cs_n_i = 0;
            fall_hc = clock.half_count;
            vif.spi_mosi_i = mosi[31];
            for (int i = 0; i < bits; i++) begin
                #25;
                vif.spi_sck_i = 1;
                if ($isunknown(vif.spi_miso_o)) bench_log::fail("spi_miso_o unknown during a transfer");
                miso = {miso[30:0], vif.spi_miso_o === 1'b1};
                #25;
                vif.spi_sck_i = 0;
                if (i < 31) vif.spi_mosi_i = mosi[30 - i];
            end
            #10;
            vif.spi_cs_n_i = 1;
            vif.spi_mosi_i = 0;
            last_rise = $realtime;
            rise_hc = clock.half_count;
            transfers++;
        endtask

        // one full transfer; the reply is checked against the transfer before and its data returned.
        // A reply may show the previous access still running unless select stayed high for 1 us.
        task access(bit write, bit [14:0] address, bit [15:0] data, output bit [15:0] reply_data, input realtime gap);
            bit [31:0] miso;
            bit settled;
            shift({write, address, data}, 32, gap, miso);
            settled = (actual_gap >= 999.0);
            reply_data = miso[15:0];
            case (reply_state)
                REPLY_ZERO: begin
                    if (miso != 0) bench_log::fail($sformatf("first reply after reset %08h, expected 0", miso));
                end
                REPLY_KNOWN: if (settled || miso[31]) begin
                    if (!miso[31]) begin
                        bench_log::fail($sformatf("reply %08h: transfer to %04h not completed", miso, previous_address));
                    end
                    if (miso[30:16] != previous_address) begin
                        bench_log::fail($sformatf("reply %08h names address %04h, expected %04h",
                                                  miso, miso[30:16], previous_address));
                    end
                    if (previous_write && miso[15:0] != previous_data) begin
                        bench_log::fail($sformatf("reply %08h to a write of %04h", miso, previous_data));
                    end
                end
                default: ;
            endcase
            reply_state = REPLY_KNOWN;
            previous_write = write;
            previous_address = address;
            previous_data = data;
        endtask

        task write(bit [14:0] address, bit [15:0] data);
            bit [15:0] unused;
            access(1, address, data, unused, gap_ns);
        endtask

        task read_many(bit [14:0] addresses[$], output bit [15:0] values[$]);
            bit [15:0] value;
            values.delete();
            foreach (addresses[i]) begin
                access(0, addresses[i], 0, value, (i > 0) ? 1000.0 : gap_ns);
                if (i > 0) values.push_back(value);
            end
            access(0, ADDR_ID, 0, value, 1000.0);
            values.push_back(value);
        endtask

        task read(bit [14:0] address, output bit [15:0] value);
            bit [14:0] addresses[$];
            bit [15:0] values[$];
            addresses.push_back(address);
            read_many(addresses, values);
            value = values[0];
        endtask

        task check(bit [14:0] address, bit [15:0] expected, string what);
            bit [15:0] value;
            read(address, value);
            if (value != expected) begin
                bench_log::fail($sformatf("%s: register %04h reads %04h, expected %04h", what, address, value, expected));
            end
        endtask

        // a transfer of another length; what the next reply shows is left open
        task cut(bit [31:0] mosi, int bits);
            bit [31:0] miso;
            shift(mosi, bits, gap_ns, miso);
            reply_state = REPLY_UNKNOWN;
        endtask
    endclass

    class line_edge;
        int line;
        bit level;

        function new(int line, bit level);
            this.line = line;
            this.level = level;
        endfunction
    endclass

    class edge_list;
        line_edge edges[$];
    endclass

    class pulse_generator;
        virtual ixora_pins vif;
        core_time clock;
        hit_scoreboard board;
        edge_list schedule[longint];
        longint free_from[TUBES + 1];
        longint last_edge_hc;
        int widths[$];

        function new(virtual ixora_pins vif, core_time clock, hit_scoreboard board);
            this.vif = vif;
            this.clock = clock;
            this.board = board;
            foreach (free_from[i]) free_from[i] = 0;
        endfunction

        // edges due at half cycle k are driven between sampling instants k-1 and k
        task run();
            forever begin
                @(posedge vif.clk_core_i or negedge vif.clk_core_i);
                clock.half_count++;
                if (schedule.exists(clock.half_count + 1)) begin
                    edge_list due = schedule[clock.half_count + 1];
                    schedule.delete(clock.half_count + 1);
                    #(clock.half_ns * ($urandom_range(20, 80) / 100.0));
                    foreach (due.edges[i]) begin
                        if (due.edges[i].line == TRIGGER_LINE) vif.trig_i = due.edges[i].level;
                        else vif.tube_i[due.edges[i].line] = due.edges[i].level;
                    end
                end
            end
        endtask

        function void put(longint at, int line, bit level);
            line_edge change = new(line, level);
            edge_list list;
            if (!schedule.exists(at)) begin
                list = new();
                schedule[at] = list;
            end
            schedule[at].edges.push_back(change);
            if (at > last_edge_hc) last_edge_hc = at;
        endfunction

        // schedules a pulse no earlier than asked and keeps the spacing rules; returns its leading edge
        function longint add(int line, longint lead, int width, bit droppable = 0);
            pulse p;
            if (width < 4) width = 4;
            if (lead < free_from[line]) lead = free_from[line];
            if (lead < clock.half_count + 3) lead = clock.half_count + 3;
            put(lead, line, 1);
            put(lead + width, line, 0);
            free_from[line] = lead + width + MIN_GAP;
            if (line == TRIGGER_LINE) begin
                board.add_trigger(lead);
            end else begin
                p = new(line, lead, lead + width, droppable);
                board.add_pulse(p);
            end
            return lead;
        endfunction

        function int random_width();
            return widths[$urandom_range(0, widths.size() - 1)];
        endfunction

        // Poisson arrivals on the tubes of a mask, from now for a span of half cycles
        function int traffic(bit [63:0] mask, real rate_khz, longint span, bit droppable = 0);
            real mean_hc = 1.0e6 / rate_khz / clock.half_ns;
            int count = 0;
            for (int tube = 0; tube < TUBES; tube++) begin
                longint at = clock.half_count + 4;
                if (!mask[tube]) continue;
                forever begin
                    real draw = ($urandom_range(1, 1000000) / 1000000.0);
                    at += longint'(-mean_hc * $ln(draw));
                    if (at >= clock.half_count + span) break;
                    at = add(tube, at, random_width(), droppable);
                    count++;
                end
            end
            return count;
        endfunction

        function bit busy();
            return last_edge_hc >= clock.half_count;
        endfunction
    endclass

endpackage
