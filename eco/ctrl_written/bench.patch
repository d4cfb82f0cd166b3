--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -239,6 +239,7 @@
   longint drops_expected [2];
   int bad_expected;
   bit lane_ctrl_touched;
+  bit lane_ctrl_written;
   logic [19:0] lane_ctrl_value;
   int parse_state;
   logic [23:0] parse_first;
@@ -407,6 +408,7 @@
         ADDR_LANE_CTRL: begin
           lane_ctrl_value = data & 20'hF;
           lane_ctrl_touched = 1'b1;
+          lane_ctrl_written = 1'b1;
         end
         ADDR_DROP0: drops_expected[0] = 0;
         ADDR_DROP1: drops_expected[1] = 0;
@@ -581,6 +583,7 @@
     static task automatic status_received(input logic [3:0] code, input logic [11:0] address, input logic [19:0] value);
       pending_read_t read;
       answer_t answer;
+      logic [19:0] expected;
       status_packets = status_packets + 1;
       if (pending_reads.size() == 0) begin
         fail($sformatf("status packet for address %03h with no read outstanding", address));
@@ -605,9 +608,12 @@
           answers.push_back(answer);
         end
         ANSWER_CHECK: begin
-          if (code !== read.code || value !== read.value)
+          expected = read.value;
+          if (address == ADDR_LANE_CTRL && read.code == CODE_OK)
+            expected[4] = lane_ctrl_written;
+          if (code !== read.code || value !== expected)
             fail($sformatf("read of %03h: got code %0d value %05h, expected code %0d value %05h", address, code, value,
-                           read.code, read.value));
+                           read.code, expected));
         end
         default: ;
       endcase
@@ -722,6 +728,7 @@
       symbols_skipped = 0;
       old_symbols_delivered = 0;
       lane_ctrl_value = LANE_CTRL_RESET;
+      lane_ctrl_written = 1'b0;
     endtask
 
     // registers
@@ -757,10 +764,15 @@
                                           input string what);
       logic [3:0] got_code;
       logic [19:0] got_value;
+      logic [19:0] expected;
       read_register(address, got_code, got_value);
-      if (got_code !== code || got_value !== value)
+      // LANE_CTRL reads bit 4 set once it has been written since reset
+      expected = value;
+      if (address == ADDR_LANE_CTRL && code == CODE_OK)
+        expected[4] = lane_ctrl_written;
+      if (got_code !== code || got_value !== expected)
         fail($sformatf("%s: read of %03h gave code %0d value %05h, expected code %0d value %05h", what, address,
-                       got_code, got_value, code, value));
+                       got_code, got_value, code, expected));
     endtask
 
     // a read whose answer the monitor checks on arrival, for use while the output is held
--- a/tests/restart_all_tb.sv
+++ b/tests/restart_all_tb.sv
@@ -123,6 +123,7 @@
   int errors;
   int restart_gap;
   bit monitor_on;
+  bit lane_ctrl_written;
   longint last_accept [CHANNELS];
   longint restart_accept [CHANNELS];
   longint gap_seen [CHANNELS];
@@ -310,6 +311,11 @@
     for (int index = 0; index < in_count; index++)
       if (!vector_in[index][28])
         last_sample = index;
+    // LANE_CTRL reads bit 4 set once it has been written, which the vectors do before they read it
+    lane_ctrl_written = 1'b0;
+    for (int index = 0; index < in_count; index++)
+      if (vector_in[index][28] && vector_in[index][23:20] != OP_READ && vector_in[index][11:0] == ADDR_LANE_CTRL)
+        lane_ctrl_written = 1'b1;
     for (int index = 0; index < out_count; index++) begin
       if (!vector_out[index][24]) begin
         channel = vector_out[index][23:20];
@@ -321,7 +327,10 @@
       end else if (!vector_out[index][25]) begin
         status_code_expected.push_back(vector_out[index][19:16]);
         status_address_expected.push_back(vector_out[index][11:0]);
-        status_value_expected.push_back(vector_out[index + 1][19:0]);
+        if (vector_out[index][19:16] == 4'd0 && vector_out[index][11:0] == ADDR_LANE_CTRL)
+          status_value_expected.push_back(vector_out[index + 1][19:0] | {15'd0, lane_ctrl_written, 4'd0});
+        else
+          status_value_expected.push_back(vector_out[index + 1][19:0]);
       end
     end
     for (int index = 0; index < CHANNELS; index++)
