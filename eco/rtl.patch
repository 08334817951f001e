--- a/rtl/part/tdc_capture.sv
+++ b/rtl/part/tdc_capture.sv
@@ -17,7 +17,9 @@
     output logic              epoch,
     output logic              running,
     output logic [3:0][17:0]  trigger_time,
-    output logic [3:0]        trigger_valid
+    output logic [3:0]        trigger_valid,
+    input  logic [15:0]       mask,
+    input  logic [15:0]       realign
 );
 
     logic [16:0] count;
@@ -69,7 +71,9 @@
     // It is opened in the same cycle by anything that changes a flop behind it: a sample that moves, an open
     // pulse, a run change, a flush, an expiring trigger, or the reset, in which it stays open so that every
     // start state is cleared. Only the samplers' synchronizers and the coarse count's low bits stay ungated.
-    assign capture_enable = ~rst_n | flush | (running ^ run_i) | (|tube_wake) | trigger_wake;
+    // A mask write that masks or unmasks a tube also opens it for one cycle, in which those tubes take their
+    // samples afresh.
+    assign capture_enable = ~rst_n | flush | (running ^ run_i) | (|tube_wake) | trigger_wake | (|realign);
 
     clock_gate u_capture_gate (
         .clk         (clk),
@@ -82,7 +86,7 @@
     // The flops that take the falling samples to the rising edge are clocked in a cycle in which any falling
     // sample differs from its flop, and in reset. The falling samples reach this enable in half a cycle, so its
     // gate takes the synchronizers' clock, not the capture gate's earlier one.
-    assign fall_enable = ~rst_n | (|tube_fall_wake) | trigger_fall_wake;
+    assign fall_enable = ~rst_n | (|tube_fall_wake) | trigger_fall_wake | (|realign);
 
     clock_gate u_fall_gate (
         .clk         (clk),
@@ -147,7 +151,9 @@
             .accepted    (accepted[t]),
             .dropped     (dropped[t]),
             .wake        (tube_wake[t]),
-            .fall_wake   (tube_fall_wake[t])
+            .fall_wake   (tube_fall_wake[t]),
+            .masked      (mask[t]),
+            .realign     (realign[t])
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
+    output logic [15:0]       realign
 );
 
     logic        request;
@@ -52,6 +54,8 @@
     logic        is_unmatched;
     logic        is_dropped;
     logic        is_bin;
+    logic        is_mask;
+    logic        mask_write;
     logic [15:0] value;
 
     // request capture; a request waits while the partition reset lasts
@@ -83,6 +87,7 @@
     assign is_unmatched = address == 12'h114;
     assign is_dropped = address[11:4] == 8'h12;
     assign is_bin = address[11];
+    assign is_mask = address == 12'h115;
 
     assign walk_request = request & is_walk;
     assign walk_write = write;
@@ -146,7 +151,7 @@
         end else begin
             ack <= done;
             if (done) begin
-                reg_rdata_o <= read_data;
+                reg_rdata_o <= read_data | (tube_mask & {16{is_mask & ~write}});
             end
         end
     end
@@ -168,6 +173,19 @@
         end
     end
 
+    // tube mask, kept by the partition reset like t0
+    // A write realigns the edge flops of every tube that is masked before or after it.
+    assign mask_write = done & write & is_mask;
+    assign realign = {16{mask_write}} & (tube_mask | data);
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
@@ -30,6 +32,9 @@
         .q   (fall_sample)
     );
 
+    // A masked tube's edge flops hold the level that they had at the mask, so that its edges are never seen.
+    // A mask write loads both from the falling sample in a tube that it concerns, so that a change of the
+    // mask makes up no edge.
     // The rising sample waits one cycle, so that each flop pair holds the rising and then the falling sample
     // of the same clock period. The flop that takes the falling sample to the rising edge follows on a branch
     // of its own, open whenever the falling sample differs from it, and the other two on the capture branch,
@@ -39,7 +44,7 @@
         if (!rst_n) begin
             fall_held <= 1'b0;
         end else begin
-            fall_held <= fall_sample;
+            fall_held <= (masked & ~realign) ? fall_held : fall_sample;
         end
     end
 
@@ -49,16 +54,23 @@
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
+    // after a mask write the two edge flops of a tube that it concerns agree, and a masked tube's stay so
+    realigned: assert property (@(posedge clk) disable iff (!rst_n)
+        $past(realign) |-> level_q == fall_held);
+    masked_still: assert property (@(posedge clk) disable iff (!rst_n)
+        $past(masked) && masked && !$past(realign) |-> $stable(fall_held));
 
     // edge detect
     assign edge_seen = fall_held ^ level_q;
--- a/rtl/part/tdc_part.sv
+++ b/rtl/part/tdc_part.sv
@@ -74,6 +74,8 @@
     logic              out_busy;
     logic              spectra_busy;
     logic              control_busy;
+    logic [15:0]       tube_mask;
+    logic [15:0]       realign;
 
     // reset, taken straight from the pin in test mode
     sync_2ff u_reset_sync (
@@ -126,7 +128,9 @@
         .epoch         (epoch),
         .running       (running),
         .trigger_time  (trigger_time),
-        .trigger_valid (trigger_valid)
+        .trigger_valid (trigger_valid),
+        .mask          (tube_mask),
+        .realign       (realign)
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
+        .realign         (realign)
     );
 
     // scan chains are stitched by the flow
--- a/rtl/part/tdc_tube.sv
+++ b/rtl/part/tdc_tube.sv
@@ -19,10 +19,14 @@
     output logic        accepted,
     output logic [15:0] dropped,
     output logic        wake,
-    output logic        fall_wake
+    output logic        fall_wake,
+    input  logic        masked,
+    input  logic        realign
 );
 
     logic        edge_seen;
+    logic        changing_raw;
+    logic        fall_changing;
     logic        level;
     logic        half;
     logic        changing;
@@ -54,10 +58,16 @@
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
 
+    // a masked tube's samples wake no gate
+    assign changing = changing_raw & ~masked;
+    assign fall_wake = fall_changing & ~masked;
+
     // the capture branch must be open for a changing sample and for an open pulse
     assign wake = changing | leading_held;
 
@@ -105,7 +115,7 @@
             leading_held <= 1'b1;
             age <= 8'd0;
         end else begin
-            if (trailing_ok) begin
+            if (trailing_ok || masked) begin
                 leading_held <= 1'b0;
             end
             if (leading_held && age < 8'hfe) begin
