diff -ruN a/rtl/lane/demod_back_end.sv b/rtl/lane/demod_back_end.sv
--- a/rtl/lane/demod_back_end.sv
+++ b/rtl/lane/demod_back_end.sv
@@ -58,8 +58,9 @@
   logic [5:0]  read_position;
   logic [5:0]  newest_position;
 
-  logic [5:0]  record_newest;
-  logic [5:0]  record_older;
+  logic [6:0]  record_newest;
+  logic [6:0]  record_older;
+  logic        relock;
 
   logic signed [31:0] ffe_sum_i;
   logic signed [31:0] ffe_sum_q;
@@ -135,12 +136,15 @@
   // back word arrives in cycle 3
   assign word_epoch = cfg_data[2:1];
   assign keep = cfg_data[0] && (word_epoch == entry_epoch);
-  assign fresh = keep && (word_epoch != channel_epochs[2 * entry_chan +: 2]);
+  assign fresh = keep && (word_epoch != channel_epochs[2 * entry_chan +: 2] || relock);
   assign entry_pointer = pointer[entry_chan];
 
   // the previous slot's decision stage has not yet stored its error record
   assign pending = phase[19] && (slot_chan == entry_chan);
 
+  // a channel that lost lock two symbols ago starts again
+  assign relock = pending ? record_newest[6] : record_older[6];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       channel_epochs <= 16'd0;
@@ -169,7 +173,7 @@
       if (fresh)
         slot_record <= 6'd0;
       else
-        slot_record <= pending ? record_newest : record_older;
+        slot_record <= pending ? record_newest[5:0] : record_older[5:0];
     end
   end
 
@@ -241,7 +245,7 @@
     .clk              (clk),
     .rst_n            (rst_n),
     .capture          (phase[18]),
-    .phase            (phase[27:20]),
+    .phase            (phase[27:19]),
     .slot_chan        (slot_chan),
     .slot_epoch       (slot_epoch),
     .slot_position    (slot_position),
@@ -260,6 +264,7 @@
     .dfe_sum_q        (dfe_sum_q),
     .first_tap        (first_tap),
     .restart          (phase[3] && fresh),
+    .restart_relock   (word_epoch == channel_epochs[2 * entry_chan +: 2]),
     .restart_chan     (entry_chan),
     .record_chan      (entry_chan),
     .record_newest    (record_newest),
diff -ruN a/rtl/lane/demod_decision_stage.sv b/rtl/lane/demod_decision_stage.sv
--- a/rtl/lane/demod_decision_stage.sv
+++ b/rtl/lane/demod_decision_stage.sv
@@ -2,7 +2,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               capture,
-  input  logic [27:20]       phase,
+  input  logic [27:19]       phase,
   input  logic [2:0]         slot_chan,
   input  logic [1:0]         slot_epoch,
   input  logic [5:0]         slot_position,
@@ -21,10 +21,11 @@
   input  logic signed [28:0] dfe_sum_q,
   input  logic [31:0]        first_tap,
   input  logic               restart,
+  input  logic               restart_relock,
   input  logic [2:0]         restart_chan,
   input  logic [2:0]         record_chan,
-  output logic [5:0]         record_newest,
-  output logic [5:0]         record_older,
+  output logic [6:0]         record_newest,
+  output logic [6:0]         record_older,
   output logic               ring_write,
   output logic [2:0]         ring_chan,
   output logic [5:0]         ring_position,
@@ -45,6 +46,7 @@
   localparam logic [1:0] BLIND       = 2'd0;
   localparam logic [1:0] ACQUISITION = 2'd1;
   localparam logic [1:0] DIRECTED    = 2'd2;
+  localparam logic [3:0] GAP_LIMIT   = 4'd8;
 
   // channel state
   logic [15:0] theta [8];
@@ -53,9 +55,11 @@
   logic [13:0] count [8];
   logic [11:0] average [8];
   logic [7:0]  newest [8];
