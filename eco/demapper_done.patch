Demapper done waits for the lanes to drain

diff --git a/rtl/demapper.sv b/rtl/demapper.sv
index f8587ac..ebf2fa7 100644
--- a/rtl/demapper.sv
+++ b/rtl/demapper.sv
@@ -147,7 +147,9 @@ module demapper (
     end
   end
 
-  assign done = state == SWEEP_DONE;
+  // Report done only once the carriers taken after an early end of a re-estimation sweep
+  // have left the lanes, because the sequencer stops the clock on done
+  assign done = state == SWEEP_DONE && in_flight == 5'd0;
 
   // Advance the stream positions
   always_ff @(posedge gated_clk or negedge rst_n) begin
