--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -1701,7 +1701,7 @@
       else
         $display("restart of channel %0d after %0d of its symbols, old samples in the new epoch %0d", channel,
                  old_symbols_delivered - matched, reached);
-      expect_register(channel_address(channel, CH_EPOCH), CODE_OK, 20'h0000A, "CH_EPOCH after the restart");
+      expect_register(channel_address(channel, CH_EPOCH), CODE_OK, 20'h0001A, "CH_EPOCH after the restart");
     endtask
 
     static task automatic test_backpressure();
