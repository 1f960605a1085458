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
--- a/model/wdf_model.py
+++ b/model/wdf_model.py
@@ -134,7 +134,11 @@
 
     row = {"ws": ws, "P": centre, "V": slope, "SW": sum_w, "SQ": sum_wq}
     if sum_w > 0:
-        cq = (sum_wq * 128 + sum_w) // (2 * sum_w)
+        # SQ is summed at j - 12 and the middle box is centred at j - 11.5, so
+        # the centroid takes SQ + SW / 2. ((SQ + SW / 2) * 128 + SW) // (2 * SW)
+        # equals (SQ * 128 + SW) // (2 * SW) + 32 exactly, and the RTL adds
+        # that 32 to its base offset.
+        cq = ((2 * sum_wq + sum_w) * 64 + sum_w) // (2 * sum_w)
         measured = ws * 64 + cq
         error = measured - centre
         filtered = sat(centre + ((config.alpha * error + 128) >> 8), 0, CENTRE_MAX)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -46,13 +46,20 @@
 # TRACKER
 
 def test_centroid_of_symmetric_dip():
-    # q = j - 12 puts a dip centred on pixel c at c - 0.5
     pixels = [30000] * model.LINE_PIXELS
     for x in range(694, 707):
         pixels[x] = 25000
     row = model.track_row(pixels, 700 * 64, 0, model.DEFAULT_SET)
     assert row["ws"] == 572
-    assert row["m"] == 700 * 64 - 32
+    assert row["m"] == 700 * 64
+
+
+def test_centroid_of_dip_at_half_column():
+    pixels = [30000] * model.LINE_PIXELS
+    for x in range(694, 708):
+        pixels[x] = 25000
+    row = model.track_row(pixels, 700 * 64, 0, model.DEFAULT_SET)
+    assert row["m"] == 700 * 64 + 32
 
 
 def test_flat_row_coasts():
--- a/tb/wdf_tb.sv
+++ b/tb/wdf_tb.sv
@@ -101,6 +101,7 @@
 
   // RUN SETTINGS
   string test_name = "workload";
+  string case_root = "tests/cases";
   int seed = 1;
   real period_ns = 7.407;
   int pix_high_ps = 3703;
@@ -181,7 +182,7 @@
   task automatic load_case(input string name, input bit with_alt);
     string folder;
     string names [$];
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     names = '{"count.hex", "stream.hex", "band.hex", "seam.hex", "rows.hex", "errors.hex"};
     if (with_alt) begin
       names.push_back("band_alt.hex");
@@ -1383,6 +1384,7 @@
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     random_state = 32'h9E37_79B9 ^ seed;
