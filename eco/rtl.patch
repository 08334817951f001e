--- a/rtl/part/tdc_capture.sv
+++ b/rtl/part/tdc_capture.sv
@@ -17,7 +17,9 @@
     output logic              epoch,
     output logic              running,
     output logic [3:0][17:0]  trigger_time,
-    output logic [3:0]        trigger_valid
+    output logic [3:0]        trigger_valid,
+    input  logic [15:0]       mask,
+    input  logic              mask_write
 );
 
     logic [16:0] count;
@@ -69,7 +71,8 @@
     // It is opened in the same cycle by anything that changes a flop behind it: a sample that moves, an open
     // pulse, a run change, a flush, an expiring trigger, or the reset, in which it stays open so that every
     // start state is cleared. Only the samplers' synchronizers and the coarse count's low bits stay ungated.
-    assign capture_enable = ~rst_n | flush | (running ^ run_i) | (|tube_wake) | trigger_wake;
+    // A mask write also opens it for one cycle, in which a tube that leaves the mask takes its samples afresh.
+    assign capture_enable = ~rst_n | flush | (running ^ run_i) | (|tube_wake) | trigger_wake | mask_write;
 
     clock_gate u_capture_gate (
         .clk         (clk),
@@ -82,7 +85,7 @@
     // The flops that take the falling samples to the rising edge are clocked in a cycle in which any falling
     // sample differs from its flop, and in reset. The falling samples reach this enable in half a cycle, so its
     // gate takes the synchronizers' clock, not the capture gate's earlier one.
-    assign fall_enable = ~rst_n | (|tube_fall_wake) | trigger_fall_wake;
+    assign fall_enable = ~rst_n | (|tube_fall_wake) | trigger_fall_wake | mask_write;
 
     clock_gate u_fall_gate (
         .clk         (clk),
@@ -147,7 +150,9 @@
             .accepted    (accepted[t]),
             .dropped     (dropped[t]),
             .wake        (tube_wake[t]),
-            .fall_wake   (tube_fall_wake[t])
+            .fall_wake   (tube_fall_wake[t]),
+            .masked      (mask[t]),
+            .realign     (mask_write & mask[t])
         );
     end
 
--- a/rtl/part/tdc_control.sv
+++ b/rtl/part/tdc_control.sv
@@ -30,7 +30,9 @@
     output logic [6:0]        bin_index,
     input  logic              bin_done,
     input  logic [15:0]       bin_data,
-    output logic              busy
+    output logic              busy,
+    output logic [15:0]       tube_mask,
+    output logic              mask_write
 );
 
     logic        request;
@@ -52,6 +54,7 @@
     logic        is_unmatched;
     logic        is_dropped;
     logic        is_bin;
+    logic        is_mask;
     logic [15:0] value;
 
     // request capture; a request waits while the partition reset lasts
@@ -83,6 +86,7 @@
     assign is_unmatched = address == 12'h114;
     assign is_dropped = address[11:4] == 8'h12;
     assign is_bin = address[11];
+    assign is_mask = address == 12'h115;
 
     assign walk_request = request & is_walk;
     assign walk_write = write;
@@ -146,7 +150,7 @@
         end else begin
             ack <= done;
             if (done) begin
-                reg_rdata_o <= read_data;
+                reg_rdata_o <= read_data | (tube_mask & {16{is_mask & ~write}});
             end
         end
     end
@@ -168,6 +172,17 @@
         end
     end
 
+    // tube mask, kept by the partition reset like t0
+    assign mask_write = done & write & is_mask;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tube_mask <= 16'd0;
+        end else if (mask_write) begin
+            tube_mask <= data;
+        end
+    end
+
     // partition reset, four cycles from the acknowledge of the command
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/part/tdc_corrector.sv
+++ b/rtl/part/tdc_corrector.sv
@@ -26,7 +26,8 @@
     output logic [7:0]        code,
     input  logic              code_released,
     output logic [15:0]       unmatched,
-    output logic              busy
+    output logic              busy,
+    input  logic [15:0]       mask
 );
 
     localparam int WORD_SLOTS = 4;
@@ -168,10 +169,10 @@
     assign c_held = held_valid[c_tube] && held_epoch[c_tube] == c_epoch;
     assign c_pair = c_valid & ~c_leading & c_held;
 
-    // a held leading edge of an old epoch goes once no edge of its tube is left to come
+    // a held leading edge of an old epoch, or of a masked tube, goes once no edge of its tube is left to come
     always_comb begin
         for (int t = 0; t < 16; t++) begin
-            expire[t] = held_valid[t] && held_epoch[t] != capture_epoch && !not_empty[t]
+            expire[t] = held_valid[t] && (held_epoch[t] != capture_epoch || mask[t]) && !not_empty[t]
                 && !(b_valid && b_tube == 4'(t)) && !(c_valid && c_tube == 4'(t));
         end
     end
--- a/rtl/part/tdc_edge_sampler.sv
+++ b/rtl/part/tdc_edge_sampler.sv
@@ -8,7 +8,9 @@
     output logic level,
     output logic half,
     output logic changing,
-    output logic fall_changing
+    output logic fall_changing,
+    input  logic masked,
+    input  logic realign
 );
 
     logic rise_sample;
