--- a/tb/ixora_tdc_tb.sv
+++ b/tb/ixora_tdc_tb.sv
@@ -111,6 +111,11 @@
         return longint'(ns / clock.half_ns);
     endfunction
 
+    // a transfer started after this wait has its select rising at about half cycle `rise`
+    task automatic wait_rise(longint rise);
+        wait_hc(rise - hc_of_ns(32 * 50.0 + 10.0) - clock.half_count);
+    endtask
+
     // resets and stops
     task automatic chip_reset(real length_ns = 40.0);
         pins.rst_n_i = 0;
@@ -182,6 +187,21 @@
         board.offset[part] = value;
     endtask
 
+    // edges up to the select rise see the old mask, and edges from 1 us after it the new one
+    task automatic write_mask(int part, bit [15:0] value);
+        spi.write(part_address(part, REG_TUBE_MASK), value);
+        board.mask_write(part, value, spi.rise_hc + 1, spi.rise_hc + hc_of_ns(1000.0) + 1);
+    endtask
+
+    // pulses that the bench places to be cut by a mask must lie where the model says the mask cuts them
+    function automatic void check_cut(pulse cut[$]);
+        foreach (cut[i]) begin
+            if (board.mask_kind(cut[i]) != FORBIDDEN) begin
+                bench_log::fail($sformatf("testbench: the pulse of tube %0d at %0d is not cut by the mask", cut[i].tube, cut[i].lead));
+            end
+        end
+    endfunction
+
     task automatic clear_tube(int tube);
         spi.write(part_address(tube / 16, REG_CLEAR), 16'(tube % 16));
         board.clear_spectrum(tube, spi.rise_hc + ACCESS_WINDOW);
@@ -243,6 +263,19 @@
         end
     endtask
 
+    task automatic check_tube_masks(string what);
+        bit [14:0] addresses[$];
+        bit [15:0] values[$];
+        for (int part = 0; part < PARTS; part++) addresses.push_back(part_address(part, REG_TUBE_MASK));
+        spi.read_many(addresses, values);
+        for (int part = 0; part < PARTS; part++) begin
+            if (values[part] != board.tube_mask[part]) begin
+                bench_log::fail($sformatf("%s: TUBE_MASK of partition %0d reads %04h, expected %04h",
+                                          what, part, values[part], board.tube_mask[part]));
+            end
+        end
+    endtask
+
     task automatic check_masked(bit [14:0] address, bit [15:0] mask, bit [15:0] expected, string what);
         bit [15:0] value;
         spi.read(address, value);
@@ -412,6 +445,40 @@
         check_dropped("after the envelope run");
     endtask
 
+    // With words held in every partition behind the full readout buffer, every tube is masked and pulses eight
+    // times, with the trigger pulsing at the same instants so that the masked edges meet open clock gates. After
+    // the unmask each tube takes two pulses, which its buffer must have room for, since no masked edge may take
+    // an entry or a count.
+    task automatic mask_every_tube();
+        longint window = hc_of_ns(1000.0) + 1;
+        longint at;
+        longint lead;
+        pulse cut[$];
+        for (int part = 0; part < PARTS; part++) write_mask(part, 16'hffff);
+
+        at = spi.rise_hc + window + 10;
+        for (int n = 0; n < 8; n++) begin
+            void'(generator.add(TRIGGER_LINE, at, 5));
+            for (int tube = 0; tube < TUBES; tube++) begin
+                pulse masked;
+                lead = generator.add(tube, at, 5);
+                masked = new(tube, lead, lead + 5, 0);
+                cut.push_back(masked);
+            end
+            at += 18;
+        end
+        for (int part = 0; part < PARTS; part++) write_mask(part, 16'h0000);
+        check_cut(cut);
+
+        at = spi.rise_hc + window + 10;
+        for (int tube = 0; tube < TUBES; tube++) begin
+            lead = generator.add(tube, at, 5);
+            void'(generator.add(tube, lead + 20, 5));
+        end
+        while (generator.busy()) wait_hc(16);
+        #1000;
+    endtask
+
     // link rate from a full readout buffer, a stall with pulses held in the partitions and a stop with words waiting
     task automatic test_link_rate();
         int expected;
@@ -430,6 +497,7 @@
 
         fill_rounds(1, '1);
         #5000;
+        mask_every_tube();
         check_status(8'h3f, 8'h20, "stall with words held in the partitions");
 
         spi.read(part_address(1, REG_PSTATUS), value);
@@ -496,17 +564,21 @@
     // each reset alone in mid-traffic, then all together at their minimum lengths
     task automatic test_resets();
         int cut_lengths[$] = '{1, 8, 16, 31, 33};
+        bit [15:0] masks[PARTS] = '{16'h8421, 16'h4218, 16'h2184, 16'h1842};
         bit [15:0] walk_common = 16'($urandom_range(0, walk_max));
         setup('{5, 11, 255});
         for (int part = 0; part < PARTS; part++) write_walk(part, 11, walk_common);
         void'(generator.traffic('1, 97.5, hc_of_ns(60000.0)));
 
+        // each partition masks four tubes in mid-traffic before its reset, and the reset keeps the mask
         for (int part = 0; part < PARTS; part++) begin
             #(2000.0 + $urandom_range(0, 2000));
+            write_mask(part, masks[part]);
             part_reset(part);
             check_masked(part_address(part, REG_PSTATUS), 16'h0004, 16'h0004, "run bit kept across a partition reset");
             spi.check(part_address(part, REG_DROPPED + 3), 16'h0000, "DROPPED after a partition reset");
         end
+        check_tube_masks("after the partition resets");
 
         spi.gap_ns = 20.0;
         foreach (cut_lengths[i]) begin
@@ -535,6 +607,7 @@
         chip_reset(40.0);
         spi.check(ADDR_CONTROL, 16'h0000, "first transfer after a chip reset");
         spi.check(ADDR_ID, 16'h1dc0, "ID after a chip reset");
+        check_tube_masks("after a chip reset");
         write_control(4'hf, 0);
         for (int part = 0; part < PARTS; part++) restart_probe(part);
         drain();
@@ -674,10 +747,38 @@
         check_dropped("after the reset sweep");
     endtask
 
-    // link stops placed in each beat of a word, on both sides of its sampling
+    // Link stops placed in each beat of a word, on both sides of its sampling, beside a masked tube at six times
+    // the rated rate. A trigger every 1000 half cycles would bin two of each four hot pulses and one pulse of the
+    // tube next to it, which is not masked.
     task automatic test_link_stops();
+        int hot = 37;
+        int neighbour = 38;
+        int codes[2] = '{30, 90};
+        int steps[4] = '{0, 127, 400, 700};
+        int window_bins[$];
+        longint walk_hc = 12;
+        longint span;
+        longint start;
+        longint lead;
         setup('{5, 9, 17});
-        void'(generator.traffic('1, 150.0, hc_of_ns(85000.0)));
+        write_walk(hot / 16, 9, 16'(walk_hc));
+        write_mask(hot / 16, 16'(1) << (hot % 16));
+        // no trigger has come in this run, so every bin still reads 0 from the chip reset
+        board.clear_spectrum(hot, 0);
+        board.clear_spectrum(neighbour, 0);
+
+        span = hc_of_ns(85000.0);
+        void'(generator.traffic(~((64'd1 << hot) | (64'd1 << neighbour)), 150.0, span));
+        start = spi.rise_hc + hc_of_ns(1000.0) + 10;
+        for (int n = 0; start + n * 1000 < clock.half_count + span - 1000; n++) begin
+            longint trigger;
+            trigger = start + n * 1000;
+            void'(generator.add(TRIGGER_LINE, trigger, 8));
+            lead = trigger + walk_hc + board.offset[hot / 16] + codes[n % 2];
+            foreach (steps[i]) void'(generator.add(hot, lead + steps[i], 9));
+            void'(generator.add(neighbour, lead, 9));
+        end
+
         for (int position = 0; position < 16; position++) begin
             int beat = position / 2 + 1;
             bit sampled = position % 2;
@@ -692,15 +793,28 @@
         end
         drain();
         check_status(8'h40, 8'h40, "link stop seen");
+
+        // nothing of the hot tube in its spectrum, then its words again once unmasked
+        foreach (codes[i]) window_bins.push_back(bin_of_code(codes[i]));
+        check_bins(neighbour, window_bins);
+        foreach (codes[i]) window_bins.push_back(bin_of_code(codes[i] + steps[1]));
+        check_bins(hot, window_bins);
+        write_mask(hot / 16, 16'h0000);
+        lead = generator.add(hot, spi.rise_hc + hc_of_ns(1000.0) + 10, 9);
+        void'(generator.add(hot, lead + 40, 17));
+        drain(2000.0);
+        if (board.received[hot] != 2) bench_log::fail($sformatf("tube %0d: %0d words, expected the 2 sent after its unmask", hot, board.received[hot]));
         check_dropped("after the link stops");
     endtask
 
-    // registers before the first run and while stopped, and stops and restarts inside pulses on every tube
+    // registers before the first run and while stopped, stops and restarts inside pulses on every tube, and tube
+    // masks written while stopped and inside pulses
     task automatic test_restart();
         bit [14:0] addresses[$];
         bit [15:0] values[$];
         bit [15:0] expected[$];
         bit [15:0] status_before;
+        bit [15:0] masks[PARTS] = '{16'h5a3c, 16'ha5c3, 16'h0ff0, 16'hf00f};
         setup('{6, 20, 40, 120, 200, 255}, 4'h0);
 
         addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_FIT_MIN, ADDR_FIT_COUNT, ADDR_FIT_TUBE, 15'h0006, 15'h3fff};
@@ -718,7 +832,7 @@
             write_offset(part, 16'(50 + part));
             addresses = '{part_address(part, 6), part_address(part, 255), part_address(part, REG_T0 + 2), part_address(part, REG_T0 + 5),
                           part_address(part, REG_OFFSET), part_address(part, REG_UNMATCHED), part_address(part, REG_DROPPED + 9),
-                          part_address(part, REG_CLEAR), part_address(part, 12'h115), part_address(part, 12'h130), part_address(part, 12'h7ff)};
+                          part_address(part, REG_CLEAR), part_address(part, REG_TUBE_MASK), part_address(part, 12'h130), part_address(part, 12'h7ff)};
             expected = '{board.walk[part][6], board.walk[part][255], 16'(1000 + part), 16'h0000, 16'(50 + part), 16'h0000, 16'h0000,
                          16'h0000, 16'h0000, 16'h0000, 16'h0000};
             spi.read_many(addresses, values);
@@ -752,6 +866,7 @@
             write_walk(part, 40, 16'($urandom_range(0, walk_max)));
             spi.check(part_address(part, REG_T0 + 7), 16'(300 + part), "T0 while stopped");
             spi.check(part_address(part, 40), board.walk[part][40], "WALK while stopped");
+            write_mask(part, masks[part]);
 
             rise = clock.half_count + hc_of_ns(1650.0);
             for (int tube = part * 16; tube < part * 16 + 16; tube++) begin
@@ -763,8 +878,24 @@
             #2000;
         end
         drain();
-        check_dropped("after the restarts");
+        masks_across_stop();
         held_across_stops(2);
+        mask_inside_pulses(3);
+        check_dropped("after the restarts");
+    endtask
+
+    // the masks written while stopped hold across a stop and restart of every partition, and lift on a write of 0
+    task automatic masks_across_stop();
+        longint unmasked;
+        write_control(4'h0, 0);
+        #1000;
+        write_control(4'hf, 0);
+        for (int part = 0; part < PARTS; part++) restart_probe(part);
+        #2000;
+        for (int part = 0; part < PARTS; part++) write_mask(part, 16'h0000);
+        unmasked = spi.rise_hc + hc_of_ns(1000.0) + 10;
+        for (int tube = 0; tube < TUBES; tube++) void'(generator.add(tube, unmasked + tube % 16, generator.random_width()));
+        drain();
     endtask
 
     // A leading edge held from one run, its tube quiet through the next run, and a new pulse after the second
@@ -808,6 +939,162 @@
         end
     endtask
 
+    // Tubes 4 to 15 of a partition are masked and unmasked again, while tubes 0 to 3 pulse densely through both
+    // writes. Tubes 4 to 7 hold a leading edge through both writes and fall after the unmask, tubes 8 to 11 are
+    // cut by the mask, and tubes 12 to 15 end a pulse before the mask, pulse while masked, and rise while masked
+    // to fall after the unmask. Then every tube takes whole pulses again, and each gives its word. Tube 9 of the
+    // partition below rises while masked, with its partition quiet and no trigger since, and is unmasked while
+    // high, which must not make up a leading edge.
+    task automatic mask_inside_pulses(int part);
+        int base = part * 16;
+        int quiet = base - 16 + 9;
+        int quiet_words = board.received[quiet];
+        int phases[4] = '{0, 3, 12, 15};
+        int codes[3] = '{60, 100, 140};
+        int earlier[16];
+        int expected[16];
+        longint window = hc_of_ns(1000.0) + 1;
+        longint walk_hc = 10;
+        longint rises[2];
+        longint lead;
+        pulse cut[$];
+        pulse high;
+
+        // short walk entries, so that each trigger bins the pulses that follow it closely
+        write_walk(part, 20, 16'(walk_hc));
+        write_walk(part, 255, 16'(walk_hc));
+        for (int k = 0; k < 16; k++) begin
+            earlier[k] = board.received[base + k];
+            expected[k] = 0;
+            // no trigger has come in this run, so every bin still reads 0 from the chip reset
+            board.clear_spectrum(base + k, 0);
+        end
+        rises[0] = clock.half_count + 1200;
+        rises[1] = rises[0] + 3700;
+
+        // The unmasked tubes pulse through both writes with an edge every three half cycles, so that an edge
+        // likely meets the cycle of each mask write, and the second comb is shifted by a half cycle against the
+        // first. A denser comb overflows their tube buffers. One more pulse each follows.
+        for (int k = 0; k < 4; k++) begin
+            foreach (rises[w]) begin
+                for (longint at = rises[w] - 60 + w + phases[k]; at < rises[w] + window + 30; at += 24) begin
+                    void'(generator.add(base + k, at, 6));
+                    expected[k]++;
+                end
+            end
+            void'(generator.add(base + k, rises[1] + window + 200, generator.random_width()));
+            expected[k]++;
+        end
+
+        // pulses across the mask, behind a trigger that would bin them at the first code
+        void'(generator.add(TRIGGER_LINE, rises[0] - 40 - walk_hc - board.offset[part] - codes[0], 10));
+        for (int k = 4; k < 12; k++) begin
+            longint trail;
+            pulse held;
+            trail = (k < 8) ? rises[1] + window + 40 : rises[0] + window + 40;
+            lead = generator.add(base + k, rises[0] - 40, int'(trail - (rises[0] - 40)));
+            held = new(base + k, lead, trail, 0);
+            cut.push_back(held);
+        end
+        for (int k = 12; k < 16; k++) begin
+            void'(generator.add(base + k, rises[0] - 200 + 2 * (k - 12), 20));
+            expected[k]++;
+        end
+
+        // pulses while masked and across the unmask, each group behind a trigger of its own
+        void'(generator.add(TRIGGER_LINE, rises[0] + window + 100 - walk_hc - board.offset[part] - codes[1], 10));
+        void'(generator.add(TRIGGER_LINE, rises[1] - 100 - walk_hc - board.offset[part] - codes[2], 10));
+        for (int k = 12; k < 16; k++) begin
+            pulse masked;
+            pulse across;
+            lead = generator.add(base + k, rises[0] + window + 100 + 2 * (k - 12), 20);
+            masked = new(base + k, lead, lead + 20, 0);
+            cut.push_back(masked);
+            lead = generator.add(base + k, rises[1] - 100 + 2 * (k - 12), int'(window) + 160);
+            across = new(base + k, lead, lead + window + 160, 0);
+            cut.push_back(across);
+        end
+
+        // whole pulses after the unmask
+        for (int k = 4; k < 16; k++) begin
+            lead = generator.add(base + k, rises[1] + window + 200 + 3 * k, generator.random_width());
+            expected[k]++;
+            if (k < 12) begin
+                void'(generator.add(base + k, lead + 60, generator.random_width()));
+                expected[k]++;
+            end
+        end
+
+        wait_rise(rises[0]);
+        write_mask(part, 16'hfff0);
+        write_mask(part - 1, 16'h0200);
+        wait_hc(rises[0] + 1500 - clock.half_count);
+        check_status(8'(1 << part), 8'(1 << part), "partition idle with its held leading edges masked");
+        wait_rise(rises[1]);
+        write_mask(part, 16'h0000);
+        lead = generator.add(quiet, spi.rise_hc + 100, 1200);
+        high = new(quiet, lead, lead + 1200, 0);
+        cut.push_back(high);
+        write_mask(part - 1, 16'h0000);
+        void'(generator.add(quiet, lead + 1230, generator.random_width()));
+        check_cut(cut);
+        drain();
+        if (board.received[quiet] != quiet_words + 1) begin
+            bench_log::fail($sformatf("tube %0d: %0d words after a rise while masked and a whole pulse, expected 1", quiet, board.received[quiet] - quiet_words));
+        end
+
+        for (int k = 0; k < 16; k++) begin
+            int words = board.received[base + k] - earlier[k];
+            if (words != expected[k]) begin
+                bench_log::fail($sformatf("tube %0d: %0d words across a mask and an unmask, expected %0d", base + k, words, expected[k]));
+            end
+        end
+        check_bins(base + 4, '{bin_of_code(codes[0])});
+        check_bins(base + 8, '{bin_of_code(codes[0])});
+        check_bins(base + 12, '{bin_of_code(codes[1]), bin_of_code(codes[2])});
+    endtask
+
+    // Behind a full readout buffer the tube buffers of partition 1 keep what they accept. Tube 25 fills its
+    // buffer and is then masked, tube 26 is masked while its buffer has room and takes two pulses after the
+    // unmask, and tube 27 holds a leading edge in its buffer through the mask and the unmask. Tube 28 is not
+    // masked and pulses with tube 26, so that the masked edges meet open clock gates. A masked edge that took an
+    // entry or a count shows in DROPPED, in a lost word of tube 26 or in a word of tube 27.
+    task automatic mask_behind_full_buffer();
+        longint window = hc_of_ns(1000.0) + 1;
+        longint rises[2];
+        longint at;
+        longint lead;
+        longint trail;
+        pulse cut[$];
+        pulse held;
+        rises[0] = clock.half_count + 1000;
+        rises[1] = rises[0] + 900;
+        at = clock.half_count + 400;
+        for (int n = 0; n < 6; n++) at = generator.add(25, at, 5, 1) + 13;
+        lead = generator.add(27, clock.half_count + 400, 5);
+        trail = rises[1] + window + 100;
+        lead = generator.add(27, lead + 20, int'(trail - (lead + 20)));
+        held = new(27, lead, trail, 0);
+        cut.push_back(held);
+        wait_rise(rises[0]);
+        write_mask(1, 16'h0e00);
+
+        at = spi.rise_hc + window + 10;
+        for (int n = 0; n < 16; n++) begin
+            pulse masked;
+            lead = generator.add(25 + n % 2, at, 5);
+            masked = new(25 + n % 2, lead, lead + 5, 0);
+            cut.push_back(masked);
+            if (n % 2) void'(generator.add(28, lead, 5, 1));
+            at = lead + 9;
+        end
+        wait_rise(rises[1]);
+        write_mask(1, 16'h0000);
+        check_cut(cut);
+        at = generator.add(26, spi.rise_hc + window + 10, 5);
+        void'(generator.add(26, at + 30, 5));
+    endtask
+
     // bursts behind a full readout buffer overflow the tube buffers; words and drops add up to the pulses sent
     task automatic test_burst();
         int burst_tubes[$] = '{0, 7, 21, 42, 63};
@@ -852,6 +1139,7 @@
         while (generator.busy()) wait_hc(16);
         #2000;
         check_status(8'h31, 8'h21, "readout buffer filled by partitions 1 to 3");
+        mask_behind_full_buffer();
         flush_from = clock.half_count;
         for (int tube = 0; tube < 16; tube++) begin
             longint at = clock.half_count + 10 + tube % 7;
--- a/tb/model/ixora_model_pkg.sv
+++ b/tb/model/ixora_model_pkg.sv
@@ -27,6 +27,7 @@
     localparam int REG_OFFSET = 12'h112;
     localparam int REG_PSTATUS = 12'h113;
     localparam int REG_UNMATCHED = 12'h114;
+    localparam int REG_TUBE_MASK = 12'h115;
     localparam int REG_DROPPED = 12'h120;
     localparam int REG_BIN = 12'h800;
 
@@ -129,6 +130,8 @@
         run_change runs[PARTS][$];
         bit run_value[PARTS];
         longint part_reset_until[PARTS];
+        bit [15:0] tube_mask[PARTS];
+        run_change mask_changes[TUBES][$];
 
         int bin_low[TUBES][128];
         int bin_high[TUBES][128];
@@ -170,12 +173,14 @@
                 clear_until[tube] = 0;
                 droppable_leads[tube].delete();
                 drops_from[tube] = clock.half_count;
+                mask_changes[tube].delete();
             end
             for (int part = 0; part < PARTS; part++) begin
                 runs[part].delete();
                 run_value[part] = 0;
                 offset[part] = 0;
                 part_reset_until[part] = -1;
+                tube_mask[part] = 0;
                 unmatched_low[part] = 0;
                 unmatched_high[part] = 0;
             end
@@ -229,6 +234,17 @@
             runs[part].push_back(change);
         endfunction
 
+        // a TUBE_MASK write took effect somewhere in [from_hc, to_hc]; only tubes whose bit changes are affected
+        function void mask_write(int part, bit [15:0] value, longint from_hc, longint to_hc);
+            for (int local_tube = 0; local_tube < 16; local_tube++) begin
+                run_change change;
+                if (value[local_tube] == tube_mask[part][local_tube]) continue;
+                change = new(from_hc, to_hc, value[local_tube]);
+                mask_changes[part * 16 + local_tube].push_back(change);
+            end
+            tube_mask[part] = value;
+        endfunction
+
         function void part_reset(int part, longint until_hc);
             part_reset_until[part] = until_hc;
             unmatched_low[part] = 0;
@@ -263,9 +279,34 @@
             return state ? REQUIRED : FORBIDDEN;
         endfunction
 
+        // A masked tube's edges are refused, and a mask written between the edges of an accepted pulse drops its
+        // leading edge, so no pulse pairs across a change of the mask in either direction.
+        function pulse_kind_e mask_kind(pulse p);
+            bit masked = 0;
+            int count = mask_changes[p.tube].size();
+            for (int i = 0; i < count; i++) begin
+                run_change change = mask_changes[p.tube][i];
+                if (change.to_hc < p.lead) begin
+                    masked = change.value;
+                    continue;
+                end
+                if (change.from_hc > p.lead && masked) return FORBIDDEN;
+                if (change.from_hc > p.trail) return REQUIRED;
+                if (change.value) return (p.trail > change.to_hc) ? FORBIDDEN : OPTIONAL;
+                // an unmask about the leading edge, which may be taken and then dropped by the next mask
+                if (i + 1 < count && mask_changes[p.tube][i + 1].from_hc <= p.trail) begin
+                    return (p.trail > mask_changes[p.tube][i + 1].to_hc) ? FORBIDDEN : OPTIONAL;
+                end
+                return OPTIONAL;
+            end
+            return masked ? FORBIDDEN : REQUIRED;
+        endfunction
+
         function pulse_kind_e classify(pulse p);
             int part = p.tube / 16;
             pulse_kind_e kind = run_kind(part, p.lead, p.trail);
+            pulse_kind_e masking = mask_kind(p);
+            if (masking == FORBIDDEN || (masking == OPTIONAL && kind == REQUIRED)) kind = masking;
             if (kind == REQUIRED && (p.droppable || p.lead <= part_reset_until[part])) kind = OPTIONAL;
             if (p.flushed) kind = FORBIDDEN;
             return kind;
