diff --git a/rtl/lane/demod_back_end.sv b/rtl/lane/demod_back_end.sv
index 2eb3290..738d011 100644
--- a/rtl/lane/demod_back_end.sv
+++ b/rtl/lane/demod_back_end.sv
@@ -15,6 +15,7 @@ module demod_back_end (
   output logic [19:0] sym_data,
   output logic [2:0]  sym_chan,
   input  logic [2:0]  sts_chan,
+  input  logic        sts_state_read,
   output logic [19:0] sts_state,
   output logic [19:0] sts_carrier_freq,
   output logic [19:0] sts_phase,
@@ -287,6 +288,7 @@ module demod_back_end (
     .first_tap        (first_tap),
     .restart          (phase[3] && fresh),
     .restart_relock   (word_epoch == channel_epochs[2 * entry_chan +: 2]),
+    .restart_follows  (pending),
     .restart_chan     (entry_chan),
     .record_chan      (entry_chan),
     .record_newest    (record_newest),
@@ -299,6 +301,7 @@ module demod_back_end (
     .sym_data         (sym_data),
     .sym_chan         (sym_chan),
     .sts_chan         (sts_chan),
+    .sts_state_read   (sts_state_read),
     .sts_state        (sts_state),
     .sts_carrier_freq (sts_carrier_freq),
     .sts_phase        (sts_phase),
diff --git a/rtl/lane/demod_decision_stage.sv b/rtl/lane/demod_decision_stage.sv
index b7fd20e..4e4b357 100644
--- a/rtl/lane/demod_decision_stage.sv
+++ b/rtl/lane/demod_decision_stage.sv
@@ -23,6 +23,7 @@ module demod_decision_stage (
   input  logic [31:0]        first_tap,
   input  logic               restart,
   input  logic               restart_relock,
+  input  logic               restart_follows,
   input  logic [2:0]         restart_chan,
   input  logic [2:0]         record_chan,
   output logic [6:0]         record_newest,
@@ -35,6 +36,7 @@ module demod_decision_stage (
   output logic [19:0]        sym_data,
   output logic [2:0]         sym_chan,
   input  logic [2:0]         sts_chan,
+  input  logic               sts_state_read,
   output logic [19:0]        sts_state,
   output logic [19:0]        sts_carrier_freq,
   output logic [19:0]        sts_phase,
@@ -61,6 +63,9 @@ module demod_decision_stage (
   logic [7:0][15:0] symbols;
   logic [7:0][10:0] corner_last;
   logic [7:0][3:0] corner_gap;
+  logic [7:0]      lost_lock;
+  logic [7:0]      lost_visible;
+  logic            lost_pending;
 
   // symbol context
   logic [2:0]  chan;
@@ -124,7 +129,8 @@ module demod_decision_stage (
   logic signed [11:0] frequency_step;
 
   logic               commit;
-  logic               drop;
+  logic               retire;
+  logic [6:0]         record_new;
   logic               relock;
   logic signed [24:0] rotated_back_i;
   logic signed [24:0] rotated_back_q;
@@ -209,16 +215,19 @@ module demod_decision_stage (
   assign quarter_sine = sin_value({2'b00, theta_now[13:7]});
 
   // A restart two symbols after a loss of lock clears the records as early as
-  // this cycle, so the symbol in between learns here that it is dropped.
+  // this cycle, so the symbol in between learns here that it writes no state.
   always_ff @(posedge clk) begin
     if (phase[19])
       retiring <= record_a[chan][6];
   end
 
-  // carrier lookup, first feedback tap, equalizer output (cycle 20)
+  // carrier lookup, first feedback tap (cycle 19)
+  // A fresh start in the following slot writes the start values at the end of this cycle, so the
+  // lookup is taken here, where the symbol after a loss of lock still reads the state left for it.
+  // Its epoch check counts a new epoch that the same start takes.
   demod_clock_gate u_lookup_gate (
     .clk       (clk),
-    .enable    (phase[20]),
+    .enable    (phase[19]),
     .test_mode (test_mode),
     .gated_clk (lookup_clk)
   );
@@ -232,7 +241,7 @@ module demod_decision_stage (
     b_q = first_tap[31:16];
     l_i = level(newest_now[3:0], level_bias);
     l_q = level(newest_now[7:4], level_bias);
-    alive <= epoch == channel_epochs[2 * chan +: 2];
+    alive <= epoch == channel_epochs[2 * chan +: 2] && !(restart && restart_follows && !restart_relock);
     case (theta_now[15:14])
       2'd0: begin cosine <= quarter_cosine; sine <= quarter_sine; end
       2'd1: begin cosine <= -quarter_sine; sine <= quarter_cosine; end
@@ -450,9 +459,9 @@ module demod_decision_stage (
     proportional <= 16'(((phase_error >>> (5'd3 + 5'(car_kp))) + 22'sd1) >>> 1);
   end
 
-  // commit (cycle 27); the symbol after a loss of lock is dropped
+  // commit (cycle 27); the symbol after a loss of lock is delivered but writes no state
   assign commit = phase[27] && alive && !retiring;
-  assign drop = phase[27] && alive && retiring;
+  assign retire = phase[27] && alive && retiring;
   assign rotated_back_i = 25'(product_ic) - 25'(product_qs);
   assign rotated_back_q = 25'(product_qc) + 25'(product_is);
 
@@ -480,7 +489,10 @@ module demod_decision_stage (
     end
   end
 
-  // A fresh start in cycle 3 has priority over a commit or drop in the same cycle, even one
+  assign record_new = (!rst_n || restart || !commit) ? 7'd0
+                      : {relock, 1'b1, directed, negative_i, negative_q, rotated_back_i < 0, rotated_back_q < 0};
+
+  // A fresh start in cycle 3 has priority over a commit or retire in the same cycle, even one
   // of another channel, so the commit terms of the enables are held off during a restart.
   for (genvar c = 0; c < 8; c++) begin : g_chan
     logic state_write;
@@ -489,7 +501,7 @@ module demod_decision_stage (
     logic record_clk;
 
     assign state_write = restart ? restart_chan == 3'(c) : commit && chan == 3'(c);
-    assign record_write = restart ? restart_chan == 3'(c) : (commit || drop) && chan == 3'(c);
+    assign record_write = restart ? restart_chan == 3'(c) : (commit || retire) && chan == 3'(c);
 
     demod_clock_gate u_state_gate (
       .clk       (clk),
@@ -539,7 +551,7 @@ module demod_decision_stage (
       end
     end
 
-    // a dropped symbol shifts a cleared record in
+    // the symbol after a loss of lock shifts a cleared record in
     demod_clock_gate u_record_gate (
       .clk       (clk),
       .enable    (!rst_n || record_write),
@@ -548,17 +560,32 @@ module demod_decision_stage (
     );
 
     always_ff @(posedge record_clk) begin
-      if (!rst_n || restart) begin
-        record_a[c] <= 7'd0;
+      record_a[c] <= record_new;
+      if (!rst_n || restart)
         record_b[c] <= 7'd0;
-      end else begin
-        record_a[c] <= commit ? {relock, 1'b1, directed, negative_i, negative_q, rotated_back_i < 0, rotated_back_q < 0}
-                              : 7'd0;
+      else
         record_b[c] <= record_a[c];
-      end
     end
+
+    // lost-lock flag
+    // The loss of lock reaches the flag a cycle late through lost_pending, because the record's mark settles
+    // too late in the cycle for the flag. The status read sees the pending mark at once, and a read that has
+    // returned it clears it.
+    assign lost_visible[c] = lost_lock[c] || (lost_pending && chan == 3'(c));
+
+    always_ff @(posedge clk)
+      if (!rst_n)
+        lost_lock[c] <= 1'b0;
+      else if ((state_write && restart && !restart_relock) || (sts_state_read && sts_chan == 3'(c)))
+        lost_lock[c] <= 1'b0;
+      else if (lost_pending && chan == 3'(c))
+        lost_lock[c] <= 1'b1;
   end
 
+  // the context holds the committed symbol's channel for the next cycle, until cycle 34
+  always_ff @(posedge clk)
+    lost_pending <= record_new[6];
+
   assign record_newest = record_a[record_chan];
   assign record_older = record_b[record_chan];
 
@@ -567,11 +594,11 @@ module demod_decision_stage (
   assign ring_position = position;
   assign ring_decision = {d_q, d_i};
 
-  assign sym_valid = commit;
+  assign sym_valid = commit || retire;
   assign sym_data = {z_q, z_i};
   assign sym_chan = chan;
 
-  assign sts_state = {4'd0, count[sts_chan], mode[sts_chan]};
+  assign sts_state = {3'd0, lost_visible[sts_chan], count[sts_chan], mode[sts_chan]};
   assign sts_carrier_freq = {4'd0, frequency[sts_chan]};
   assign sts_phase = {4'd0, theta[sts_chan]};
   assign sts_error = {8'd0, average[sts_chan]};
diff --git a/rtl/lane/demod_lane.sv b/rtl/lane/demod_lane.sv
index 3385494..ffb4b7e 100644
--- a/rtl/lane/demod_lane.sv
+++ b/rtl/lane/demod_lane.sv
@@ -70,6 +70,7 @@ module demod_lane (
   logic [19:0] be_sts_symbols;
   logic [1:0]  be_sts_epoch;
   logic [19:0] sts_value;
+  logic        sts_state_read;
   logic        status_clk;
 
   logic        bist_start_q;
@@ -211,6 +212,7 @@ module demod_lane (
     .sym_data         (be_sym_data),
     .sym_chan         (be_sym_chan),
     .sts_chan         (sts_chan_q),
+    .sts_state_read   (sts_state_read),
     .sts_state        (be_sts_state),
     .sts_carrier_freq (be_sts_carrier_freq),
     .sts_phase        (be_sts_phase),
@@ -378,6 +380,8 @@ module demod_lane (
   );
 
   // status
+  assign sts_state_read = sts_req_q && sts_field_q == 3'd0;
+
   always_comb
     case (sts_field_q)
       3'd0:    sts_value = be_sts_state;