-  logic [5:0]  record_a [8];
-  logic [5:0]  record_b [8];
+  logic [6:0]  record_a [8];
+  logic [6:0]  record_b [8];
   logic [15:0] symbols [8];
+  logic signed [10:0] corner_last [8];
+  logic [3:0]  corner_gap [8];
 
   // symbol context
   logic [2:0]  chan;
@@ -70,6 +74,7 @@
   logic [3:0]  acq_min;
   logic [7:0]  lock_thr;
   logic        alive;
+  logic        retiring;
 
   logic [15:0] theta_now;
   logic [15:0] frequency_now;
@@ -113,8 +118,13 @@
   logic signed [15:0] frequency_next;
   logic signed [15:0] proportional;
   logic [11:0]        average_next;
+  logic               hit;
+  logic signed [10:0] corner_position;
+  logic signed [11:0] frequency_step;
 
   logic               commit;
+  logic               drop;
+  logic               relock;
   logic signed [24:0] rotated_back_i;
   logic signed [24:0] rotated_back_q;
   logic [15:0]        theta_next;
@@ -181,6 +191,13 @@
   assign quarter_cosine = cos_value({2'b00, theta_now[13:7]});
   assign quarter_sine = sin_value({2'b00, theta_now[13:7]});
 
+  // A restart two symbols after a loss of lock clears the records as early as
+  // this cycle, so the symbol in between learns here that it is dropped.
+  always_ff @(posedge clk) begin
+    if (phase[19])
+      retiring <= record_a[chan][6];
+  end
+
   // carrier lookup, first feedback tap, equalizer output (cycle 20)
   always_ff @(posedge clk) begin
     if (phase[20]) begin
@@ -300,6 +317,10 @@
       logic signed [5:0]  reference_i;
       logic signed [5:0]  reference_q;
       logic               detect;
+      logic               square;
+      logic signed [10:0] place;
+      logic signed [11:0] change;
+      logic signed [11:0] corner;
       l_i = level(d_i, level_bias);
       l_q = level(d_q, level_bias);
       a_i = 12'(l_i) <<< unit_shift;
@@ -323,6 +344,20 @@
         phase_error <= 22'(16'(z_q * reference_i) - 16'(z_i * reference_q)) <<< unit_shift;
       else
         phase_error <= 22'd0;
+      // frequency detector: the corner's position moves between hits that are
+      // at most GAP_LIMIT symbols apart; a larger move is a change of quadrant
+      square = constellation != 3'd1 && constellation != 3'd3;
+      place = (z_i < 0 ? -11'(z_q) : 11'(z_q)) - (z_q < 0 ? -11'(z_i) : 11'(z_i));
+      change = 12'(place) - 12'(corner_last[chan]);
+      corner = 12'($signed({1'b0, level_bias})) <<< unit_shift;
+      hit <= square && mode_now == ACQUISITION && radius > {corner_thr, 4'd0};
+      corner_position <= place;
+      if (square && mode_now == ACQUISITION && radius > {corner_thr, 4'd0} && corner_gap[chan] <= GAP_LIMIT
+          && change < corner && change > -corner)
+        frequency_step <= ((change >>> 3) + 12'sd1) >>> 1;
+      else
+        frequency_step <= 12'sd0;
+
       directed <= mode_now == DIRECTED;
       negative_i <= error_i < 0;
       negative_q <= error_q < 0;
@@ -334,7 +369,8 @@
   always_ff @(posedge clk) begin
     if (phase[26]) begin
       logic signed [16:0] sum;
-      sum = 17'($signed(frequency_now)) + 17'(((phase_error >>> (5'd9 + 5'(car_ki))) + 22'sd1) >>> 1);
+      sum = 17'($signed(frequency_now)) + 17'(((phase_error >>> (5'd9 + 5'(car_ki))) + 22'sd1) >>> 1)
+          + 17'(frequency_step);
       if (sum > 17'sd32767)
         frequency_next <= 16'sh7fff;
       else if (sum < -17'sd32768)
@@ -345,8 +381,9 @@
     end
   end
 
-  // commit (cycle 27)
-  assign commit = phase[27] && alive;
+  // commit (cycle 27); the symbol after a loss of lock is dropped
+  assign commit = phase[27] && alive && !retiring;
+  assign drop = phase[27] && alive && retiring;
   assign rotated_back_i = 25'(product_ic) - 25'(product_qs);
   assign rotated_back_q = 25'(product_qc) + 25'(product_is);
 
@@ -358,7 +395,13 @@
     counted = 15'(count_now) + 15'd1;
     mode_next = mode_now;
     count_next = (counted > 15'd16383) ? 14'd16383 : counted[13:0];
-    if (mode_now == BLIND && counted >= {cma_len + 9'd1, 6'd0}) begin
+    relock = 1'b0;
+    if (mode_now == DIRECTED) begin
+      // count the symbols of poor average, less those of good
+      if (average_next < 12'(lock_thr))
+        count_next = (count_now == 14'd0) ? 14'd0 : count_now - 14'd1;
+      relock = 15'(count_next) >= 15'({acq_min + 5'd1, 6'd0});
+    end else if (mode_now == BLIND && counted >= {cma_len + 9'd1, 6'd0}) begin
       mode_next = ACQUISITION;
       count_next = 14'd0;
     end else if (mode_now == ACQUISITION && counted >= 15'({acq_min + 5'd1, 6'd0})
@@ -377,20 +420,25 @@
         count[c] <= 14'd0;
         average[c] <= 12'd4095;
         newest[c] <= 8'd0;
-        record_a[c] <= 6'd0;
-        record_b[c] <= 6'd0;
+        record_a[c] <= 7'd0;
+        record_b[c] <= 7'd0;
         symbols[c] <= 16'd0;
+        corner_last[c] <= 11'sd0;
+        corner_gap[c] <= GAP_LIMIT + 4'd1;
       end
     end else if (restart) begin
       theta[restart_chan] <= 16'd0;
-      frequency[restart_chan] <= 16'd0;
+      if (!restart_relock)
+        frequency[restart_chan] <= 16'd0;
       mode[restart_chan] <= BLIND;
       count[restart_chan] <= 14'd0;
       average[restart_chan] <= 12'd4095;
       newest[restart_chan] <= 8'd0;
-      record_a[restart_chan] <= 6'd0;
-      record_b[restart_chan] <= 6'd0;
+      record_a[restart_chan] <= 7'd0;
+      record_b[restart_chan] <= 7'd0;
       symbols[restart_chan] <= 16'd0;
+      corner_last[restart_chan] <= 11'sd0;
+      corner_gap[restart_chan] <= GAP_LIMIT + 4'd1;
     end else if (commit) begin
       theta[chan] <= theta_next;
       frequency[chan] <= frequency_next;
@@ -398,9 +446,20 @@
       count[chan] <= count_next;
       average[chan] <= average_next;
       newest[chan] <= {d_q, d_i};
-      record_a[chan] <= {1'b1, directed, negative_i, negative_q, rotated_back_i < 0, rotated_back_q < 0};
+      record_a[chan] <= {relock, 1'b1, directed, negative_i, negative_q, rotated_back_i < 0, rotated_back_q < 0};
       record_b[chan] <= record_a[chan];
       symbols[chan] <= symbols[chan] + 16'd1;
+      if (hit) begin
+        corner_last[chan] <= corner_position;
+        corner_gap[chan] <= 4'd1;
+      end else if (mode_now == ACQUISITION) begin
+        corner_gap[chan] <= (corner_gap[chan] > GAP_LIMIT) ? GAP_LIMIT + 4'd1 : corner_gap[chan] + 4'd1;
+      end else begin
+        corner_gap[chan] <= GAP_LIMIT + 4'd1;
+      end
+    end else if (drop) begin
+      record_a[chan] <= 7'd0;
+      record_b[chan] <= record_a[chan];
     end
   end
 
