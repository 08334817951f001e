--- a/rtl/lib/bus_join.sv
+++ b/rtl/lib/bus_join.sv
@@ -0,0 +1,14 @@
+// Two buses ORed bit by bit. The OR gates stay a module of their own, so that synthesis keeps the first bus as
+// a net of its own and does not fold the second into the logic that makes it.
+(* keep_hierarchy *)
+module bus_join #(
+    parameter int WIDTH = 1
+) (
+    input  logic [WIDTH-1:0] value,
+    input  logic [WIDTH-1:0] extra,
+    output logic [WIDTH-1:0] joined
+);
+
+    assign joined = value | extra;
+
+endmodule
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
@@ -36,6 +38,11 @@
     logic [15:0] tube_fall_wake;
     logic        trigger_fall_wake;
     logic        trigger_active;
+    logic        realign_any;
+    logic        capture_wake;
+    logic        capture_still;
+    logic        fall_wake;
+    logic        fall_still;
 
     // coarse count, cleared by the chip reset alone
     // The upper bits step only when the low four carry, so they take the clock of a gate that opens then.
@@ -69,7 +76,18 @@
     // It is opened in the same cycle by anything that changes a flop behind it: a sample that moves, an open
     // pulse, a run change, a flush, an expiring trigger, or the reset, in which it stays open so that every
     // start state is cleared. Only the samplers' synchronizers and the coarse count's low bits stay ungated.
