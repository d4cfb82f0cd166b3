diff --git a/rtl/lane/demod_decision_stage.sv b/rtl/lane/demod_decision_stage.sv
index b7fd20e..f5f9433 100644
--- a/rtl/lane/demod_decision_stage.sv
+++ b/rtl/lane/demod_decision_stage.sv
@@ -567,7 +567,7 @@ module demod_decision_stage (
   assign ring_position = position;
   assign ring_decision = {d_q, d_i};
 
-  assign sym_valid = commit;
+  assign sym_valid = commit || drop;
   assign sym_data = {z_q, z_i};
   assign sym_chan = chan;
 
