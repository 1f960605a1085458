diff -ruN a/rtl/wdf_apb.sv b/rtl/wdf_apb.sv
--- a/rtl/wdf_apb.sv
+++ b/rtl/wdf_apb.sv
@@ -36,7 +36,7 @@
   input  logic [5:0]   pix_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5744_4603;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4604;
 
   localparam logic [287:0] DEFAULT_MATRIX = {   // H[3][3] first, H[0][0] in bits 17:0
     18'sd44838,  18'sd1051,   -18'sd26891, -18'sd210,
@@ -92,6 +92,28 @@
     .q     (loaded_sync)
   );
 
+  // LOADING and DEFAULTS change together at a load and at a pixel reset,
+  // and their synchronizers can resolve one edge apart. The pair is only
+  // passed on once it has read the same at two edges, so that a read never
+  // shows a mix of the old and the new state.
+  logic [1:0] status_sync;
+  logic [1:0] status_last_q;
+  logic [1:0] status_held_q;
+  logic [1:0] status_pair;
+
+  assign status_sync = {loaded_sync, loading_sync};
+  assign status_pair = (status_sync == status_last_q) ? status_sync : status_held_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_last_q <= 2'b00;
+      status_held_q <= 2'b00;
+    end else begin
+      status_last_q <= status_sync;
+      status_held_q <= status_pair;
+    end
+  end
+
   wdf_sync #(
     .WIDTH (6)
   ) u_error_sync (
@@ -141,7 +163,7 @@
     end else begin
       case (word)
         WORD_ID:            read_value = ID_VALUE;
-        WORD_STATUS:        read_value = {28'd0, clearing, !loaded_sync, loading_sync, pending};
+        WORD_STATUS:        read_value = {28'd0, clearing, !status_pair[1], status_pair[0], pending};
         WORD_ERROR:         read_value = {26'd0, error_sync};
         WORD_TRACK_FLOOR:   read_value = {16'd0, floor_q};
         WORD_TRACK_GAIN:    read_value = {16'd0, beta_q, alpha_q};
diff -ruN a/rtl/wdf_linear.sv b/rtl/wdf_linear.sv
--- a/rtl/wdf_linear.sv
+++ b/rtl/wdf_linear.sv
@@ -198,11 +198,15 @@
   end
 
   logic [16:0] difference_magnitude;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [16:0] difference_rounded;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic        magnitude_valid_q;
   logic [13:0] magnitude_q;
   logic [15:0] magnitude_residual_q;
 
   assign difference_magnitude = difference_q[16] ? 17'(-difference_q) : 17'(difference_q);
+  assign difference_rounded = difference_magnitude + 17'd4;
 
   always_ff @(posedge linear_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -211,7 +215,7 @@
       magnitude_residual_q <= '0;
     end else begin
       magnitude_valid_q <= difference_valid_q;
-      magnitude_q <= 14'(difference_magnitude >> 3);
+      magnitude_q <= difference_rounded[16:3];
       magnitude_residual_q <= difference_residual_q;
     end
   end
diff -ruN a/rtl/wdf_round.sv b/rtl/wdf_round.sv
--- a/rtl/wdf_round.sv
+++ b/rtl/wdf_round.sv
@@ -118,11 +118,15 @@
 
   // SCORE AND FLAG
   logic [21:0] box_magnitude;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [21:0] box_rounded;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [14:0] box_scaled;
   logic [7:0]  score;
 
   assign box_magnitude = box_sum_q[21] ? 22'(-box_sum_q) : 22'(box_sum_q);
-  assign box_scaled = 15'(box_magnitude >> 7);
+  assign box_rounded = box_magnitude + 22'd64;
+  assign box_scaled = box_rounded[21:7];
   assign score = (box_scaled > 15'd255) ? 8'd255 : box_scaled[7:0];
 
   logic       round_valid_q;
diff -ruN a/rtl/wdf_tracker.sv b/rtl/wdf_tracker.sv
--- a/rtl/wdf_tracker.sv
+++ b/rtl/wdf_tracker.sv
@@ -213,11 +213,11 @@
   logic [20:0] contrast;
   /* verilator lint_on UNUSEDSIGNAL */
   logic        line_first_q;
-  logic [17:0] score_q;        // K >> 3
+  logic [17:0] score_q;        // (K + 4) >> 3
 
   assign window_offset = {1'b0, pixel_x_q} - {1'b0, ws_q};
   assign in_window     = pixel_valid_q && (window_offset[11:8] == 4'd0);
-  assign contrast      = {2'd0, box_q} + {2'd0, box_delay_q[15]} - {1'b0, box_delay_q[7], 1'b0};
+  assign contrast      = {2'd0, box_q} + {2'd0, box_delay_q[15]} - {1'b0, box_delay_q[7], 1'b0} + 21'd4;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/tb/wdf_sync_skew.sv b/tb/wdf_sync_skew.sv
--- a/tb/wdf_sync_skew.sv
+++ b/tb/wdf_sync_skew.sv
@@ -0,0 +1,71 @@
+// Synchronizer model whose first stage can take a changed input one edge late.
+module wdf_sync #(
+  parameter int unsigned WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] meta_q;
+  logic [WIDTH-1:0] sync_q;
+  logic [WIDTH-1:0] late_q;      // bits held at the last edge
+  logic [31:0] random_state;
+  int edges = 0;
+  int changes = 0;               // edges at which a new change reached the first stage
+  int late_edges = 0;            // edges at which a bit was held
+  bit trace = 1'b0;
+
+  // SEED
+  // Each instance mixes its own name into the seed, so that no two draw the same sequence.
+  initial begin
+    int seed;
+    string name;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("sync_seed=%d", seed));
+    trace = $test$plusargs("sync_trace");
+    name = $sformatf("%m");
+    random_state = 32'h811C_9DC5 ^ seed;
+    for (int i = 0; i < name.len(); i++) random_state = (random_state ^ 32'(name.getc(i))) * 32'h0100_0193;
+    if (random_state == 0) random_state = 32'h1;
+  end
+
+  always @(posedge clk) edges <= edges + 1;
+
+  // FIRST AND SECOND STAGE
+  // A bit held at one edge is taken at the next, so a change is never more than one edge late.
+  always @(posedge clk or negedge rst_n) begin
+    logic [WIDTH-1:0] arriving;
+    logic [WIDTH-1:0] late;
+    if (!rst_n) begin
+      meta_q <= RESET_VALUE;
+      sync_q <= RESET_VALUE;
+      late_q <= '0;
+    end else begin
+      arriving = (d ^ meta_q) & ~late_q;
+      late = '0;
+      for (int i = 0; i < WIDTH; i++) begin
+        if (arriving[i] === 1'b1) begin
+          random_state = random_state ^ (random_state << 13);
+          random_state = random_state ^ (random_state >> 17);
+          random_state = random_state ^ (random_state << 5);
+          late[i] = random_state[0];
+        end
+      end
+      if (arriving != '0) changes++;
+      if (late != '0) late_edges++;
+      if (trace && arriving != '0) $display("SYNC CHANGE %m edge %0d late %b", edges, late);
+      meta_q <= (d & ~late) | (meta_q & late);
+      sync_q <= meta_q;
+      late_q <= late;
+    end
+  end
+
+  assign q = sync_q;
+
+  final $display("SYNC SKEW %m late_edges %0d changes %0d", late_edges, changes);
+
+endmodule
diff -ruN a/tb/wdf_tb.sv b/tb/wdf_tb.sv
--- a/tb/wdf_tb.sv
+++ b/tb/wdf_tb.sv
@@ -16,7 +16,7 @@
   localparam int FAR_PAST = -1000000000;
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h5744_4603;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4604;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
@@ -427,6 +427,10 @@
   logic [31:0] apb_result_data [256];
   logic apb_result_error [256];
   int apb_result_cycle [256];
+  int apb_result_setup [256];    // apb_clk edge that sampled the setup phase
+  int apb_edges = 0;
+
+  always @(posedge apb_clk) apb_edges = apb_edges + 1;
 
   function automatic int apb_push(input apb_kind_t kind, input logic [11:0] addr, input logic [31:0] data,
                                   input logic [31:0] expect_data, input logic [31:0] expect_mask, input int expect_error);
@@ -479,6 +483,7 @@
     apb_paddr = command.addr;
     apb_pwdata = command.kind == APB_WRITE ? command.data : '0;
     apb_edge();
+    apb_result_setup[command.ticket % 256] = apb_edges;
     apb_penable = 1'b1;
     forever begin
       @(negedge apb_clk);
@@ -1358,8 +1363,9 @@
                      apb_result_data[ticket % 256], addr, idle, expected));
   endtask
 
-  // ERROR and the LOADING and DEFAULTS bits read their reset values up to a setup phase at e + 3
-  // and the pixel domain's flags from e + 4 on.
+  // ERROR reads its reset value up to a setup phase at e + 3 and the pixel domain's flags from e + 4
+  // on. The LOADING and DEFAULTS bits of STATUS are held until their two synchronizers have agreed at
+  // two edges, so they read their reset values up to e + 4 and the pixel domain's state from e + 5.
   task automatic check_flags_after_apb_reset();
     reset_domains(8, 5);
     start_directed();
@@ -1378,8 +1384,175 @@
 
     for (int idle = 0; idle <= 6; idle++) begin
       read_after_apb_reset(ADDR_ERROR, idle, idle <= 3 ? '0 : 32'h1);
-      read_after_apb_reset(ADDR_STATUS, idle, idle <= 3 ? DEFAULTS : LOADING);
+      read_after_apb_reset(ADDR_STATUS, idle, idle <= 4 ? DEFAULTS : LOADING);
+    end
+    wait_cycle(now_cycle() + 64);
+    monitor_on = 1'b0;
+    close_rows();
+  endtask
+
+  // STATUS CROSSING
+  // STATUS is read back to back across the end of a first load and across a pixel reset that loses a
+  // set loading over a loaded one. Each read must give a word of the allowed order, and none before
+  // the word of the read ahead of it. The change is placed at an apb_clk edge from the port timing,
+  // and over all rounds the reads must be set up at every edge of a window around it.
+  localparam int STATUS_ROUNDS = 8;      // for each train shift
+  localparam int TRAIN_TAIL = 8;         // reads of the last word before the train stops
+  localparam int OFFSET_LOW = -2;        // setup edges around the change that the trains must cover
+  localparam int OFFSET_HIGH = 7;
+  localparam int AT_LOAD = 0;
+  localparam int AT_RESET = 1;
+
+  // The holding copy is free from the output event of the loading row (T+6587 in the row schedule).
+  // Its flags change at the edge of T+6589, eleven cycles ahead of the row's first band beat.
+  localparam int LOAD_END = 6589;
+
+  string train_name = "";
+  logic [31:0] train_order [$];
+  int train_place = 0;
+  int train_tail = 0;
+  bit train_stop = 1'b0;
+  int train_setups [$];
+  int change_edge = -1;          // first apb_clk edge after the pixel domain's flags changed
+  int arrival_edge = -1;         // setup edge of the first read of the last word
+  int status_reads = 0;
+  bit [OFFSET_HIGH - OFFSET_LOW:0] covered [2];
+  int arrival_min [2];
+  int arrival_max [2];
+
+  function automatic string order_text();
+    string text;
+    text = "";
+    foreach (train_order[i]) text = {text, i == 0 ? "" : " -> ", $sformatf("%h", train_order[i][3:0])};
+    return text;
+  endfunction
+
+  task automatic train_begin(input string name);
+    train_name = name;
+    train_place = 0;
+    train_tail = 0;
+    train_stop = 1'b0;
+    train_setups.delete();
+    change_edge = -1;
+    arrival_edge = -1;
+  endtask
+
+  task automatic train_check(input int ticket);
+    logic [31:0] word;
+    int setup;
+    int place;
+    word = apb_result_data[ticket % 256];
+    setup = apb_result_setup[ticket % 256];
+    place = -1;
+    for (int i = train_place; i < train_order.size() && place < 0; i++)
+      if (word === train_order[i]) place = i;
+    if (place < 0)
+      fail($sformatf("STATUS %h after %h at %s, read set up at apb_clk edge %0d (change at edge %0d); allowed in order: %s",
+                     word, train_order[train_place], train_name, setup, change_edge, order_text()));
+    train_place = place;
+    train_setups.push_back(setup);
+    status_reads++;
+    if (place == train_order.size() - 1) begin
+      if (train_tail == 0) arrival_edge = setup;
+      train_tail++;
+      if (train_tail >= TRAIN_TAIL) train_stop = 1'b1;
+    end
+  endtask
+
+  // keeps two reads queued, so that each setup phase follows the last access phase at once
+  task automatic train_feed();
+    int tickets [$];
+    while (!train_stop || tickets.size() != 0) begin
+      while (!train_stop && apb_queue.size() < 2) tickets.push_back(apb_push(APB_READ, ADDR_STATUS, '0, '0, '0, 0));
+      apb_edge();
+      while (tickets.size() != 0 && apb_done > tickets[0]) train_check(tickets.pop_front());
     end
+  endtask
+
+  task automatic train_cover(input int kind);
+    int offset;
+    if (change_edge < 0) fail($sformatf("no change edge placed at %s", train_name));
+    offset = arrival_edge - change_edge;
+    if (offset < 1 || offset > OFFSET_HIGH)
+      fail($sformatf("STATUS reached %h at a read set up at apb_clk edge %0d, %0d edges after %s at edge %0d",
+                     train_order[train_order.size() - 1], arrival_edge, offset, train_name, change_edge));
+    if (offset < arrival_min[kind]) arrival_min[kind] = offset;
+    if (offset > arrival_max[kind]) arrival_max[kind] = offset;
+    foreach (train_setups[i]) begin
+      offset = train_setups[i] - change_edge;
+      if (offset >= OFFSET_LOW && offset <= OFFSET_HIGH) covered[kind][offset - OFFSET_LOW] = 1'b1;
+    end
+  endtask
+
+  // The idle edge of a shifted train moves the reads against the change. At a load it goes in after
+  // the frame is started, because the frame follows the first read of LOADING.
+  task automatic first_load_train(input int shift);
+    int first_row;
+    train_begin("the end of a first load");
+    train_order = '{DEFAULTS, PENDING | DEFAULTS, PENDING | LOADING | DEFAULTS, LOADING | DEFAULTS, 32'h0};
+    void'(apb_push(APB_WRITE, ADDR_CTRL, 32'h1, '0, '0, 0));
+    fork
+      train_feed();
+      begin
+        while (train_place < 2) apb_edge();
+        if (shift != 0) void'(apb_push(APB_IDLE, '0, shift, '0, '0, -1));
+        first_row = row_len;
+        send_frame(1);
+        do @(posedge pix_clk); while (now_cycle() < row_time[first_row] + LOAD_END);
+        change_edge = apb_edges + 1;
+      end
+    join
+    train_cover(AT_LOAD);
+    drain_rows();
+  endtask
+
+  // pix_rst_n clears the flags as it falls, so the change edge is the next apb_clk edge. A shifted
+  // train drives the reset one edge later, because an idle edge queued ahead of the first read can
+  // fall into the master's own wait and leave the reads where they were.
+  task automatic lost_set_train(input int shift);
+    apb_write(ADDR_CTRL, 32'h1, 0);
+    wait_status(LOADING, 20);
+    train_begin("a pixel reset that loses a loading set");
+    train_order = '{LOADING, DEFAULTS};
+    fork
+      train_feed();
+      begin
+        repeat (6 + shift) apb_edge();
+        pix_edge();
+        drive_pixel(1'b0, '0, 1'b0, 1'b0);
+        pix_rst_n = 1'b0;
+        change_edge = apb_edges + 1;
+        repeat (4) pix_edge();
+        pix_rst_n = 1'b1;
+      end
+    join
+    train_cover(AT_RESET);
+  endtask
+
+  task automatic test_status_sync();
+    reset_domains(8, 5);
+    start_directed();
+    watchdog_limit = edge_count + 2 * STATUS_ROUNDS * 10000;
+    repeat (10) apb_edge();
+    status_reads = 0;
+    foreach (covered[kind]) begin
+      covered[kind] = '0;
+      arrival_min[kind] = OFFSET_HIGH;
+      arrival_max[kind] = 0;
+    end
+
+    for (int round = 0; round < 2 * STATUS_ROUNDS; round++) begin
+      first_load_train(round % 2);
+      lost_set_train(round % 2);
+    end
+
+    $display("STATUS crossing: %0d rounds, %0d reads", 2 * STATUS_ROUNDS, status_reads);
+    $display("STATUS crossing: new state first read %0d to %0d apb_clk edges after a load end, %0d to %0d after a pixel reset",
+             arrival_min[AT_LOAD], arrival_max[AT_LOAD], arrival_min[AT_RESET], arrival_max[AT_RESET]);
+    if (!(&covered[AT_LOAD]) || !(&covered[AT_RESET]))
+      fail($sformatf("the reads missed setup edges %0d to %0d of a change: %b at a load end, %b at a pixel reset",
+                     OFFSET_LOW, OFFSET_HIGH, covered[AT_LOAD], covered[AT_RESET]));
+    $display("STATUS crossing: reads set up at every edge from %0d to %0d of each change", OFFSET_LOW, OFFSET_HIGH);
     wait_cycle(now_cycle() + 64);
     monitor_on = 1'b0;
     close_rows();
@@ -1493,11 +1666,14 @@
         run_case("seam_edges", 1'b0);
         run_case("seam_centre", 1'b0, 1'b1);
       end
-      // The threshold cases share the config run, because the sign-off bench takes twelve runs at most.
+      // The threshold and rounding cases share the config run, because the sign-off bench takes twelve
+      // runs at most.
       "config": begin
         run_case("config", 1'b0);
         test_thresholds();
+        run_case("rounding", 1'b0);
       end
+      "rounding": run_case("rounding", 1'b0);
       "input_errors", "periods", "vblank", "reset_pix": run_case(test_name, 1'b0);
       "apply_race": run_case("apply_race", 1'b1);
       // The idle and the streaming pixel reset share one run, because the sign-off bench takes twelve runs at most.
@@ -1507,7 +1683,12 @@
       end
       "reset_apb": test_reset_apb();
       "reset_both": test_reset_both();
-      "apb_regs": test_apb_regs();
+      // The STATUS trains share the apb_regs run, because the sign-off bench takes twelve runs at most.
+      "apb_regs": begin
+        test_apb_regs();
+        test_status_sync();
+      end
+      "status_sync": test_status_sync();
       "reset_handshake": test_reset_handshake();
       default: fail({"unknown test ", test_name});
     endcase
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -74,6 +74,21 @@
     assert model.window_start(128 * 64 + 32) == 1
 
 
+def contrast_weight_sum(value):
+    registers = dict(model.RESET_REGISTERS)
+    registers[model.ADDR_TRACK_FLOOR] = 0
+    config = model.ConfigSet(registers, "floor 0")
+    pixels = [0] * model.LINE_PIXELS
+    pixels[572 + 100] = value
+    return model.track_row(pixels, 700 * 64, 0, config)["SW"]
+
+
+# One pixel gives K = value at 16 positions and -2 value at 8, so each of the
+# 16 weights is value / 8 rounded half up.
+def test_contrast_rounds_half_up():
+    assert [contrast_weight_sum(value) for value in (3, 4, 11, 12, 13)] == [0, 16, 16, 32, 32]
+
+
 # DETECTORS
 
 # Columns 0 to 31 are flat, so both detectors score 0 there.
@@ -116,6 +131,24 @@
             assert flags(rows, detector) == expected, (thresholds, detector)
 
 
+def single_pixel_rows(values):
+    rows = []
+    for value in values:
+        residual = [0] * model.BAND_PIXELS
+        residual[64] = value
+        rows.append({"config": model.DEFAULT_SET, "residual": residual})
+    model.detect_frame(rows)
+    return rows
+
+
+# A one-row frame gives B = value at column 64. Over two rows, 92 in the
+# second gives S = 23 and L = 3, so |S - L| / 8 is exactly 2.5.
+def test_scores_round_half_up():
+    assert [single_pixel_rows([value])[0]["round"][64] for value in (63, 64, 191, 192, -64)] == [0, 1, 1, 2, 1]
+    second = [single_pixel_rows([0, value])[1] for value in (84, 92, 100)]
+    assert [(row["S"][64], row["L"][64], row["linear"][64]) for row in second] == [(21, 3, 2), (23, 3, 3), (25, 3, 3)]
+
+
 # INPUT RULES
 
 def pixel_words(count, start_of_frame=False, last_at=None):
diff -ruN a/model/wdf_model.py b/model/wdf_model.py
--- a/model/wdf_model.py
+++ b/model/wdf_model.py
@@ -128,7 +128,7 @@
     sum_wq = 0
     for j in range(23, WINDOW_PIXELS):
         contrast = box[j] + box[j - 16] - 2 * box[j - 8]
-        weight = sat((contrast >> 3) - config.floor, 0, 65535)
+        weight = sat(round_shift(contrast, 3) - config.floor, 0, 65535)
         sum_w += weight
         sum_wq += weight * (j - 12)
 
@@ -268,7 +268,7 @@
                     residual = rows[n + i]["residual"]
                     total += sum(residual[max(0, k - 3):min(BAND_PIXELS, k + 4)])
             box.append(total)
-        round_score = [min(255, abs(b) >> 7) for b in box]
+        round_score = [min(255, round_shift(abs(b), 7)) for b in box]
         round_flag = [detector_flag(score, config.round_threshold) for score in round_score]
 
         for k in range(BAND_PIXELS):
@@ -279,7 +279,7 @@
             else:
                 short_avg[k] += (r - short_avg[k] + (1 << config.short_shift >> 1)) >> config.short_shift
                 long_avg[k] += (r - long_avg[k] + (1 << config.long_shift >> 1)) >> config.long_shift
-        linear_score = [min(255, abs(s - l) >> 3) for s, l in zip(short_avg, long_avg)]
+        linear_score = [min(255, round_shift(abs(s - l), 3)) for s, l in zip(short_avg, long_avg)]
         linear_flag = [detector_flag(score, config.linear_threshold) for score in linear_score]
 
         row.update(B=box, round=round_score, round_flag=round_flag,
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -385,6 +385,67 @@
     return case
 
 
+# The contrast weight, the round score and the linear score are rounded half
+# up. A low floor leaves more weights above it, and the thresholds sit where
+# these rows have many scores whose remainder reaches the half.
+ROUNDING_SET = [(model.ADDR_TRACK_FLOOR, 0x40), (model.ADDR_DETECT_THRESH, 0x0603)]
+
+
+def case_rounding(rng):
+    stream = Stream()
+    stream.rounding = True
+    stream.write_set(0, ROUNDING_SET)
+    stream.idle(400)
+    stream.frame(frame_rows(rng, drifting_seam(640, 8), [Pore(2, 12), Crack(3, 7, -8)]))
+    events = stream.frame(frame_rows(rng, drifting_seam(636, 8, phase=2.0),
+                                     [Pore(4, -20), Pore(6, 30, amplitude=2500, radius=2.0)]))
+    return stream, events[-1]
+
+
+def row_contrasts(row):
+    window = row["pixels"][row["ws"]:row["ws"] + model.WINDOW_PIXELS]
+    box = [0] * model.WINDOW_PIXELS
+    for j in range(7, model.WINDOW_PIXELS):
+        box[j] = sum(window[j - 7:j + 1])
+    return [box[j] + box[j - 16] - 2 * box[j - 8] for j in range(23, model.WINDOW_PIXELS)]
+
+
+# Samples of each rounded quantity whose remainder is at or above the half and
+# whose result is used, that is a weight above the floor and a score below 255,
+# and the flags that differ from those of floored scores.
+def rounding_counts(run):
+    counts = dict.fromkeys(["contrast half", "contrast above", "round half", "round above",
+                            "linear half", "linear above", "round flags", "linear flags"], 0)
+
+    def tally(name, remainder, half):
+        if remainder == half:
+            counts[name + " half"] += 1
+        elif remainder > half:
+            counts[name + " above"] += 1
+
+    for row in run.rows:
+        config = row["config"]
+        for contrast in row_contrasts(row):
+            if 0 < model.round_shift(contrast, 3) - config.floor <= 65535:
+                tally("contrast", contrast % 8, 4)
+        for box in row["B"]:
+            score = min(255, model.round_shift(abs(box), 7))
+            if score < 255:
+                tally("round", abs(box) % 128, 64)
+            if model.detector_flag(score, config.round_threshold) != model.detector_flag(
+                    min(255, abs(box) >> 7), config.round_threshold):
+                counts["round flags"] += 1
+        for short, long in zip(row["S"], row["L"]):
+            difference = abs(short - long)
+            score = min(255, model.round_shift(difference, 3))
+            if score < 255:
+                tally("linear", difference % 8, 4)
+            if model.detector_flag(score, config.linear_threshold) != model.detector_flag(
+                    min(255, difference >> 3), config.linear_threshold):
+                counts["linear flags"] += 1
+    return counts
+
+
 def good_frame(stream, rng, rows=3, blank=LINE_BLANK, features=()):
     return stream.frame(frame_rows(rng, drifting_seam(640, rows, phase=rng.random() * 6), features),
                         blank=blank)
@@ -579,6 +640,7 @@
     "seam_centre": case_seam_centre,
     "threshold_0": threshold_case(0x0100, 0x0000),
     "threshold_1": threshold_case(0x0001, 0x0101),
+    "rounding": case_rounding,
 }
 
 
@@ -643,6 +705,12 @@
         truth = getattr(stream, "truth", None)
         if truth is not None and len(truth) != len(run.rows):
             raise SystemExit("%s: %d true centres for %d rows" % (name, len(truth), len(run.rows)))
+        if getattr(stream, "rounding", False):
+            counts = rounding_counts(run)
+            print("%-13s %s" % (name, ", ".join("%s %d" % item for item in counts.items())))
+            missing = [key for key, count in counts.items() if count == 0]
+            if missing:
+                raise SystemExit("%s: no samples for %s" % (name, ", ".join(missing)))
         write_case(os.path.join(args.out, name), words, run, alternative, truth)
         print("%-13s %6d cycles %4d rows %6d beats errors %02x" % (
             name, run.end_cycle, len(run.rows), len(run.band_output()), run.errors))
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -101,6 +101,9 @@
 threshold_1   the rows of ``threshold_0``, the first frame with a linear
               threshold of 1 and a round threshold of 0, the second with both
               at 1
+rounding      two frames of eight rows with pores and cracks, ``TRACK_FLOOR``
+              0x40, a linear threshold of 3 and a round threshold of 6 (see
+              Rounding)
 ============= ==================================================================
 
 Straight seams
@@ -146,3 +149,16 @@
 of the second frame at the east port, both detectors together. It prints the
 count as ``FIGURE zero_threshold_flags`` and ``FIGURE threshold_one_flags``,
 and fails when the first is not 0 or the second is 0.
+
+Rounding
+--------
+
+The contrast weight of the tracker and both detector scores are rounded half
+up. The ``rounding`` case holds many samples of each whose remainder is exactly
+at the half (``K mod 8 = 4``, ``|B| mod 128 = 64`` and ``|S - L| mod 8 = 4``)
+and many above it. Only samples whose result is used are counted, which means
+a weight above the floor and a score below 255. The thresholds are set where
+many scores reach the threshold only when they are rounded up, so the rounding
+also moves flags of both detectors. The generator recomputes ``K`` from the
+pixels of each row's search window, prints the counts and fails when any of
+them is 0.
