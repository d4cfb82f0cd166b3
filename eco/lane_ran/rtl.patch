--- a/rtl/lane/demod_lane.sv
+++ b/rtl/lane/demod_lane.sv
@@ -70,6 +70,7 @@
   logic [19:0] be_sts_symbols;
   logic [1:0]  be_sts_epoch;
   logic [19:0] sts_value;
+  logic        lane_ran;
   logic        status_clk;
 
   logic        bist_start_q;
@@ -387,7 +388,7 @@
       3'd4:    sts_value = be_sts_phase;
       3'd5:    sts_value = be_sts_error;
       3'd6:    sts_value = be_sts_symbols;
-      default: sts_value = {16'd0, fe_sts_epoch, be_sts_epoch};
+      default: sts_value = {15'd0, lane_ran, fe_sts_epoch, be_sts_epoch};
     endcase
 
   // output registers
@@ -422,6 +423,13 @@
       bist_fail <= mbist_fail;
     end
 
+  // set once the lane has run since its reset
+  always_ff @(posedge clk)
+    if (!lane_rst_n)
+      lane_ran <= 1'b0;
+    else if (lane_run)
+      lane_ran <= 1'b1;
+
   // status word, loaded on request
   demod_clock_gate u_status_gate (
     .clk       (clk),
