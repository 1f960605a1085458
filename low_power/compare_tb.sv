// Two releases of wdf side by side on one random stimulus, compared port by port.
`timescale 1ns/1ps

module compare_tb;

  // CLOCKS
  localparam int PIX_HIGH_PS = 3703;
  localparam int PIX_LOW_PS = 3704;
  localparam int APB_HALF_PS = 10000;
  localparam real DRIVE_DELAY_NS = 1.0;

  // PIXEL STREAM
  localparam int LINE_PIXELS = 1280;
  localparam int LINE_BLANK = 32;
  localparam int LATENCY = 6600;
  localparam int BEATS = 128;
  localparam int DRAIN_CYCLES = LATENCY + BEATS + 400;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_FLOOR = 12'h010;
  localparam logic [11:0] ADDR_GAIN = 12'h014;
  localparam logic [11:0] ADDR_START = 12'h018;
  localparam logic [11:0] ADDR_THRESH = 12'h01C;
  localparam logic [11:0] ADDR_SHIFT = 12'h020;
  localparam logic [11:0] ADDR_MATRIX = 12'h040;
  localparam int STAGED_COUNT = 21;
  localparam int APB_WAIT_LIMIT = 64;

  localparam int DEFAULT_MATRIX [16] = '{2305, 90, -3845, -210,
                                         90, 19202, -450, -26891,
                                         -3845, -450, 11548, 1051,
                                         -210, -26891, 1051, 44838};

  // SHARED INPUTS
  logic        pix_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        pix_in_tvalid = 1'b0;
  logic [15:0] pix_in_tdata = '0;
  logic        pix_in_tuser = 1'b0;
  logic        pix_in_tlast = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  // OUTPUTS OF EACH RELEASE
  `define OUTPUTS(side) \
    wire        side``_band_out_tvalid; \
    wire [31:0] side``_band_out_tdata; \
    wire [2:0]  side``_band_out_tuser; \
    wire        side``_band_out_tlast; \
    wire        side``_seam_out_tvalid; \
    wire [63:0] side``_seam_out_tdata; \
    wire        side``_seam_out_tuser; \
    wire [31:0] side``_apb_prdata; \
    wire        side``_apb_pready; \
    wire        side``_apb_pslverr; \
    wire [7:0]  side``_scan_out;

  `define CONNECT(side) \
    .pix_clk         (pix_clk), \
    .pix_rst_n       (pix_rst_n), \
    .pix_in_tvalid   (pix_in_tvalid), \
    .pix_in_tdata    (pix_in_tdata), \
    .pix_in_tuser    (pix_in_tuser), \
    .pix_in_tlast    (pix_in_tlast), \
    .band_out_tvalid (side``_band_out_tvalid), \
    .band_out_tdata  (side``_band_out_tdata), \
    .band_out_tuser  (side``_band_out_tuser), \
    .band_out_tlast  (side``_band_out_tlast), \
    .seam_out_tvalid (side``_seam_out_tvalid), \
    .seam_out_tdata  (side``_seam_out_tdata), \
    .seam_out_tuser  (side``_seam_out_tuser), \
    .apb_clk         (apb_clk), \
    .apb_rst_n       (apb_rst_n), \
    .apb_psel        (apb_psel), \
    .apb_penable     (apb_penable), \
    .apb_pwrite      (apb_pwrite), \
    .apb_paddr       (apb_paddr), \
    .apb_pwdata      (apb_pwdata), \
    .apb_prdata      (side``_apb_prdata), \
    .apb_pready      (side``_apb_pready), \
    .apb_pslverr     (side``_apb_pslverr), \
    .test_mode       (test_mode), \
    .scan_en         (scan_en), \
    .scan_in         (scan_in), \
    .scan_out        (side``_scan_out)

  `OUTPUTS(before)
  `OUTPUTS(after)

  // The script renames every module of the earlier release with this prefix.
  r13_wdf u_before (`CONNECT(before));
  wdf u_after (`CONNECT(after));

  // RUN SETTINGS
  string scenario = "middle";
  int seed = 1;
  int rows_total = 40;
  logic [31:0] pix_state;
  logic [31:0] apb_state;
  int apb_phase_ps;

  // scenario
  int seam_low;             // seam columns, whole pixels
  int seam_high;
  int start_home;           // TRACK_START after every reset, 12.6
  int start_jitter;
  int coast_percent;
  int jump_percent;
  int error_percent;
  int wild_percent;         // register writes of any value
  int stripe_percent;       // rows of dark stripes that drive the contrast sum high
  int frame_low;            // rows in a frame
  int frame_high;

  function automatic logic [31:0] pix_random();
    pix_state ^= pix_state << 13;
    pix_state ^= pix_state >> 17;
    pix_state ^= pix_state << 5;
    return pix_state;
  endfunction

  function automatic logic [31:0] apb_random();
    apb_state ^= apb_state << 13;
    apb_state ^= apb_state >> 17;
    apb_state ^= apb_state << 5;
    return apb_state;
  endfunction

  function automatic int pix_range(input int low, input int high);
    return low + int'(pix_random() % (high - low + 1));
  endfunction

  function automatic int apb_range(input int low, input int high);
    return low + int'(apb_random() % (high - low + 1));
  endfunction

  function automatic bit pix_chance(input int percent);
    return int'(pix_random() % 100) < percent;
  endfunction

  function automatic bit apb_chance(input int percent);
    return int'(apb_random() % 100) < percent;
  endfunction

  // COUNTERS
  int pix_cycles = 0;
  int apb_cycles = 0;
  int band_beats = 0;
  int band_rows = 0;
  int band_frames = 0;
  int linear_flags = 0;
  int round_flags = 0;
  int seam_records = 0;
  int seam_first = 0;
  int coast_records = 0;
  int clamped_records = 0;
  int window_zero = 0;
  int window_500 = 0;
  int window_top = 0;
  int window_min = 4096;
  int window_max = -1;
  int rows_sent = 0;
  int error_lines = 0;
  logic [5:0] error_kinds = '0;                 // faulty lines sent, by ERROR bit
  int apb_transfers = 0;
  int apb_writes = 0;
  int apb_slverr = 0;
  int apb_dropped = 0;
  logic [STAGED_COUNT-1:0] staged_written = '0;
  logic [STAGED_COUNT+3:0] mapped_read = '0;    // ID, CTRL, STATUS, ERROR, then the staged set
  int applies = 0;
  int applies_refused = 0;
  int clears = 0;
  int pending_seen = 0;
  int loading_seen = 0;
  int error_seen = 0;
  int pix_resets = 0;
  int apb_resets = 0;
  int both_resets = 0;
  int first_cycle_accesses = 0;
  int first_cycle_pixels = 0;
  int unknown_samples = 0;

  // FAILURE
  task automatic stop_run(input string message);
    $display("COMPARE FAIL %s (scenario %s, seed %0d, time %0t)", message, scenario, seed, $time);
    $error("%s", message);
    $finish;
  endtask

  // PORT COMPARISON
  // Every port of both releases is sampled at the falling edge of each clock, half a
  // cycle after the rising edges that launch them and after the bench's drive slot.
  // Sampling starts once both resets are asserted, because the outputs are unknown
  // before that.
  bit comparing = 1'b0;

  `define COMPARE(port) \
    if (before_``port !== after_``port) \
      stop_run($sformatf("mismatch on %s at %s cycle %0d: before %h, after %h", \
                         `"port`", clock, cycle, before_``port, after_``port));

  task automatic compare_ports(input string clock, input int cycle);
    `COMPARE(band_out_tvalid)
    `COMPARE(band_out_tdata)
    `COMPARE(band_out_tuser)
    `COMPARE(band_out_tlast)
    `COMPARE(seam_out_tvalid)
    `COMPARE(seam_out_tdata)
    `COMPARE(seam_out_tuser)
    `COMPARE(apb_prdata)
    `COMPARE(apb_pready)
    `COMPARE(apb_pslverr)
    `COMPARE(scan_out)
  endtask

  // TOGGLE RECORD
  // Output bits of the earlier release, in the order of port_name below.
  localparam int OUTPUT_BITS = 145;
  logic [OUTPUT_BITS-1:0] seen_low = '0;
  logic [OUTPUT_BITS-1:0] seen_high = '0;

  function automatic logic [OUTPUT_BITS-1:0] output_vector();
    return {before_scan_out, before_apb_pslverr, before_apb_pready, before_apb_prdata,
            before_seam_out_tuser, before_seam_out_tdata, before_seam_out_tvalid,
            before_band_out_tlast, before_band_out_tuser, before_band_out_tdata, before_band_out_tvalid};
  endfunction

  function automatic string port_name(input int index);
    if (index == 0) return "band_out_tvalid";
    if (index < 33) return $sformatf("band_out_tdata[%0d]", index - 1);
    if (index < 36) return $sformatf("band_out_tuser[%0d]", index - 33);
    if (index == 36) return "band_out_tlast";
    if (index == 37) return "seam_out_tvalid";
    if (index < 102) return $sformatf("seam_out_tdata[%0d]", index - 38);
    if (index == 102) return "seam_out_tuser";
    if (index < 135) return $sformatf("apb_prdata[%0d]", index - 103);
    if (index == 135) return "apb_pready";
    if (index == 136) return "apb_pslverr";
    return $sformatf("scan_out[%0d]", index - 137);
  endfunction

  task automatic record_outputs();
    logic [OUTPUT_BITS-1:0] value;
    value = output_vector();
    if ($isunknown(value) || $isunknown({after_scan_out, after_apb_pslverr, after_apb_pready, after_apb_prdata,
                                         after_seam_out_tuser, after_seam_out_tdata, after_seam_out_tvalid,
                                         after_band_out_tlast, after_band_out_tuser, after_band_out_tdata,
                                         after_band_out_tvalid})) begin
      if (unknown_samples < 5) $display("unknown output at %0t: %h", $time, value);
      unknown_samples++;
      return;
    end
    seen_high |= value;
    seen_low |= ~value;
  endtask

  // Band and seam events are counted once, on pix_clk.
  task automatic count_outputs();
    int window;
    if (before_band_out_tvalid === 1'b1) begin
      band_beats++;
      if (before_band_out_tlast === 1'b1) band_rows++;
      if (before_band_out_tuser[0] === 1'b1) band_frames++;
      if (before_band_out_tuser[1] === 1'b1) linear_flags++;
      if (before_band_out_tuser[2] === 1'b1) round_flags++;
    end
    if (before_seam_out_tvalid === 1'b1) begin
      seam_records++;
      window = int'(before_seam_out_tdata[42:32]);
      if (before_seam_out_tuser === 1'b1) seam_first++;
      if (before_seam_out_tdata[53] === 1'b1) coast_records++;
      if (before_seam_out_tdata[54] === 1'b1) clamped_records++;
      if (window == 0) window_zero++;
      if (window >= 492 && window <= 508) window_500++;
      if (window == 1024) window_top++;
      if (window < window_min) window_min = window;
      if (window > window_max) window_max = window;
    end
  endtask

  always @(negedge pix_clk) begin
    if (comparing) begin
      pix_cycles++;
      compare_ports("pix_clk", pix_cycles);
      record_outputs();
      count_outputs();
    end
  end

  always @(negedge apb_clk) begin
    if (comparing) begin
      apb_cycles++;
      compare_ports("apb_clk", apb_cycles);
      record_outputs();
    end
  end

  // RESET SCHEDULE
  // Each reset is asserted and released in the drive slot of its own clock. The
  // pixel side schedules both, and an APB reset starts at the next APB drive slot.
  int pix_slot = 0;
  int pix_reset_at = -1;
  int pix_reset_hold = 0;
  int pix_reset_left = 0;
  int apb_reset_at = -1;          // pixel drive slot of the APB reset request
  int apb_reset_hold = 0;
  int apb_reset_request = 0;
  int apb_reset_left = 0;
  bit pix_released_now = 1'b0;
  bit apb_released_now = 1'b0;
  bit apb_kick = 1'b0;            // an access right after a pixel reset ends
  bit apb_abandon = 1'b0;         // the master shares the APB reset and drops its transfer

  task automatic pix_tick();
    @(posedge pix_clk);
    #(DRIVE_DELAY_NS);
    pix_slot++;
    pix_released_now = 1'b0;
    if (pix_reset_left > 0) begin
      pix_reset_left--;
      if (pix_reset_left == 0) begin
        pix_rst_n = 1'b1;
        pix_released_now = 1'b1;
        apb_kick = 1'b1;
      end
    end else if (pix_reset_at >= 0 && pix_slot >= pix_reset_at) begin
      pix_rst_n = 1'b0;
      pix_reset_left = pix_reset_hold;
      pix_reset_at = -1;
      $display("pixel reset at pix_clk cycle %0d for %0d cycles", pix_cycles, pix_reset_hold);
    end
    if (apb_reset_at >= 0 && pix_slot >= apb_reset_at) begin
      apb_reset_request = apb_reset_hold;
      apb_reset_at = -1;
    end
  endtask

  task automatic apb_tick();
    @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    apb_released_now = 1'b0;
    if (apb_reset_left > 0) begin
      apb_reset_left--;
      if (apb_reset_left == 0) begin
        apb_rst_n = 1'b1;
        apb_released_now = 1'b1;
      end
    end else if (apb_reset_request > 0) begin
      apb_rst_n = 1'b0;
      apb_reset_left = apb_reset_request;
      apb_reset_request = 0;
      apb_abandon = apb_chance(60);
      $display("APB reset at apb_clk cycle %0d for %0d cycles", apb_cycles, apb_reset_left);
    end
  endtask

  // PIXEL SOURCE
  int plate_level;
  int row_centre;           // quarter pixels
  int row_depth;
  int row_span;             // half width of the bead, quarter pixels
  int pore_centre;
  int pore_height;
  int crack_offset;
  int crack_rows;
  int stripe_period;        // 0 for a radiograph row
  int stripe_dark;
  int stripe_low;
  int stripe_high;

  function automatic logic [15:0] pixel_value(input int x);
    int value;
    int distance;
    if (stripe_period > 0) return 16'((x % stripe_period) < stripe_dark ? stripe_low : stripe_high);
    value = plate_level + int'(pix_random() % 97) - 48;
    if (row_depth > 0) begin
      distance = 4 * x - row_centre;
      if (distance < 0) distance = -distance;
      if (distance < row_span) value -= row_depth * (row_span * row_span - distance * distance) / (row_span * row_span);
    end
    if (pore_height > 0) begin
      distance = 4 * x - pore_centre;
      if (distance < 0) distance = -distance;
      if (distance < 10) value += pore_height * (100 - distance * distance) / 100;
    end
    if (crack_rows > 0 && 4 * x - row_centre >= crack_offset && 4 * x - row_centre < crack_offset + 8)
      value += 1200;
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return 16'(value);
  endfunction

  task automatic drive_pixel(input logic valid, input logic [15:0] data, input logic sof, input logic last);
    pix_in_tvalid = valid;
    pix_in_tdata = data;
    pix_in_tuser = sof;
    pix_in_tlast = last;
  endtask

  task automatic idle_cycles(input int cycles);
    drive_pixel(1'b0, '0, 1'b0, 1'b0);
    repeat (cycles) pix_tick();
  endtask

  // seam, bead and defects of the next row
  task automatic plan_row();
    if (pix_chance(jump_percent)) row_centre = 4 * pix_range(seam_low, seam_high);
    else row_centre += pix_range(-10, 10);
    if (row_centre < 4 * seam_low) row_centre = 4 * seam_low;
    if (row_centre > 4 * seam_high) row_centre = 4 * seam_high;
    row_span = pix_range(16, 64);
    if (pix_chance(coast_percent)) row_depth = 0;
    else if (pix_chance(10)) row_depth = pix_range(12000, 40000);
    else row_depth = pix_range(300, 4000);
    pore_height = 0;
    if (pix_chance(20)) begin
      pore_height = pix_range(500, 6000);
      pore_centre = row_centre + pix_range(-200, 200);
    end
    stripe_period = 0;
    if (pix_chance(stripe_percent)) begin
      stripe_period = pix_range(16, 30);
      stripe_dark = pix_range(6, stripe_period - 6);
      stripe_low = pix_range(0, 3000);
      stripe_high = pix_range(50000, 65535);
    end
    if (crack_rows > 0) crack_rows--;
    else if (pix_chance(8)) begin
      crack_rows = pix_range(2, 6);
      crack_offset = pix_range(-160, 160);
    end
  endtask

  // Line kinds: 0 a good line, then the faults that set ERROR bits 0 to 5.
  localparam int GOOD = 0;
  localparam int SHORT_LINE = 1;
  localparam int LONG_LINE = 2;
  localparam int GAP = 3;
  localparam int SOF_MID_LINE = 4;
  localparam int BLANK = 5;
  localparam int PERIOD = 6;

  // Sends one line of pixels. A mid-line start of frame sends a part line first,
  // and the full line after it starts the frame.
  task automatic send_line(input bit first, input int kind);
    int count;
    int last_at;
    int gap_at;
    int sof_at;
    count = LINE_PIXELS;
    last_at = LINE_PIXELS - 1;
    gap_at = -1;
    sof_at = first ? 0 : -1;
    case (kind)
      SHORT_LINE: begin
        count = pix_range(2, LINE_PIXELS - 1);
        last_at = count - 1;
      end
      LONG_LINE: begin
        count = LINE_PIXELS + pix_range(0, 40);
        last_at = pix_chance(50) ? count - 1 : -1;
        if (last_at == LINE_PIXELS - 1) last_at = -1;
      end
      GAP: gap_at = pix_range(1, LINE_PIXELS - 1);
      SOF_MID_LINE: begin
        count = pix_range(1, LINE_PIXELS - 1);
        for (int x = 0; x < count; x++) begin
          drive_pixel(1'b1, pixel_value(x), first && x == 0, 1'b0);
          pix_tick();
        end
        count = LINE_PIXELS;
        sof_at = 0;
      end
      default: ;
    endcase
    for (int x = 0; x < count; x++) begin
      if (x == gap_at) idle_cycles(pix_range(1, 3));
      drive_pixel(1'b1, pixel_value(x), x == sof_at, x == last_at);
      pix_tick();
    end
    drive_pixel(1'b0, '0, 1'b0, 1'b0);
  endtask

  // Reset events: kind 0 pixel alone, 1 APB alone, 2 both.
  int reset_row [3];
  int reset_kind [3];

  task automatic plan_resets();
    int order [3];
    int pick;
    int swap;
    order = '{0, 1, 2};
    for (int i = 2; i > 0; i--) begin
      pick = pix_range(0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 3; i++) begin
      reset_kind[i] = order[i];
      if (frame_low == rows_total) reset_row[i] = rows_total - 12 + 4 * i + pix_range(0, 2);
      else reset_row[i] = (rows_total * (i + 1)) / 5 + pix_range(0, rows_total / 10);
    end
  endtask

  task automatic schedule_reset(input int kind, input int delay);
    if (kind != 1) begin
      pix_reset_at = pix_slot + delay;
      pix_reset_hold = pix_range(4, 12);
    end
    if (kind != 0) begin
      apb_reset_at = pix_slot + delay;
      apb_reset_hold = pix_range(4, 8);
    end
    case (kind)
      0: pix_resets++;
      1: apb_resets++;
      default: both_resets++;
    endcase
  endtask

  // A pixel reset between lines, then a start of frame 0 to 3 cycles after its
  // release. The first pixel that can be taken is sampled two edges after it.
  task automatic idle_reset(input int kind);
    schedule_reset(kind, 1);
    do idle_cycles(1); while (!pix_released_now);
    if (pix_chance(50)) first_cycle_pixels++;
    else idle_cycles(pix_range(1, 3));
  endtask

  bit apb_setup_done = 1'b0;
  bit pixels_done = 1'b0;

  // Faulty lines take the kinds in turn from a random one. Blanking and period
  // faults need a line before them in the frame, so a first row takes another.
  int next_error;

  task automatic drive_rows();
    int frame_length;
    int kind;
    int blank;
    bit first;
    pix_tick();
    plate_level = pix_range(8000, 40000);
    row_centre = 4 * pix_range(seam_low, seam_high);
    crack_rows = 0;
    next_error = pix_range(SHORT_LINE, PERIOD);
    plan_resets();
    idle_cycles(100);
    while (rows_sent < rows_total) begin
      frame_length = pix_range(frame_low, frame_high);
      first = 1'b1;
      for (int row = 0; row < frame_length && rows_sent < rows_total; row++) begin
        kind = GOOD;
        if (pix_chance(error_percent)) begin
          if (first && next_error >= BLANK) kind = pix_range(SHORT_LINE, SOF_MID_LINE);
          else begin
            kind = next_error;
            next_error = next_error == PERIOD ? SHORT_LINE : next_error + 1;
          end
        end
        if (!first) begin
          case (kind)
            BLANK: blank = pix_range(2, LINE_BLANK - 1);
            PERIOD: blank = pix_range(700, 1000);
            default: blank = pix_chance(75) ? LINE_BLANK : pix_range(LINE_BLANK, 600);
          endcase
          idle_cycles(blank);
        end
        for (int event_index = 0; event_index < 3; event_index++) begin
          if (reset_row[event_index] == rows_sent) begin
            if (reset_kind[event_index] != 1 && pix_chance(50)) begin
              idle_reset(reset_kind[event_index]);
              first = 1'b1;
              if (kind == BLANK || kind == PERIOD) kind = GOOD;
            end else schedule_reset(reset_kind[event_index], pix_range(1, LINE_PIXELS + LINE_BLANK - 20));
          end
        end
        plan_row();
        send_line(first, kind);
        rows_sent++;
        first = 1'b0;
        if (kind != GOOD) begin
          error_lines++;
          error_kinds[kind - 1] = 1'b1;
        end
        if (kind != GOOD && kind != SOF_MID_LINE) break;
      end
      idle_cycles(pix_chance(50) ? LINE_BLANK : pix_range(LINE_BLANK, 3000));
      if (pix_chance(20)) plate_level = pix_range(4000, 60000);
    end
    idle_cycles(DRAIN_CYCLES);
    pixels_done = 1'b1;
  endtask

  // APB MASTER
  logic [31:0] read_data;
  logic read_error;
  logic [31:0] status_value;
  int next_staged = 0;

  // Starts in a drive slot and returns in the drive slot after the access phase.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data);
    logic ready;
    int waits;
    if (apb_released_now) first_cycle_accesses++;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 32'(apb_random());
    apb_tick();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      ready = before_apb_pready;
      read_data = before_apb_prdata;
      read_error = before_apb_pslverr;
      apb_tick();
      if (ready === 1'b1) break;
      if (apb_rst_n === 1'b0 && apb_abandon) break;
      waits++;
      if (waits > APB_WAIT_LIMIT) stop_run($sformatf("no apb_pready after %0d wait states at %h", waits, addr));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    if (ready !== 1'b1) begin
      apb_dropped++;
      return;
    end
    apb_transfers++;
    if (write) apb_writes++;
    if (read_error === 1'b1) apb_slverr++;
    if (write && addr == ADDR_CTRL && data[0]) begin
      status_value[0] = 1'b1;
      if (read_error === 1'b0) applies++;
      else applies_refused++;
    end
    if (write && addr == ADDR_ERROR && read_error === 1'b0) clears++;
    for (int index = 0; index < STAGED_COUNT; index++)
      if (addr == staged_address(index)) begin
        if (write && read_error === 1'b0) staged_written[index] = 1'b1;
        if (!write) mapped_read[index + 4] = 1'b1;
      end
    if (!write && addr <= ADDR_ERROR && addr[1:0] == 2'b00) mapped_read[addr[3:2]] = 1'b1;
    if (!write && addr == ADDR_STATUS) begin
      status_value = read_data;
      if (read_data[0] === 1'b1) pending_seen++;
      if (read_data[1] === 1'b1) loading_seen++;
    end
    if (!write && addr == ADDR_ERROR && read_data[5:0] != 0) error_seen++;
  endtask

  function automatic logic [11:0] staged_address(input int index);
    return index < 5 ? ADDR_FLOOR + 12'(4 * index) : ADDR_MATRIX + 12'(4 * (index - 5));
  endfunction

  function automatic logic [31:0] threshold_byte();
    case (apb_range(0, 3))
      0: return 0;
      1: return apb_range(1, 12);
      2: return apb_range(13, 80);
      default: return apb_range(0, 255);
    endcase
  endfunction

  function automatic logic [31:0] start_value();
    int value;
    if (apb_chance(wild_percent)) return apb_random();
    value = start_home + apb_range(-start_jitter, start_jitter);
    if (value < 0) value = 0;
    return 32'(value) | (apb_random() & 32'hFFFC_0000);
  endfunction

  // A value for a staged register, near its useful range most of the time.
  function automatic logic [31:0] staged_value(input int index);
    logic [31:0] noise;
    noise = apb_random() & 32'hFFFC_0000;
    if (index != 2 && apb_chance(wild_percent)) return apb_random();
    case (index)
      0: return apb_chance(10) ? 32'(apb_range(0, 16)) : 32'(apb_range(64, 1200)) | (noise & 32'hFFFF_0000);
      1: return {apb_random() & 32'hFFFF_0000} | 32'(apb_range(0, 160)) << 8 | 32'(apb_range(24, 255));
      2: return start_value();
      3: return noise | threshold_byte() << 8 | threshold_byte();
      4: return apb_random();
      default: return noise | 32'(18'(DEFAULT_MATRIX[index - 5] + apb_range(-600, 600)));
    endcase
  endfunction

  function automatic logic [11:0] read_address();
    case (apb_range(0, 9))
      0: return ADDR_ID;
      1: return ADDR_CTRL;
      2, 3: return ADDR_STATUS;
      4: return ADDR_ERROR;
      5: return 12'(apb_range(12'h024, 12'hFFF));
      default: return staged_address(apb_range(0, STAGED_COUNT - 1));
    endcase
  endfunction

  task automatic wait_not_pending();
    for (int i = 0; i < 40; i++) begin
      transfer(1'b0, ADDR_STATUS, '0);
      if (status_value[0] === 1'b0) return;
    end
  endtask

  // The scenario's start centre, gains and thresholds, then an apply.
  task automatic apb_setup();
    wait_not_pending();
    transfer(1'b1, ADDR_START, 32'(start_home));
    transfer(1'b1, ADDR_GAIN, staged_value(1));
    if (apb_chance(50)) transfer(1'b1, ADDR_THRESH, staged_value(3));
    transfer(1'b1, ADDR_CTRL, 32'h1);
  endtask

  // An apply made while LOADING is 1 freezes the staged set until a frame frees
  // the holding copy. The master applies mostly when the last STATUS read showed
  // neither bit, and assumes PENDING after its own apply.
  task automatic apb_random_access();
    int choice;
    int index;
    choice = apb_range(0, 99);
    if (choice < 36) transfer(1'b0, read_address(), '0);
    else if (choice < 72) begin
      index = apb_chance(50) ? apb_range(0, STAGED_COUNT - 1) : next_staged;
      next_staged = (next_staged + 1) % STAGED_COUNT;
      transfer(1'b1, staged_address(index), staged_value(index));
    end else if (choice < 74) begin
      if (status_value[0] === 1'b1 && !apb_chance(15)) transfer(1'b0, ADDR_STATUS, '0);
      else if (status_value[1] === 1'b1 && !apb_chance(40)) transfer(1'b0, ADDR_STATUS, '0);
      else transfer(1'b1, ADDR_CTRL, apb_random() | 32'h1);
    end
    else if (choice < 77) transfer(1'b1, ADDR_CTRL, apb_random() & ~32'h1);
    else if (choice < 85) transfer(1'b1, ADDR_ERROR, apb_chance(50) ? 32'h3F : apb_random());
    else if (choice < 88) transfer(1'b1, apb_chance(50) ? ADDR_ID : ADDR_STATUS, apb_random());
    else if (choice < 92) transfer(apb_chance(50), 12'(apb_range(0, 12'hFFF)), apb_random());
    else repeat (apb_range(2, 6)) transfer(1'b0, ADDR_STATUS, '0);
  endtask

  bit apb_stop = 1'b0;
  bit apb_stopped = 1'b0;

  task automatic apb_master();
    int idle;
    bit setup;
    apb_tick();
    apb_setup();
    apb_setup_done = 1'b1;
    idle = 0;
    setup = 1'b0;
    while (!apb_stop) begin
      if (apb_released_now) begin
        setup = 1'b1;
        case (apb_range(0, 3))
          0: transfer(1'b0, ADDR_STATUS, '0);
          1: transfer(1'b0, ADDR_ERROR, '0);
          2: transfer(1'b0, ADDR_ID, '0);
          default: transfer(1'b1, ADDR_START, 32'(start_home));
        endcase
      end else if (apb_kick) begin
        apb_kick = 1'b0;
        setup = 1'b1;
        transfer(1'b0, apb_chance(50) ? ADDR_STATUS : ADDR_ERROR, '0);
      end else if (apb_rst_n === 1'b0 && apb_abandon) begin
        apb_tick();
      end else if (setup) begin
        setup = 1'b0;
        apb_setup();
      end else if (idle > 0) begin
        idle--;
        apb_tick();
      end else begin
        apb_random_access();
        idle = apb_chance(30) ? 0 : apb_range(1, 40);
      end
    end
    apb_stopped = 1'b1;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rows=%d", rows_total));
    // The scenario's name is mixed into the state, so that no two scenarios share traffic.
    pix_state = 32'(seed) * 32'h0101_0101;
    foreach (scenario[i]) pix_state = pix_state * 31 + 32'(scenario[i]);
    pix_state ^= 32'h9E37_79B9;
    if (pix_state == 0) pix_state = 32'h1;
    apb_state = pix_state ^ 32'h5BD1_E995;
    if (apb_state == 0) apb_state = 32'h2;
    apb_phase_ps = int'(pix_random() % (2 * APB_HALF_PS));

    if (rows_total < 8) stop_run("a run needs 8 rows at least");
    error_percent = 5;
    stripe_percent = 0;
    frame_low = 3;
    frame_high = 10;
    coast_percent = 10;
    jump_percent = 0;
    wild_percent = 5;
    start_jitter = 640;
    case (scenario)
      // window at pixel 0: seams within the first 128 columns, some at the edge
      "left": begin
        seam_low = 0;
        seam_high = 100;
        start_home = pix_range(0, 7000);
      end
      // window at 500: a start of 628.0 pixels puts it there exactly
      "middle": begin
        seam_low = 620;
        seam_high = 636;
        start_home = 628 * 64;
      end
      // window at 1,024: seams in the last 128 columns
      "right": begin
        seam_low = 1160;
        seam_high = 1279;
        start_home = pix_range(1160, 1279) * 64;
      end
      // most rows have no seam and the tracker coasts
      "coast": begin
        seam_low = 200;
        seam_high = 1000;
        start_home = pix_range(300, 900) * 64;
        coast_percent = 70;
        jump_percent = 10;
        stripe_percent = 5;
      end
      // seams anywhere, jumps, any register value and more faulty lines
      "mixed": begin
        seam_low = 0;
        seam_high = 1279;
        start_home = pix_range(0, 81856);
        start_jitter = 20000;
        jump_percent = 15;
        error_percent = 10;
        wild_percent = 20;
        stripe_percent = 10;
      end
      // one frame past 1,024 rows, so that the row index wraps
      "tall": begin
        seam_low = 300;
        seam_high = 980;
        start_home = pix_range(300, 980) * 64;
        jump_percent = 2;
        error_percent = 0;
        frame_low = rows_total;
        frame_high = rows_total;
      end
      default: stop_run({"unknown scenario ", scenario});
    endcase
    $display("scenario %s, seed %0d, %0d rows, APB clock %0d ps after the pixel clock", scenario, seed, rows_total,
             apb_phase_ps);

    fork
      forever begin
        #(PIX_LOW_PS / 1000.0) pix_clk = 1'b1;
        #(PIX_HIGH_PS / 1000.0) pix_clk = 1'b0;
      end
      begin
        #(apb_phase_ps / 1000.0);
        forever begin
          #(APB_HALF_PS / 1000.0) apb_clk = 1'b1;
          #(APB_HALF_PS / 1000.0) apb_clk = 1'b0;
        end
      end
    join_none

    // The resets start high so that asserting them is an edge for every register.
    fork
      begin
        pix_tick();
        pix_rst_n = 1'b0;
      end
      begin
        apb_tick();
        apb_rst_n = 1'b0;
      end
    join
    comparing = 1'b1;
    fork
      begin
        repeat (8) pix_tick();
        pix_rst_n = 1'b1;
      end
      begin
        repeat (5) apb_tick();
        apb_rst_n = 1'b1;
      end
    join

    fork
      apb_master();
      begin
        wait (apb_setup_done);
        drive_rows();
      end
    join_none
    wait (pixels_done);
    apb_stop = 1'b1;
    wait (apb_stopped);
    repeat (4) @(negedge apb_clk);

    report();
    $finish;
  end

  // SUMMARY
  task automatic report();
    string untoggled;
    untoggled = "";
    for (int i = 0; i < OUTPUT_BITS; i++)
      if (!seen_low[i] || !seen_high[i]) untoggled = {untoggled, " ", port_name(i), seen_high[i] ? "=1" : "=0"};
    $display("COMPARE UNTOGGLED%s", untoggled);
    $write("COMPARE SUMMARY scenario=%s seed=%0d rows=%0d pix_cycles=%0d apb_cycles=%0d", scenario, seed, rows_total,
           pix_cycles, apb_cycles);
    $write(" band_beats=%0d band_rows=%0d band_frames=%0d linear_flags=%0d round_flags=%0d", band_beats, band_rows,
           band_frames, linear_flags, round_flags);
    $write(" seam_records=%0d seam_first=%0d coast=%0d clamped=%0d", seam_records, seam_first, coast_records,
           clamped_records);
    $write(" window_zero=%0d window_500=%0d window_top=%0d window_min=%0d window_max=%0d", window_zero, window_500,
           window_top, window_min, window_max);
    $write(" rows_sent=%0d error_lines=%0d apb_transfers=%0d apb_writes=%0d apb_slverr=%0d apb_dropped=%0d", rows_sent,
           error_lines, apb_transfers, apb_writes, apb_slverr, apb_dropped);
    $write(" applies=%0d applies_refused=%0d clears=%0d pending_seen=%0d loading_seen=%0d error_seen=%0d", applies,
           applies_refused, clears, pending_seen, loading_seen, error_seen);
    $write(" pix_resets=%0d apb_resets=%0d both_resets=%0d first_cycle_accesses=%0d first_cycle_pixels=%0d",
           pix_resets, apb_resets, both_resets, first_cycle_accesses, first_cycle_pixels);
    $write(" error_kinds=0x%h staged_written=0x%h mapped_read=0x%h", error_kinds, staged_written, mapped_read);
    $display(" unknown_samples=%0d", unknown_samples);
    $display("COMPARE PASS");
  endtask

endmodule
