--- a/rtl/top/demod_regs.sv
+++ b/rtl/top/demod_regs.sv
@@ -38,6 +38,7 @@
   logic        l0_rst;
   logic        l1_rst;
   logic        l1_iso_bit;
+  logic        ctrl_written;
   logic [2:0]  l1_reset_cycles;
   logic        l1_reset_done;
   logic [1:0]  run_in;
@@ -98,6 +99,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       l1_iso_bit <= 1'b1;
+      ctrl_written <= 1'b0;
       l1_clk_en <= 1'b0;
       l0_rst <= 1'b0;
       l1_rst <= 1'b1;
@@ -108,6 +110,7 @@
     end else begin
       if (global_write && write_address[2:0] == 3'd1) begin
         l1_iso_bit <= write_data[0];
+        ctrl_written <= 1'b1;
         l1_clk_en <= write_data[1];
         l0_rst <= write_data[2];
         l1_rst <= write_data[3];
@@ -434,7 +437,7 @@
   end
 
   assign global_value[0] = DESIGN_ID;
-  assign global_value[1] = {16'd0, l1_rst, l0_rst, l1_clk_en, l1_iso_bit};
+  assign global_value[1] = {15'd0, ctrl_written, l1_rst, l0_rst, l1_clk_en, l1_iso_bit};
   assign global_value[2] = {14'd0, bist_in, init_in, lane_running};
   assign global_value[3] = 20'd0;
   assign global_value[4] = drop0_count;
