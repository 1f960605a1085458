--- a/rtl/wdf_tracker.sv
+++ b/rtl/wdf_tracker.sv
@@ -348,7 +348,9 @@
       if (step_q == STEP_SIZE) begin
         weight_triple_q <= {2'd0, weight_sum_q} + {1'b0, weight_sum_q, 1'b0};
         coast_q         <= (weight_sum_q == '0);
-        base_offset_q   <= {2'd0, ws_q, 6'd0} - {1'b0, centre_q};
+        // position_q weights pixel j at j - 12, but the middle box is centred
+        // at j - 11.5, so the half pixel (32 in 12.6) is added to m here.
+        base_offset_q   <= {2'd0, ws_q, 6'd0} - {1'b0, centre_q} + 19'd32;
       end
       if ((step_q >= STEP_DIVIDE) && (step_q < STEP_ROUND)) begin
         if (!trial_less_3[26]) begin
