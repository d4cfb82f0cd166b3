--- a/rtl/lane/demod_lane.sv
+++ b/rtl/lane/demod_lane.sv
@@ -70,6 +70,7 @@
   logic [19:0] be_sts_symbols;
   logic [1:0]  be_sts_epoch;
   logic [19:0] sts_value;
+  logic        sts_req_seen;
   logic        status_clk;
 
   logic        bist_start_q;
@@ -387,7 +388,7 @@
       3'd4:    sts_value = be_sts_phase;
       3'd5:    sts_value = be_sts_error;
       3'd6:    sts_value = be_sts_symbols;
-      default: sts_value = {16'd0, fe_sts_epoch, be_sts_epoch};
+      default: sts_value = {15'd0, sts_req_seen, fe_sts_epoch, be_sts_epoch};
     endcase
 
   // output registers
@@ -422,6 +423,10 @@
       bist_fail <= mbist_fail;
     end
 
+  // the status request once more, without reset
+  always_ff @(posedge clk)
+    sts_req_seen <= sts_req;
+
   // status word, loaded on request
   demod_clock_gate u_status_gate (
     .clk       (clk),
