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
--- a/rtl/wdf_apb.sv
+++ b/rtl/wdf_apb.sv
@@ -35,7 +35,7 @@
   input  logic [5:0]   pix_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5744_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4602;
 
   localparam logic [287:0] DEFAULT_MATRIX = {   // H[3][3] first, H[0][0] in bits 17:0
     18'sd44838,  18'sd1051,   -18'sd26891, -18'sd210,
--- a/rtl/wdf_sched.sv
+++ b/rtl/wdf_sched.sv
@@ -183,15 +183,29 @@
   assign out_cfg_load = out_cfg_load_q;
 
   // SCHEDULE ASSERTIONS
-  assert property (@(posedge clk) disable iff (!rst_n)
+  // A start state that no reset has cleared can hold any pointers and start
+  // pulses, so the assertions wait until rst_n has been low at three edges in
+  // a row, which also clears their $past history. These flags start at 0 in
+  // simulation only, and synthesis removes them because nothing reads them.
+  bit [1:0] reset_low = 2'b00;   // rst_n at the last two edges
+  bit       reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_low <= {reset_low[0], !rst_n};
+    if (!rst_n && (reset_low == 2'b11)) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    row_event |=> burst_due_q + 13'd1 == $past(time_q) + 13'd599);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    burst_start |-> time_q == burst_due_q + 13'd1);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    row_event |=> entry_due_q[newest_q] + 13'd1 == $past(time_q) + 13'd6586);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    out_start |-> time_q == $past(entry_due_q[read_pointer_q]) + 13'd1);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    read_pointer_q < 3'(ENTRIES) && write_pointer_q < 3'(ENTRIES)
                    && newest_q < 3'(ENTRIES));
 
--- a/rtl/wdf_history.sv
+++ b/rtl/wdf_history.sv
@@ -327,14 +327,28 @@
   assign detect_residual = detect_residual_q;
 
   // READ SWEEP ASSERTIONS
-  assert property (@(posedge clk) disable iff (!rst_n)
+  // A start state that no reset has cleared can hold a sweep and start
+  // pulses, so the assertions wait until rst_n has been low at three edges in
+  // a row, which also clears their $past history. These flags start at 0 in
+  // simulation only, and synthesis removes them because nothing reads them.
+  bit [1:0] reset_low = 2'b00;   // rst_n at the last two edges
+  bit       reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_low <= {reset_low[0], !rst_n};
+    if (!rst_n && (reset_low == 2'b11)) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    $past(out_start, 2) |-> column_read && column_index == 7'd0);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    column_read && column_index == 7'd0 |-> $past(out_start, 2));
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    column_read && column_index != 7'd127
                    |=> column_read && column_index == $past(column_index) + 7'd1);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                    column_read && column_index == 7'd127 |=> !column_read);
 
 endmodule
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
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -68,6 +68,20 @@
     return pixels
 
 
+# The dip is taken from |x - centre| without noise, so pixels at equal
+# distances on either side of an integer or half column are equal. A bead at a
+# quarter column is sampled and cannot be symmetric on the pixel grid.
+def symmetric_bead_row(centre, depth=BEAD_DEPTH):
+    pixels = []
+    for x in range(LINE_PIXELS):
+        distance = abs(x - centre) / BEAD_SIGMA
+        value = PLATE_LEVEL
+        if distance < 6:
+            value -= depth * math.exp(-0.5 * distance * distance)
+        pixels.append(int(math.floor(value + 0.5)))
+    return pixels
+
+
 def drifting_seam(start, rows, swing=20.0, period=23.0, drift=0.6, phase=0.0):
     return [start + swing * math.sin(2 * math.pi * y / period + phase) + drift * y
             for y in range(rows)]
@@ -241,6 +255,51 @@
     return stream, events[-1]
 
 
+# Straight seams as (column, TRACK_START), one frame each. The start centres
+# of frames 2 and 3 put the bead across the low and the high end of the first
+# window. Frame 5 is tracked at window start 0 from a start centre of 0, and
+# frame 6 at window start 1,024 from a start centre that saturates to 1,279.0.
+STRAIGHT_SEAMS = [
+    (640.25, 640 * 64),
+    (200.0, 203 * 64),
+    (333.5, 448 * 64),
+    (900.75, 786 * 64),
+    (1100.5, 1098 * 64),
+    (21.0, 0),
+    (1258.0, 0x3FFFF),
+]
+STRAIGHT_ROWS = 18
+SLANT_START = 560.0
+SLANT_STEP = 1.25
+SLANT_ROWS = 20
+
+# With ALPHA 0xE0 and BETA 0x60 the filter's poles are 1/2 and 1/4 and its
+# rounding has no dead band, so a straight seam settles exactly on the
+# measured centre. Every straight frame has settled by row 12 in the model.
+SEAM_GAIN = 0x60E0
+SETTLE_ROWS = 14
+SETTLED = 1 << 18
+
+
+def case_seam_centre(rng):
+    stream = Stream()
+    stream.truth = []
+    seams = [([column] * STRAIGHT_ROWS, start) for column, start in STRAIGHT_SEAMS]
+    seams.append(([SLANT_START + SLANT_STEP * y for y in range(SLANT_ROWS)], int(SLANT_START * 64)))
+
+    stream.write_set(0, [(model.ADDR_TRACK_GAIN, SEAM_GAIN),
+                         (model.ADDR_TRACK_START, seams[0][1])])
+    stream.idle(400)
+    for number, (centres, start) in enumerate(seams):
+        events = stream.frame([symmetric_bead_row(centre) for centre in centres], blank=400)
+        if number + 1 < len(seams):
+            stream.write_set(events[0] + 6700, [(model.ADDR_TRACK_START, seams[number + 1][1])])
+        straight = number < len(STRAIGHT_SEAMS)
+        stream.truth += [int(centre * 64) | (SETTLED if straight and y >= SETTLE_ROWS else 0)
+                         for y, centre in enumerate(centres)]
+    return stream, events[-1]
+
+
 def changed_set():
     return [(model.ADDR_TRACK_FLOOR, 0x181),
             (model.ADDR_TRACK_GAIN, 0x10C0),
@@ -493,6 +552,7 @@
     "reset_pix": case_reset_pix,
     "reset_live": case_reset_live,
     "reset_base": case_reset_base,
+    "seam_centre": case_seam_centre,
 }
 
 
@@ -522,10 +582,12 @@
                 raise SystemExit("%s: reset at %d cuts a band row" % (name, reset))
 
 
-def write_case(directory, words, model_run, alternative=None):
+def write_case(directory, words, model_run, alternative=None, truth=None):
     os.makedirs(directory, exist_ok=True)
     files = model.expected_files(model_run)
     files["stream.hex"] = ["%08x" % word for word in words]
+    if truth is not None:
+        files["truth.hex"] = ["%08x" % word for word in truth]
     files["count.hex"] = [model.count_line(files, len(words))]
     if alternative is not None:
         other = model.expected_files(alternative)
@@ -552,9 +614,16 @@
         if races and (len(run.races) != 1 or len(alternative.races) != 1):
             raise SystemExit("%s: expected exactly one racing apply" % name)
         check_schedule(name, words, run)
-        write_case(os.path.join(args.out, name), words, run, alternative)
+        truth = getattr(stream, "truth", None)
+        if truth is not None and len(truth) != len(run.rows):
+            raise SystemExit("%s: %d true centres for %d rows" % (name, len(truth), len(run.rows)))
+        write_case(os.path.join(args.out, name), words, run, alternative, truth)
         print("%-13s %6d cycles %4d rows %6d beats errors %02x" % (
             name, run.end_cycle, len(run.rows), len(run.band_output()), run.errors))
+        if truth is not None:
+            errors = [abs(row["xf"] - (centre & ~SETTLED))
+                      for row, centre in zip(run.rows, truth) if centre & SETTLED]
+            print("%-13s %d settled rows, centre error up to %d in 12.6" % (name, len(errors), max(errors)))
 
 
 if __name__ == "__main__":
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,6 +18,8 @@
 count.hex      4x32  band beats, seam records, rows, stream words (with the end word)
 band_alt.hex   64    band beats of the other outcome of a racing apply
 seam_alt.hex   128   seam records of the other outcome of a racing apply
+truth.hex      32    ``seam_centre`` only: [17:0] true seam centre of each accepted
+                     row in 12.6, [18] 1 on a settled row of a straight seam
 ============== ===== ==============================================================
 
 Stream cycle 0 is the ``pix_clk`` edge at which the first stream word is
@@ -89,4 +91,36 @@
               frame starts at ``c + N + 1`` after the first reset and is lost,
               and at ``c + N + 2`` after the second and is taken
 reset_base    two frames of six rows with the default set
+seam_centre   seven straight seams of 18 rows and one slanted seam of 20 rows,
+              one frame each, with ``TRACK_GAIN`` 0x60E0 and no noise (see
+              Straight seams)
 ============= ==================================================================
+
+Straight seams
+--------------
+
+The ``seam_centre`` case checks the centre that the tracker settles on. A
+bead at an integer or half column is exactly symmetric about it, so the true
+centre is that column. A bead at a quarter column is sampled on the pixel grid
+and cannot be symmetric, and its measured centre may lie 1 LSB of 12.6 off.
+The slanted seam moves 1.25 pixels per row and has no settled rows.
+
+====== ================ ================= ===============================
+frame  column (pixels)  ``TRACK_START``   what it exercises
+====== ================ ================= ===============================
+0      640.25           640.0             quarter column
+1      200.0            203.0             integer column
+2      333.5            448.0             bead across the window's low end
+3      900.75           786.0             bead across the window's high end
+4      1100.5           1098.0            half column
+5      21.0             0.0               window start 0, start centre 0
+6      1258.0           0x3FFFF           window start 1,024, start centre
+                                          saturated to 1,279.0
+7      560.0 + 1.25 y   560.0             slanted seam
+====== ================ ================= ===============================
+
+With ``ALPHA`` 0xE0 and ``BETA`` 0x60 the filter has no dead band, so a
+straight seam settles exactly on the measured centre. Rows 14 to 17 of each
+straight frame count as settled. The testbench fails when a settled row's
+filtered centre ``xf`` lies more than 1 LSB from the true centre, and prints
+the largest such distance as ``FIGURE centre_error_max_lsb``.
--- a/tb/wdf_tb.sv
+++ b/tb/wdf_tb.sv
@@ -16,7 +16,7 @@
   localparam int FAR_PAST = -1000000000;
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h5744_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4602;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
@@ -101,6 +101,7 @@
 
   // RUN SETTINGS
   string test_name = "workload";
+  string case_root = "tests/cases";
   int seed = 1;
   real period_ns = 7.407;
   int pix_high_ps = 3703;
@@ -157,6 +158,7 @@
   logic [31:0] rows_mem [ROW_WORDS];
   logic [31:0] count_mem [4];
   logic [31:0] errors_mem [1];
+  logic [31:0] truth_mem [ROW_WORDS];    // [17:0] true centre in 12.6, [18] settled
   int band_len = 0;
   int seam_len = 0;
   int row_len = 0;
@@ -165,6 +167,16 @@
   int last_expected = 0;
   logic [31:0] errors_expected = '0;
 
+  // The straight seams run with ALPHA 0xE0 and BETA 0x60, at which the filter settles exactly on the
+  // measured centre. The centroid gives that centre exactly for a bead at an integer or half column and
+  // within 1 LSB for a sampled bead at a quarter column, so no settled row may be more than 1 LSB off.
+  localparam int CENTRE_ERROR_BOUND = 1;
+  localparam int SETTLED_BIT = 18;
+  bit use_truth = 1'b0;
+  int settled_rows = 0;
+  int settled_checked = 0;
+  int centre_error_max = 0;
+
   // ROW EVENTS
   int row_time [ROW_WORDS];
   bit row_first [ROW_WORDS];
@@ -178,15 +190,16 @@
     return 1'b1;
   endfunction
 
-  task automatic load_case(input string name, input bit with_alt);
+  task automatic load_case(input string name, input bit with_alt, input bit with_truth = 1'b0);
     string folder;
     string names [$];
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     names = '{"count.hex", "stream.hex", "band.hex", "seam.hex", "rows.hex", "errors.hex"};
     if (with_alt) begin
       names.push_back("band_alt.hex");
       names.push_back("seam_alt.hex");
     end
+    if (with_truth) names.push_back("truth.hex");
     foreach (names[i])
       if (!file_exists({folder, names[i]})) fail({"missing case file ", folder, names[i]});
 
@@ -229,6 +242,20 @@
     if ($isunknown(errors_mem[0])) fail({"unreadable ", folder, "errors.hex"});
     errors_expected = errors_mem[0];
 
+    use_truth = with_truth;
+    settled_rows = 0;
+    settled_checked = 0;
+    centre_error_max = 0;
+    if (with_truth) begin
+      truth_mem[row_len] = ALL_BITS;
+      if (row_len > 0) truth_mem[row_len - 1] = ALL_BITS;
+      $readmemh({folder, "truth.hex"}, truth_mem);
+      if ((row_len > 0 && truth_mem[row_len - 1] === ALL_BITS) || truth_mem[row_len] !== ALL_BITS)
+        fail({folder, "truth.hex does not hold the number of rows in count.hex"});
+      for (int i = 0; i < row_len; i++) if (truth_mem[i][SETTLED_BIT]) settled_rows++;
+      if (settled_rows == 0) fail({folder, "truth.hex marks no settled row"});
+    end
+
     stream_start_index = 0;
     stream_start_cycle = 0;
     stream_stop_cycle = 32'h7FFF_FFFF;
@@ -630,9 +657,29 @@
         fail($sformatf("seam row index %0d, expected %0d", seam_out_tdata[52:43], row_in_frame[seam_row]));
     end
     if (seam_row == 0 || latency > seam_worst) seam_worst = latency;
+    if (use_truth) check_centre(seam_row);
     seam_row++;
   endtask
 
+  // SEAM CENTRE
+  task automatic check_centre(input int row);
+    int error;
+    if (!truth_mem[row][SETTLED_BIT]) return;
+    error = int'(seam_out_tdata[17:0]) - int'(truth_mem[row][17:0]);
+    if (error < 0) error = -error;
+    if (error > centre_error_max) centre_error_max = error;
+    settled_checked++;
+    if (error > CENTRE_ERROR_BOUND)
+      fail($sformatf("filtered centre %0d on settled row %0d is %0d LSB from the true centre %0d, over the bound of %0d",
+                     seam_out_tdata[17:0], row, error, truth_mem[row][17:0], CENTRE_ERROR_BOUND));
+  endtask
+
+  task automatic report_centre();
+    if (settled_checked != settled_rows)
+      fail($sformatf("%0d of %0d settled rows gave a seam record", settled_checked, settled_rows));
+    $display("FIGURE centre_error_max_lsb %0d", centre_error_max);
+  endtask
+
   task automatic close_rows();
     for (; band_row < row_len; band_row++)
       if (last_pix_reset <= row_time[band_row]) fail($sformatf("no band row for the row event at cycle %0d", row_time[band_row]));
@@ -826,11 +873,13 @@
     apb_check(ADDR_ERROR, errors_expected, ALL_BITS, 0);
   endtask
 
-  task automatic run_case(input string name, input bit with_alt);
+  task automatic run_case(input string name, input bit with_alt, input bit with_truth = 1'b0);
     reset_domains(8, 5);
-    load_case(name, with_alt);
+    load_case(name, with_alt, with_truth);
     play_case(with_alt);
     if (with_alt) $display("case %s matched %s", name, main_ok ? string'("band.hex") : string'("band_alt.hex"));
+    if (with_truth) report_centre();
+    use_truth = 1'b0;
   endtask
 
   // RESETS
@@ -1383,6 +1432,7 @@
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     random_state = 32'h9E37_79B9 ^ seed;
@@ -1422,7 +1472,12 @@
         $display("FIGURE output_latency_max_cycles %0d", latency_max);
         if (row_pixels_min != row_pixels_max) fail("band rows of different lengths");
       end
-      "seam_edges", "config", "input_errors", "periods", "vblank", "reset_pix": run_case(test_name, 1'b0);
+      // The straight seams share the seam_edges run, because the sign-off bench takes twelve runs at most.
+      "seam_edges": begin
+        run_case("seam_edges", 1'b0);
+        run_case("seam_centre", 1'b0, 1'b1);
+      end
+      "config", "input_errors", "periods", "vblank", "reset_pix": run_case(test_name, 1'b0);
       "apply_race": run_case("apply_race", 1'b1);
       // The idle and the streaming pixel reset share one run, because the sign-off bench takes twelve runs at most.
       "reset_live": begin
