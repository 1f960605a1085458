--- a/rtl/wdf_linear.sv
+++ b/rtl/wdf_linear.sv
@@ -233,7 +233,8 @@
     end else begin
       linear_valid_q <= magnitude_valid_q;
       linear_score_q <= score;
-      linear_flag_q <= score >= active_lin_thr;
+      // A threshold of 0 turns the flag off, and the score still goes out.
+      linear_flag_q <= (score >= active_lin_thr) && (active_lin_thr != 8'd0);
       linear_residual_q <= magnitude_residual_q;
     end
   end
--- a/rtl/wdf_round.sv
+++ b/rtl/wdf_round.sv
@@ -143,7 +143,8 @@
       round_first_q <= box_first_q;
       round_last_q <= box_last_q;
       round_score_q <= score;
-      round_flag_q <= score >= active_round_thr;
+      // A threshold of 0 turns the flag off, and the score still goes out.
+      round_flag_q <= (score >= active_round_thr) && (active_round_thr != 8'd0);
     end
   end
 
--- a/rtl/wdf_apb.sv
+++ b/rtl/wdf_apb.sv
@@ -35,7 +35,7 @@
   input  logic [5:0]   pix_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5744_4602;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4603;
 
   localparam logic [287:0] DEFAULT_MATRIX = {   // H[3][3] first, H[0][0] in bits 17:0
     18'sd44838,  18'sd1051,   -18'sd26891, -18'sd210,
--- a/model/wdf_model.py
+++ b/model/wdf_model.py
@@ -249,6 +249,12 @@
 
 # INDICATION DETECTORS
 
+# A threshold of 0 turns the flag off from release 1.3 on. Releases 1.0 to 1.2
+# flag every pixel at a threshold of 0.
+def detector_flag(score, threshold):
+    return int(threshold != 0 and score >= threshold)
+
+
 def detect_frame(rows):
     short_avg = [0] * BAND_PIXELS
     long_avg = [0] * BAND_PIXELS
@@ -263,7 +269,7 @@
                     total += sum(residual[max(0, k - 3):min(BAND_PIXELS, k + 4)])
             box.append(total)
         round_score = [min(255, abs(b) >> 7) for b in box]
-        round_flag = [int(score >= config.round_threshold) for score in round_score]
+        round_flag = [detector_flag(score, config.round_threshold) for score in round_score]
 
         for k in range(BAND_PIXELS):
             r = row["residual"][k]
@@ -274,7 +280,7 @@
                 short_avg[k] += (r - short_avg[k] + (1 << config.short_shift >> 1)) >> config.short_shift
                 long_avg[k] += (r - long_avg[k] + (1 << config.long_shift >> 1)) >> config.long_shift
         linear_score = [min(255, abs(s - l) >> 3) for s, l in zip(short_avg, long_avg)]
-        linear_flag = [int(score >= config.linear_threshold) for score in linear_score]
+        linear_flag = [detector_flag(score, config.linear_threshold) for score in linear_score]
 
         row.update(B=box, round=round_score, round_flag=round_flag,
                    S=list(short_avg), L=list(long_avg),
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -74,6 +74,48 @@
     assert model.window_start(128 * 64 + 32) == 1
 
 
+# DETECTORS
+
+# Columns 0 to 31 are flat, so both detectors score 0 there.
+def detector_residual(row, column):
+    return 0 if column < 32 else ((column * 37 + 211 * row) % 901 - 450) * (row + 1)
+
+
+def detector_rows(thresholds):
+    registers = dict(model.RESET_REGISTERS)
+    registers[model.ADDR_DETECT_THRESH] = thresholds
+    config = model.ConfigSet(registers, "thresholds %04x" % thresholds)
+    rows = [{"config": config, "residual": [detector_residual(n, k) for k in range(model.BAND_PIXELS)]}
+            for n in range(4)]
+    model.detect_frame(rows)
+    return rows
+
+
+def flags(rows, detector):
+    return [flag for row in rows for flag in row[detector + "_flag"]]
+
+
+def scores(rows, detector):
+    return [score for row in rows for score in row[detector]]
+
+
+def test_threshold_one_flags_every_nonzero_score():
+    rows = detector_rows(0x0101)
+    for detector in ("linear", "round"):
+        assert flags(rows, detector) == [int(score > 0) for score in scores(rows, detector)]
+        assert 0 < sum(flags(rows, detector)) < len(flags(rows, detector)), detector
+
+
+def test_threshold_zero_turns_flags_off():
+    one = detector_rows(0x0101)
+    for thresholds, off in ((0x0000, ("linear", "round")), (0x0100, ("linear",)), (0x0001, ("round",))):
+        rows = detector_rows(thresholds)
+        for detector in ("linear", "round"):
+            assert scores(rows, detector) == scores(one, detector)
+            expected = [0] * len(flags(one, detector)) if detector in off else flags(one, detector)
+            assert flags(rows, detector) == expected, (thresholds, detector)
+
+
 # INPUT RULES
 
 def pixel_words(count, start_of_frame=False, last_at=None):
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -308,6 +308,8 @@
             (model.ADDR_DETECT_SHIFT, 0x41)] + matrix_writes(quadratic_matrix())
 
 
+# The lowest threshold that flags is 1, because a threshold of 0 turns its
+# flag off from release 1.3 on.
 def extreme_set():
     matrix = [[131071, 0, -3845, 0],
               [-8192, -131072, 0, 0],
@@ -316,7 +318,7 @@
     return [(model.ADDR_TRACK_FLOOR, 0xFFFF0000),
             (model.ADDR_TRACK_GAIN, 0x5A5AFFFF),
             (model.ADDR_TRACK_START, 0x12349E00),
-            (model.ADDR_DETECT_THRESH, 0xABCDFF00),
+            (model.ADDR_DETECT_THRESH, 0xABCDFF01),
             (model.ADDR_DETECT_SHIFT, 0xFFFFFF70)] + matrix_writes(matrix)
 
 
@@ -361,6 +363,28 @@
     return stream, third[-1]
 
 
+# Both threshold cases play the same rows from one seed. The first frame runs on
+# other thresholds, and the set of the second frame is applied while six rows
+# of the first are still in flight.
+THRESHOLD_FEATURES = [
+    [Pore(2, 12), Crack(4, 7, -9)],
+    [Pore(1, -20), Pore(5, 8, amplitude=2500, radius=2.0), Crack(2, 6, 6)],
+]
+
+
+def threshold_case(lead, measured):
+    def case(rng):
+        rng = random.Random("wdf-thresholds")
+        stream = Stream()
+        stream.write_set(0, [(model.ADDR_DETECT_THRESH, lead)])
+        stream.idle(400)
+        first = stream.frame(frame_rows(rng, drifting_seam(640, 8), THRESHOLD_FEATURES[0]))
+        stream.write_set(first[0] + 6700, [(model.ADDR_DETECT_THRESH, measured)])
+        second = stream.frame(frame_rows(rng, drifting_seam(636, 8, phase=2.0), THRESHOLD_FEATURES[1]))
+        return stream, second[-1]
+    return case
+
+
 def good_frame(stream, rng, rows=3, blank=LINE_BLANK, features=()):
     return stream.frame(frame_rows(rng, drifting_seam(640, rows, phase=rng.random() * 6), features),
                         blank=blank)
@@ -553,6 +577,8 @@
     "reset_live": case_reset_live,
     "reset_base": case_reset_base,
     "seam_centre": case_seam_centre,
+    "threshold_0": threshold_case(0x0100, 0x0000),
+    "threshold_1": threshold_case(0x0001, 0x0101),
 }
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -66,9 +66,10 @@
               then two frames tracked at window start 0 whose lines end in a
               bright block
 config        two changed sets applied between frames with no vertical blank,
-              the second with saturating coefficients, residuals and masked
-              register bits; then a frame of one row that loads a set, and an
-              ``APPLY`` 100 cycles into the next frame, which keeps that set
+              the second with saturating coefficients, residuals, masked
+              register bits and a linear threshold of 1; then a frame of one
+              row that loads a set, and an ``APPLY`` 100 cycles into the next
+              frame, which keeps that set
 apply_race    ``APPLY`` written 14 cycles before a start of frame; ``band.hex``
               and ``seam.hex`` hold the old set for that frame, the alternative
               files the new set
@@ -94,6 +95,12 @@
 seam_centre   seven straight seams of 18 rows and one slanted seam of 20 rows,
               one frame each, with ``TRACK_GAIN`` 0x60E0 and no noise (see
               Straight seams)
+threshold_0   two frames of eight rows with pores and cracks, the first with
+              a linear threshold of 0 and a round threshold of 1, the second
+              with both at 0 (see Detector thresholds)
+threshold_1   the rows of ``threshold_0``, the first frame with a linear
+              threshold of 1 and a round threshold of 0, the second with both
+              at 1
 ============= ==================================================================
 
 Straight seams
@@ -124,3 +131,18 @@
 straight frame count as settled. The testbench fails when a settled row's
 filtered centre ``xf`` lies more than 1 LSB from the true centre, and prints
 the largest such distance as ``FIGURE centre_error_max_lsb``.
+
+Detector thresholds
+-------------------
+
+From release 1.3 on, a threshold of 0 turns that detector's flag off, and
+every threshold from 1 to 255 flags as before. The two threshold cases are
+generated from one seed, so they play the same rows and differ only in
+``DETECT_THRESH``. The set of the second frame is applied while six rows of
+the first frame are still in flight, so the new thresholds, the disable
+included, must take effect exactly at the first band row of that frame.
+
+The testbench compares every beat with the model and also counts the flags
+of the second frame at the east port, both detectors together. It prints the
+count as ``FIGURE zero_threshold_flags`` and ``FIGURE threshold_one_flags``,
+and fails when the first is not 0 or the second is 0.
--- a/tb/wdf_tb.sv
+++ b/tb/wdf_tb.sv
@@ -16,7 +16,7 @@
   localparam int FAR_PAST = -1000000000;
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h5744_4602;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4603;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
@@ -555,6 +555,7 @@
   int row_pixels_min = 0;
   int row_pixels_max = 0;
   int band_rows_seen = 0;
+  int frame_flags = 0;    // detector flags since the last frame start at the east port
 
   task automatic clear_monitor();
     band_index = 0;
@@ -565,6 +566,7 @@
     seam_row = 0;
     band_run = 0;
     last_pix_reset = FAR_PAST;
+    frame_flags = 0;
     main_why = "";
     alt_why = "";
   endtask
@@ -595,6 +597,8 @@
     if (band_out_tvalid === 1'b1) begin
       if ($isunknown({band_out_tdata, band_out_tuser, band_out_tlast})) fail("band output unknown while band_out_tvalid is 1");
       if (band_run == 0) band_row_start(cycle);
+      if (band_out_tuser[0]) frame_flags = 0;
+      frame_flags += int'(band_out_tuser[1]) + int'(band_out_tuser[2]);
       band_run++;
       if (band_out_tuser[0] && band_run != 1) fail($sformatf("band_out_tuser[0] on beat %0d", band_run - 1));
       if (band_out_tlast) begin
@@ -882,6 +886,18 @@
     use_truth = 1'b0;
   endtask
 
+  // DETECTOR THRESHOLDS
+  // Each threshold case plays the same rows, and its second frame runs on the thresholds under test.
+  // Only the flags of that frame are counted, so the first frame, on other thresholds, is left out.
+  task automatic test_thresholds();
+    run_case("threshold_0", 1'b0);
+    $display("FIGURE zero_threshold_flags %0d", frame_flags);
+    if (frame_flags != 0) fail($sformatf("%0d detector flags at thresholds of 0", frame_flags));
+    run_case("threshold_1", 1'b0);
+    $display("FIGURE threshold_one_flags %0d", frame_flags);
+    if (frame_flags == 0) fail("no detector flag at thresholds of 1");
+  endtask
+
   // RESETS
   task automatic reset_domains(input int pix_cycles, input int apb_cycles);
     monitor_on = 1'b0;
@@ -1477,7 +1493,12 @@
         run_case("seam_edges", 1'b0);
         run_case("seam_centre", 1'b0, 1'b1);
       end
-      "config", "input_errors", "periods", "vblank", "reset_pix": run_case(test_name, 1'b0);
+      // The threshold cases share the config run, because the sign-off bench takes twelve runs at most.
+      "config": begin
+        run_case("config", 1'b0);
+        test_thresholds();
+      end
+      "input_errors", "periods", "vblank", "reset_pix": run_case(test_name, 1'b0);
       "apply_race": run_case("apply_race", 1'b1);
       // The idle and the streaming pixel reset share one run, because the sign-off bench takes twelve runs at most.
       "reset_live": begin
