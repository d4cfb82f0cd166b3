diff -ruN a/rtl/lane/demod_lane.sv b/rtl/lane/demod_lane.sv
--- a/rtl/lane/demod_lane.sv	2026-12-21 02:55:39.153182418 +0000
+++ b/rtl/lane/demod_lane.sv	2026-12-21 02:55:39.157336738 +0000
@@ -382,7 +382,7 @@
       3'd4:    sts_value = be_sts_phase;
       3'd5:    sts_value = be_sts_error;
       3'd6:    sts_value = be_sts_symbols;
-      default: sts_value = {16'd0, fe_sts_epoch, be_sts_epoch};
+      default: sts_value = {12'd0, 4'h1, fe_sts_epoch, be_sts_epoch};
     endcase
 
   // output registers