-    assign capture_enable = ~rst_n | flush | (running ^ run_i) | (|tube_wake) | trigger_wake;
+    // A mask write that masks or unmasks a tube also opens it for one cycle, in which those tubes take their
+    // samples afresh. The realign joins through a kept gate, so that the enable's other cells stay as they are.
+    assign capture_wake = ~rst_n | flush | (running ^ run_i) | (|tube_wake) | trigger_wake;
+    assign realign_any = |realign;
+
+    bus_mask u_capture_join (
+        .value  (~capture_wake),
+        .enable (~realign_any),
+        .masked (capture_still)
+    );
+
+    assign capture_enable = ~capture_still;
 
     clock_gate u_capture_gate (
         .clk         (clk),
@@ -82,7 +100,15 @@
     // The flops that take the falling samples to the rising edge are clocked in a cycle in which any falling
     // sample differs from its flop, and in reset. The falling samples reach this enable in half a cycle, so its
     // gate takes the synchronizers' clock, not the capture gate's earlier one.
-    assign fall_enable = ~rst_n | (|tube_fall_wake) | trigger_fall_wake;
+    assign fall_wake = ~rst_n | (|tube_fall_wake) | trigger_fall_wake;
+
+    bus_mask u_fall_join (
+        .value  (~fall_wake),
+        .enable (~realign_any),
+        .masked (fall_still)
+    );
+
+    assign fall_enable = ~fall_still;
 
     clock_gate u_fall_gate (
         .clk         (clk),
@@ -147,7 +173,9 @@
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
@@ -30,7 +30,10 @@
     output logic [6:0]        bin_index,
     input  logic              bin_done,
     input  logic [15:0]       bin_data,
-    output logic              busy
+    output logic              busy,
+    output logic [15:0]       tube_mask,
+    output logic [15:0]       realign,
+    output logic [15:0]       mask_rdata
 );
 
     logic        request;
@@ -52,6 +55,8 @@
     logic        is_unmatched;
     logic        is_dropped;
     logic        is_bin;
+    logic        is_mask;
+    logic        mask_write;
     logic [15:0] value;
 
     // request capture; a request waits while the partition reset lasts
@@ -83,6 +88,7 @@
     assign is_unmatched = address == 12'h114;
     assign is_dropped = address[11:4] == 8'h12;
     assign is_bin = address[11];
+    assign is_mask = address == 12'h115;
 
     assign walk_request = request & is_walk;
     assign walk_write = write;
@@ -153,6 +159,16 @@
 
     assign reg_ack_o = ack;
 
+    // The mask's readback has a register of its own beside the read register, loaded at the same time, so that
+    // the read register and its selection stay as they are. The partition ORs the two at its port.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mask_rdata <= 16'd0;
+        end else if (done) begin
+            mask_rdata <= tube_mask & {16{is_mask & ~write}};
+        end
+    end
+
     // writable registers
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -167,6 +183,24 @@
             end
         end
     end
+
+    // tube mask, kept by the partition reset like t0
+    // A write realigns the edge flops of every tube that is masked before or after it, in the cycle after the
+    // mask changes. The realign bits come from flops, so that the register decode does not reach capture's
+    // gate enables in the same cycle.
+    assign mask_write = request & write & is_mask;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tube_mask <= 16'd0;
+            realign <= 16'd0;
+        end else begin
+            realign <= {16{mask_write}} & (tube_mask | data);
+            if (mask_write) begin
+                tube_mask <= data;
+            end
+        end
+    end
 
     // partition reset, four cycles from the acknowledge of the command
     always_ff @(posedge clk or negedge rst_n) begin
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
@@ -56,6 +57,9 @@
     logic [15:0]       held_epoch;
     logic [15:0][17:0] held_time;
     logic [15:0]       expire;
+    logic [15:0]       held_next;
+    logic [15:0]       masked_idle;
+    logic [15:0]       held_kept;
 
     logic              d_valid;
     logic [3:0]        d_tube;
@@ -176,19 +180,41 @@
         end
     end
 
+    always_comb begin
+        for (int t = 0; t < 16; t++) begin
+            if (flush) begin
+                held_next[t] = 1'b0;
+            end else if (c_valid && c_tube == 4'(t)) begin
+                held_next[t] = c_leading;
+            end else if (expire[t]) begin
+                held_next[t] = 1'b0;
+            end else begin
+                held_next[t] = held_valid[t];
+            end
+        end
+    end
+
+    // A masked tube's held leading edge also goes once no edge of its tube is left to come. The drop is a kept
+    // gate after the flag's own next state.
+    always_comb begin
+        for (int t = 0; t < 16; t++) begin
+            masked_idle[t] = mask[t] && !not_empty[t] && !(b_valid && b_tube == 4'(t)) && !(c_valid && c_tube == 4'(t));
+        end
+    end
+
+    for (genvar t = 0; t < 16; t++) begin : g_held_mask
+        bus_mask u_drop (
+            .value  (held_next[t]),
+            .enable (~masked_idle[t]),
+            .masked (held_kept[t])
+        );
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             held_valid <= 16'd0;
-        end else if (flush) begin
-            held_valid <= 16'd0;
         end else begin
-            for (int t = 0; t < 16; t++) begin
-                if (c_valid && c_tube == 4'(t)) begin
-                    held_valid[t] <= c_leading;
-                end else if (expire[t]) begin
-                    held_valid[t] <= 1'b0;
-                end
-            end
+            held_valid <= held_kept;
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
@@ -16,6 +18,7 @@
     logic rise_delayed;
     logic fall_held;
     logic level_q;
+    logic hold;
 
     sync_2ff u_rise_sync (
         .clk   (clk),
@@ -30,6 +33,16 @@
         .q   (fall_sample)
     );
 
+    // A masked tube's edge flops hold the level that they had at the mask, so that none of its edges is seen.
+    // A mask write loads both from the falling sample in a tube that it concerns, so that a change of the
+    // mask makes up no edge.
+    // the hold is a kept gate, so that the falling sample's half-cycle path meets a single multiplexer
+    bus_mask u_hold (
+        .value  (masked),
+        .enable (~realign),
+        .masked (hold)
+    );
+
     // The rising sample waits one cycle, so that each flop pair holds the rising and then the falling sample
     // of the same clock period. The flop that takes the falling sample to the rising edge follows on a branch
     // of its own, open whenever the falling sample differs from it, and the other two on the capture branch,
@@ -39,7 +52,7 @@
         if (!rst_n) begin
             fall_held <= 1'b0;
         end else begin
-            fall_held <= fall_sample;
+            fall_held <= hold ? fall_held : fall_sample;
         end
     end
 
@@ -49,16 +62,23 @@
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
@@ -74,6 +74,10 @@
     logic              out_busy;
     logic              spectra_busy;
     logic              control_busy;
+    logic [15:0]       tube_mask;
+    logic [15:0]       realign;
+    logic [15:0]       control_rdata;
+    logic [15:0]       mask_rdata;
 
     // reset, taken straight from the pin in test mode
     sync_2ff u_reset_sync (
@@ -126,7 +130,9 @@
         .epoch         (epoch),
         .running       (running),
         .trigger_time  (trigger_time),
-        .trigger_valid (trigger_valid)
+        .trigger_valid (trigger_valid),
+        .mask          (tube_mask),
+        .realign       (realign)
     );
 
     tdc_corrector u_corrector (
@@ -157,7 +163,8 @@
         .code            (code),
         .code_released   (code_released),
         .unmatched       (unmatched),
-        .busy            (corrector_busy)
+        .busy            (corrector_busy),
+        .mask            (tube_mask)
     );
 
     tdc_spectra u_spectra (
@@ -201,7 +208,7 @@
         .reg_addr_i      (reg_addr_i),
         .reg_wdata_i     (reg_wdata_i),
         .reg_ack_o       (reg_ack_o),
-        .reg_rdata_o     (reg_rdata_o),
+        .reg_rdata_o     (control_rdata),
         .epoch           (epoch),
         .running         (running),
         .quiet           (quiet),
@@ -225,7 +232,19 @@
         .bin_index       (bin_index),
         .bin_done        (bin_done),
         .bin_data        (bin_data),
-        .busy            (control_busy)
+        .busy            (control_busy),
+        .tube_mask       (tube_mask),
+        .realign         (realign),
+        .mask_rdata      (mask_rdata)
+    );
+
+    // the mask's readback joins the read data at the port, through a kept gate
+    bus_join #(
+        .WIDTH (16)
+    ) u_read_join (
+        .value  (control_rdata),
+        .extra  (mask_rdata),
+        .joined (reg_rdata_o)
     );
 
     // scan chains are stitched by the flow
--- a/rtl/part/tdc_trigger.sv
+++ b/rtl/part/tdc_trigger.sv
@@ -33,7 +33,9 @@
         .level         (level),
         .half          (half),
         .changing      (changing),
-        .fall_changing (fall_wake)
+        .fall_changing (fall_wake),
+        .masked        (1'b0),
+        .realign       (1'b0)
     );
 
     assign rising = edge_seen & level;
--- a/rtl/part/tdc_tube.sv
+++ b/rtl/part/tdc_tube.sv
@@ -19,10 +19,16 @@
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
+    logic        leading_next;
+    logic        leading_kept;
     logic        level;
     logic        half;
     logic        changing;
@@ -54,10 +60,18 @@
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
 
+    // A masked tube's edge flops stand still, so its falling samples wake their gate only while the tube's
+    // level differs from the one held at the mask, and its rising samples wake the capture gate for a cycle at
+    // each edge. Masks on these wakes would rebuild both gate enables' trees in the layout.
+    assign changing = changing_raw;
+    assign fall_wake = fall_changing;
+
     // the capture branch must be open for a changing sample and for an open pulse
     assign wake = changing | leading_held;
 
@@ -94,20 +108,41 @@
         .gated_clk   (pulse_clk)
     );
 
+    // A masked tube is held as if its last leading edge had been refused. The mask is a kept gate after the
+    // flag's own next state.
+    always_comb begin
+        leading_next = leading_held;
+        if (flush | stop) begin
+            leading_next = 1'b0;
+        end else if (leading_ok) begin
+            leading_next = 1'b1;
+        end else if (trailing_ok) begin
+            leading_next = 1'b0;
+        end
+    end
+
+    bus_mask u_leading_mask (
+        .value  (leading_next),
+        .enable (~masked),
+        .masked (leading_kept)
+    );
+
     always_ff @(posedge pulse_clk or negedge rst_n) begin
         if (!rst_n) begin
             leading_held <= 1'b0;
+        end else begin
+            leading_held <= leading_kept;
+        end
+    end
+
+    always_ff @(posedge pulse_clk or negedge rst_n) begin
+        if (!rst_n) begin
             age <= 8'd0;
         end else if (flush | stop) begin
-            leading_held <= 1'b0;
             age <= 8'd0;
         end else if (leading_ok) begin
-            leading_held <= 1'b1;
             age <= 8'd0;
         end else begin
-            if (trailing_ok) begin
-                leading_held <= 1'b0;
-            end
             if (leading_held && age < 8'hfe) begin
                 age <= age + 8'd2;
             end else if (leading_held) begin