@@ -49,16 +51,21 @@
             level_q <= 1'b0;
         end else begin
             rise_delayed <= rise_sample;
-            level_q <= fall_held;
+            level_q <= realign ? fall_sample : fall_held;
         end
     end
 
     assign fall_changing = fall_sample ^ fall_held;
     assign changing = (rise_sample ^ rise_delayed) | (fall_held ^ level_q);
 
-    // behind its gate the falling sample's flop still moves on every rising edge, as it did on the ungated clock
+    // behind its gate the falling sample's flop still moves on every rising edge, as it did on the ungated clock,
+    // while its tube is not masked
     fall_held_follows: assert property (@(posedge clk) disable iff (!rst_n)
-        $past(rst_n) |-> fall_held == $past(fall_sample));
+        $past(rst_n) && !$past(masked) |-> fall_held == $past(fall_sample));
+
+    // after a mask write the two flops of a tube that left the mask agree, so that no edge is made up
+    realigned: assert property (@(posedge clk) disable iff (!rst_n)
+        $past(realign) |-> level_q == fall_held);
 
     // edge detect
     assign edge_seen = fall_held ^ level_q;
--- a/rtl/part/tdc_part.sv
+++ b/rtl/part/tdc_part.sv
@@ -74,6 +74,8 @@
     logic              out_busy;
     logic              spectra_busy;
     logic              control_busy;
+    logic [15:0]       tube_mask;
+    logic              mask_write;
 
     // reset, taken straight from the pin in test mode
     sync_2ff u_reset_sync (
@@ -126,7 +128,9 @@
         .epoch         (epoch),
         .running       (running),
         .trigger_time  (trigger_time),
-        .trigger_valid (trigger_valid)
+        .trigger_valid (trigger_valid),
+        .mask          (tube_mask),
+        .mask_write    (mask_write)
     );
 
     tdc_corrector u_corrector (
@@ -157,7 +161,8 @@
         .code            (code),
         .code_released   (code_released),
         .unmatched       (unmatched),
-        .busy            (corrector_busy)
+        .busy            (corrector_busy),
+        .mask            (tube_mask)
     );
 
     tdc_spectra u_spectra (
@@ -225,7 +230,9 @@
         .bin_index       (bin_index),
         .bin_done        (bin_done),
         .bin_data        (bin_data),
-        .busy            (control_busy)
+        .busy            (control_busy),
+        .tube_mask       (tube_mask),
+        .mask_write      (mask_write)
     );
 
     // scan chains are stitched by the flow
--- a/rtl/part/tdc_tube.sv
+++ b/rtl/part/tdc_tube.sv
@@ -19,10 +19,15 @@
     output logic        accepted,
     output logic [15:0] dropped,
     output logic        wake,
-    output logic        fall_wake
+    output logic        fall_wake,
+    input  logic        masked,
+    input  logic        realign
 );
 
     logic        edge_seen;
+    logic        edge_strobe;
+    logic        changing_raw;
+    logic        fall_changing;
     logic        level;
     logic        half;
     logic        changing;
@@ -54,10 +59,17 @@
         .edge_seen     (edge_seen),
         .level         (level),
         .half          (half),
-        .changing      (changing),
-        .fall_changing (fall_wake)
+        .changing      (changing_raw),
+        .fall_changing (fall_changing),
+        .masked        (masked),
+        .realign       (realign)
     );
 
+    // a masked tube's edges are refused here, after the synchronizers, and wake no gate
+    assign edge_strobe = edge_seen & ~masked;
+    assign changing = changing_raw & ~masked;
+    assign fall_wake = fall_changing & ~masked;
+
     // the capture branch must be open for a changing sample and for an open pulse
     assign wake = changing | leading_held;
 
@@ -74,9 +86,9 @@
     assign not_empty = (write_index != read_index) | (write_wrap != read_wrap);
 
     // acceptance
-    assign leading_ok = edge_seen & level & running & ~flush & room;
-    assign leading_refused = edge_seen & level & running & ~flush & ~room;
-    assign trailing_ok = edge_seen & ~level & leading_held & ~flush;
+    assign leading_ok = edge_strobe & level & running & ~flush & room;
+    assign leading_refused = edge_strobe & level & running & ~flush & ~room;
+    assign trailing_ok = edge_strobe & ~level & leading_held & ~flush;
     assign write = leading_ok | trailing_ok;
     assign accepted = write;
 
@@ -85,7 +97,7 @@
 
     // pulse state and drop count, clocked only around an edge, an open pulse or a clear, so that an idle tube
     // costs its samplers alone; the gate stays open in reset so that any start state is cleared
-    assign pulse_enable = ~rst_n | flush | stop | edge_seen | leading_held;
+    assign pulse_enable = ~rst_n | flush | stop | edge_strobe | leading_held;
 
     clock_gate u_pulse_gate (
         .clk         (capture_clk),
@@ -98,7 +110,7 @@
         if (!rst_n) begin
             leading_held <= 1'b0;
             age <= 8'd0;
-        end else if (flush | stop) begin
+        end else if (flush | stop | masked) begin
             leading_held <= 1'b0;
             age <= 8'd0;
         end else if (leading_ok) begin
