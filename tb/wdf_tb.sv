// Self-checking top-level testbench of the weld defect finder.
`timescale 1ns/1ps

module wdf_tb;

  // LIMITS
  localparam int LATENCY = 6600;
  localparam int SEAM_OFFSET = 24;
  localparam int SEAM_BOUND = 26;
  localparam int BEATS = 128;
  localparam int LINE_PIXELS = 1280;
  localparam int STREAM_WORDS = 1 << 20;
  localparam int BAND_WORDS = 1 << 18;
  localparam int ROW_WORDS = 1 << 12;
  localparam int APB_WAIT_LIMIT = 32;
  localparam int FAR_PAST = -1000000000;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h5744_4601;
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

  localparam logic [31:0] PENDING = 32'h1;
  localparam logic [31:0] LOADING = 32'h2;
  localparam logic [31:0] DEFAULTS = 32'h4;
  localparam logic [31:0] CLEARING = 32'h8;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;

  localparam int DEFAULT_MATRIX [16] = '{2305, 90, -3845, -210,
                                         90, 19202, -450, -26891,
                                         -3845, -450, 11548, 1051,
                                         -210, -26891, 1051, 44838};

  // PORTS
  logic pix_clk = 1'b0;
  logic pix_rst_n;
  logic pix_in_tvalid = 1'b0;
  logic [15:0] pix_in_tdata = '0;
  logic pix_in_tuser = 1'b0;
  logic pix_in_tlast = 1'b0;
  wire band_out_tvalid;
  wire [31:0] band_out_tdata;
  wire [2:0] band_out_tuser;
  wire band_out_tlast;
  wire seam_out_tvalid;
  wire [63:0] seam_out_tdata;
  wire seam_out_tuser;
  logic apb_clk = 1'b0;
  logic apb_rst_n;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wdf dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_in_tvalid   (pix_in_tvalid),
    .pix_in_tdata    (pix_in_tdata),
    .pix_in_tuser    (pix_in_tuser),
    .pix_in_tlast    (pix_in_tlast),
    .band_out_tvalid (band_out_tvalid),
    .band_out_tdata  (band_out_tdata),
    .band_out_tuser  (band_out_tuser),
    .band_out_tlast  (band_out_tlast),
    .seam_out_tvalid (seam_out_tvalid),
    .seam_out_tdata  (seam_out_tdata),
    .seam_out_tuser  (seam_out_tuser),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.407;
  int pix_high_ps = 3703;
  int pix_low_ps = 3704;
  int apb_phase_ps = 3300;
  logic [31:0] random_state = 32'h1;

  // CYCLE COUNT
  // Stream cycle c is the rising pix_clk edge numbered stream_base + c. The count moves on at the
  // falling edge, so a process woken by a rising edge reads the number of that edge without a race.
  int edge_count = 0;
  bit pix_clock_running = 1'b0;
  int stream_base = 0;
  int watchdog_limit = 200000;

  // Inputs change a short time after the clock edge. Verilator lets a register take a value assigned
  // by a process that the same edge woke, even with a nonblocking assignment.
  localparam real DRIVE_DELAY_NS = 1.0;

  task automatic pix_edge();
    @(posedge pix_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic apb_edge();
    @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
  endtask

  function automatic int now_cycle();
    return edge_count - stream_base;
  endfunction

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, now_cycle(), $time);
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CASE DATA
  logic [31:0] stream_mem [STREAM_WORDS];
  logic [63:0] band_mem [BAND_WORDS];
  logic [63:0] band_alt_mem [BAND_WORDS];
  logic [127:0] seam_mem [ROW_WORDS];
  logic [127:0] seam_alt_mem [ROW_WORDS];
  logic [31:0] rows_mem [ROW_WORDS];
  logic [31:0] count_mem [4];
  logic [31:0] errors_mem [1];
  int band_len = 0;
  int seam_len = 0;
  int row_len = 0;
  int stream_len = 0;
  int stream_cycles = 0;
  int last_expected = 0;
  logic [31:0] errors_expected = '0;

  // ROW EVENTS
  int row_time [ROW_WORDS];
  bit row_first [ROW_WORDS];
  int row_in_frame [ROW_WORDS];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, input bit with_alt);
    string folder;
    string names [$];
    folder = {"tests/cases/", name, "/"};
    names = '{"count.hex", "stream.hex", "band.hex", "seam.hex", "rows.hex", "errors.hex"};
    if (with_alt) begin
      names.push_back("band_alt.hex");
      names.push_back("seam_alt.hex");
    end
    foreach (names[i])
      if (!file_exists({folder, names[i]})) fail({"missing case file ", folder, names[i]});

    count_mem[0] = 'x;
    count_mem[3] = 'x;
    $readmemh({folder, "count.hex"}, count_mem);
    if ($isunknown({count_mem[0], count_mem[1], count_mem[2], count_mem[3]})) fail({"unreadable ", folder, "count.hex"});
    band_len = count_mem[0];
    seam_len = count_mem[1];
    row_len = count_mem[2];
    stream_len = count_mem[3];
    if (band_len >= BAND_WORDS || seam_len >= ROW_WORDS || row_len >= ROW_WORDS || stream_len >= STREAM_WORDS || stream_len == 0)
      fail($sformatf("case %s is larger than the bench holds", name));

    // The word after each list must stay at its marker, so a file of another length is caught.
    stream_mem[stream_len - 1] = 32'hEEEE_EEEE;
    $readmemh({folder, "stream.hex"}, stream_mem);
    if (stream_mem[stream_len - 1] === 32'hEEEE_EEEE) fail({folder, "stream.hex is shorter than count.hex says"});
    stream_mem[stream_len] = 32'hF000_0000;
    load_band({folder, "band.hex"}, 1'b0);
    load_seam({folder, "seam.hex"}, 1'b0);
    if (with_alt) begin
      load_band({folder, "band_alt.hex"}, 1'b1);
      load_seam({folder, "seam_alt.hex"}, 1'b1);
    end

    rows_mem[row_len] = ALL_BITS;
    if (row_len > 0) rows_mem[row_len - 1] = ALL_BITS;
    $readmemh({folder, "rows.hex"}, rows_mem);
    if ((row_len > 0 && rows_mem[row_len - 1] === ALL_BITS) || rows_mem[row_len] !== ALL_BITS)
      fail({folder, "rows.hex does not hold the number of rows in count.hex"});
    for (int i = 0; i < row_len; i++) begin
      row_time[i] = rows_mem[i];
      row_first[i] = 1'b0;
      row_in_frame[i] = -1;
    end

    errors_mem[0] = 'x;
    $readmemh({folder, "errors.hex"}, errors_mem);
    if ($isunknown(errors_mem[0])) fail({"unreadable ", folder, "errors.hex"});
    errors_expected = errors_mem[0];

    stream_start_index = 0;
    stream_start_cycle = 0;
    stream_stop_cycle = 32'h7FFF_FFFF;
    scan_stream();
    last_expected = stream_cycles;
    if (band_len > 0 && int'(band_mem[band_len - 1][63:36]) > last_expected) last_expected = band_mem[band_len - 1][63:36];
    if (seam_len > 0 && int'(seam_mem[seam_len - 1][127:96]) > last_expected) last_expected = seam_mem[seam_len - 1][127:96];
    if (row_len > 0 && row_time[row_len - 1] + LATENCY + BEATS > last_expected) last_expected = row_time[row_len - 1] + LATENCY + BEATS;
    $display("case %s: %0d stream words, %0d cycles, %0d rows, %0d band beats, %0d seam records",
             name, stream_len, stream_cycles, row_len, band_len, seam_len);
  endtask

  task automatic load_band(input string path, input bit alternative);
    if (alternative) begin
      band_alt_mem[band_len] = '1;
      if (band_len > 0) band_alt_mem[band_len - 1] = '1;
      $readmemh(path, band_alt_mem);
      if ((band_len > 0 && band_alt_mem[band_len - 1] === '1) || band_alt_mem[band_len] !== '1)
        fail({path, " does not hold the number of beats in count.hex"});
    end else begin
      band_mem[band_len] = '1;
      if (band_len > 0) band_mem[band_len - 1] = '1;
      $readmemh(path, band_mem);
      if ((band_len > 0 && band_mem[band_len - 1] === '1) || band_mem[band_len] !== '1)
        fail({path, " does not hold the number of beats in count.hex"});
    end
  endtask

  task automatic load_seam(input string path, input bit alternative);
    if (alternative) begin
      seam_alt_mem[seam_len] = '1;
      if (seam_len > 0) seam_alt_mem[seam_len - 1] = '1;
      $readmemh(path, seam_alt_mem);
      if ((seam_len > 0 && seam_alt_mem[seam_len - 1] === '1) || seam_alt_mem[seam_len] !== '1)
        fail({path, " does not hold the number of records in count.hex"});
    end else begin
      seam_mem[seam_len] = '1;
      if (seam_len > 0) seam_mem[seam_len - 1] = '1;
      $readmemh(path, seam_mem);
      if ((seam_len > 0 && seam_mem[seam_len - 1] === '1) || seam_mem[seam_len] !== '1)
        fail({path, " does not hold the number of records in count.hex"});
    end
  endtask

  // cycles taken by the stream, up to its end word
  task automatic scan_stream();
    logic [31:0] word;
    int index;
    index = 0;
    stream_cycles = 0;
    while (index < stream_len) begin
      word = stream_mem[index];
      case (word[31:28])
        4'h0, 4'h3: stream_cycles += word[27:0];
        4'h1: stream_cycles += 1;
        4'h2: index++;
        4'h4: ;
        4'hF: break;
        default: fail($sformatf("stream word %0d has the unknown operation %h", index, word));
      endcase
      index++;
    end
  endtask

  // APPLY WINDOW
  // whether the last row event at or before the cycle lies in the played part
  function automatic bit in_window(input int cycle);
    int event_time;
    event_time = FAR_PAST;
    for (int i = 0; i < row_len && row_time[i] <= cycle; i++) event_time = row_time[i];
    return event_time >= stream_start_cycle && event_time < stream_stop_cycle;
  endfunction

  // Keeps the stream from the writes of the set before its APPLY up to the second start of frame
  // after it, with the rows and beats of that part only.
  task automatic window_after_apply();
    logic [31:0] word;
    int index;
    int cycle;
    int group_index;
    int group_cycle;
    int apply_cycle;
    int frames_after;
    int kept;
    int kept_alt;
    index = 0;
    cycle = 0;
    group_index = -1;
    group_cycle = 0;
    apply_cycle = -1;
    frames_after = 0;
    stream_stop_cycle = stream_cycles;
    while (index < stream_len) begin
      word = stream_mem[index];
      if (word[31:28] == 4'hF) break;
      if (word[31:28] == 4'h2) begin
        if (group_index < 0) begin
          group_index = index;
          group_cycle = cycle;
        end
        index++;
        if (word[11:0] == ADDR_CTRL && stream_mem[index][0] && apply_cycle < 0) begin
          apply_cycle = cycle;
          stream_start_index = group_index;
          stream_start_cycle = group_cycle;
        end
      end else begin
        if (apply_cycle < 0 && word[31:28] != 4'h0) group_index = -1;
        if (word[31:28] == 4'h1 && word[16] && apply_cycle >= 0) begin
          frames_after++;
          if (frames_after == 2) begin
            stream_stop_cycle = cycle;
            break;
          end
        end
        if (word[31:28] == 4'h1) cycle += 1;
        else if (word[31:28] != 4'h4) cycle += int'(word[27:0]);
      end
      index++;
    end
    if (apply_cycle < 0) fail("the case has no APPLY write");

    kept = 0;
    kept_alt = 0;
    for (int i = 0; i < band_len; i++) begin
      if (in_window(int'(band_mem[i][63:36]) - LATENCY)) band_mem[kept++] = band_mem[i];
      if (in_window(int'(band_alt_mem[i][63:36]) - LATENCY)) band_alt_mem[kept_alt++] = band_alt_mem[i];
    end
    if (kept != kept_alt) fail("the two outcomes hold different numbers of band beats in the window");
    band_len = kept;
    kept = 0;
    kept_alt = 0;
    for (int i = 0; i < seam_len; i++) begin
      if (in_window(int'(seam_mem[i][127:96]) - 1)) seam_mem[kept++] = seam_mem[i];
      if (in_window(int'(seam_alt_mem[i][127:96]) - 1)) seam_alt_mem[kept_alt++] = seam_alt_mem[i];
    end
    if (kept != kept_alt) fail("the two outcomes hold different numbers of seam records in the window");
    seam_len = kept;
    kept = 0;
    for (int i = 0; i < row_len; i++)
      if (row_time[i] >= stream_start_cycle && row_time[i] < stream_stop_cycle) row_time[kept++] = row_time[i];
    row_len = kept;
    if (row_len == 0) fail("no row in the window after the APPLY");

    last_expected = stream_stop_cycle;
    if (band_len > 0 && int'(band_mem[band_len - 1][63:36]) > last_expected) last_expected = band_mem[band_len - 1][63:36];
    if (seam_len > 0 && int'(seam_mem[seam_len - 1][127:96]) > last_expected) last_expected = seam_mem[seam_len - 1][127:96];
    if (row_time[row_len - 1] + LATENCY + BEATS > last_expected) last_expected = row_time[row_len - 1] + LATENCY + BEATS;
    $display("window from cycle %0d to %0d: APPLY at %0d, %0d rows, %0d band beats, %0d seam records",
             stream_start_cycle, stream_stop_cycle, apply_cycle, row_len, band_len, seam_len);
  endtask

  // APB MASTER
  typedef enum int {APB_WRITE, APB_READ, APB_IDLE, APB_RESET, APB_PIXEL_RESET} apb_kind_t;

  typedef struct {
    apb_kind_t kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    int expect_error;  // -1 for either
    int ticket;
  } apb_command_t;

  apb_command_t apb_queue [$];
  int apb_issued = 0;
  int apb_done = 0;
  logic [31:0] apb_result_data [256];
  logic apb_result_error [256];
  int apb_result_cycle [256];

  function automatic int apb_push(input apb_kind_t kind, input logic [11:0] addr, input logic [31:0] data,
                                  input logic [31:0] expect_data, input logic [31:0] expect_mask, input int expect_error);
    apb_command_t command;
    command.kind = kind;
    command.addr = addr;
    command.data = data;
    command.expect_data = expect_data;
    command.expect_mask = expect_mask;
    command.expect_error = expect_error;
    command.ticket = apb_issued;
    apb_queue.push_back(command);
    apb_issued++;
    return command.ticket;
  endfunction

  task automatic apb_wait(input int ticket);
    while (apb_done <= ticket) apb_edge();
  endtask

  task automatic apb_wait_all();
    while (apb_done < apb_issued) apb_edge();
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input int expect_error);
    apb_wait(apb_push(APB_WRITE, addr, data, '0, '0, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expect_data, input logic [31:0] expect_mask, input int expect_error);
    apb_wait(apb_push(APB_READ, addr, '0, expect_data, expect_mask, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    int ticket;
    ticket = apb_push(APB_READ, addr, '0, '0, '0, 0);
    apb_wait(ticket);
    data = apb_result_data[ticket % 256];
  endtask

  // Called right after a rising apb_clk edge. Returns right after the edge that ends the access phase.
  task automatic apb_transfer(input apb_command_t command);
    logic ready;
    logic [31:0] data;
    logic error;
    int waits;
    waits = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = command.kind == APB_WRITE;
    apb_paddr = command.addr;
    apb_pwdata = command.kind == APB_WRITE ? command.data : '0;
    apb_edge();
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      ready = apb_pready;
      data = apb_prdata;
      error = apb_pslverr;
      apb_edge();
      if (ready === 1'b1) break;
      if (ready !== 1'b0) fail($sformatf("apb_pready unknown in an access to %h", command.addr));
      waits++;
      if (waits > APB_WAIT_LIMIT) fail($sformatf("no apb_pready after %0d wait states at %h", waits, command.addr));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    apb_result_data[command.ticket % 256] = data;
    apb_result_error[command.ticket % 256] = error;
    apb_result_cycle[command.ticket % 256] = now_cycle();
    if (error !== 1'b0 && error !== 1'b1) fail($sformatf("apb_pslverr unknown at %h", command.addr));
    if (command.expect_error >= 0 && error !== command.expect_error[0])
      fail($sformatf("apb_pslverr %b at %s of %h, expected %0d", error, command.kind == APB_WRITE ? "a write" : "a read",
                     command.addr, command.expect_error));
    if (command.kind == APB_READ && ((data ^ command.expect_data) & command.expect_mask) !== '0)
      fail($sformatf("read %h from %h, expected %h under mask %h", data, command.addr, command.expect_data, command.expect_mask));
  endtask

  task automatic apb_master();
    apb_command_t command;
    forever begin
      apb_edge();
      while (apb_queue.size() != 0) begin
        command = apb_queue.pop_front();
        case (command.kind)
          APB_WRITE, APB_READ: apb_transfer(command);
          APB_IDLE: repeat (command.data) apb_edge();
          APB_RESET: begin
            apb_rst_n = 1'b0;
            repeat (command.data) apb_edge();
            apb_rst_n = 1'b1;
          end
          APB_PIXEL_RESET: begin
            pix_rst_n = 1'b0;
            pix_edge();
            repeat (command.data) pix_edge();
            pix_rst_n = 1'b1;
          end
        endcase
        apb_done++;
      end
    end
  endtask

  // OUTPUT MONITOR
  bit monitor_on = 1'b0;
  bit use_files = 1'b0;
  bit main_ok = 1'b0;
  bit alt_ok = 1'b0;
  string main_why = "";
  string alt_why = "";
  int band_index = 0;
  int band_alt_index = 0;
  int seam_index = 0;
  int seam_alt_index = 0;
  int band_row = 0;
  int seam_row = 0;
  int band_run = 0;
  int last_pix_reset = FAR_PAST;
  int latency_min = 0;
  int latency_max = 0;
  int seam_worst = 0;
  int row_pixels_min = 0;
  int row_pixels_max = 0;
  int band_rows_seen = 0;

  task automatic clear_monitor();
    band_index = 0;
    band_alt_index = 0;
    seam_index = 0;
    seam_alt_index = 0;
    band_row = 0;
    seam_row = 0;
    band_run = 0;
    last_pix_reset = FAR_PAST;
    main_why = "";
    alt_why = "";
  endtask

  // A falling edge at time 0, from the initial value, is not counted.
  always @(negedge pix_clk) begin
    if (pix_clock_running) edge_count = edge_count + 1;
    if (monitor_on) check_outputs(now_cycle());
  end

  task automatic check_outputs(input int cycle);
    if (pix_rst_n !== 1'b1) begin
      last_pix_reset = cycle;
      band_run = 0;
      if ({band_out_tvalid, band_out_tdata, band_out_tuser, band_out_tlast, seam_out_tvalid, seam_out_tdata, seam_out_tuser} !== '0)
        fail("band or seam output not 0 during a pixel reset");
      if (use_files) begin
        band_idle(cycle);
        seam_idle(cycle);
      end
      return;
    end
    check_band(cycle);
    check_seam(cycle);
  endtask

  task automatic check_band(input int cycle);
    if (band_out_tvalid === 1'b1) begin
      if ($isunknown({band_out_tdata, band_out_tuser, band_out_tlast})) fail("band output unknown while band_out_tvalid is 1");
      if (band_run == 0) band_row_start(cycle);
      band_run++;
      if (band_out_tuser[0] && band_run != 1) fail($sformatf("band_out_tuser[0] on beat %0d", band_run - 1));
      if (band_out_tlast) begin
        if (band_run != BEATS) fail($sformatf("band_out_tlast on beat %0d", band_run - 1));
        if (band_rows_seen == 0 || band_run < row_pixels_min) row_pixels_min = band_run;
        if (band_rows_seen == 0 || band_run > row_pixels_max) row_pixels_max = band_run;
        band_rows_seen++;
        band_run = 0;
      end else if (band_run == BEATS) fail("no band_out_tlast on beat 127");
      if (use_files) match_band(cycle);
    end else if (band_out_tvalid === 1'b0) begin
      if (band_run != 0) fail($sformatf("band row broken off after %0d beats", band_run));
      if ({band_out_tdata, band_out_tuser, band_out_tlast} !== '0) fail("band output not 0 while band_out_tvalid is 0");
      if (use_files) band_idle(cycle);
    end else fail("band_out_tvalid unknown");
  endtask

  task automatic check_seam(input int cycle);
    if (seam_out_tvalid === 1'b1) begin
      if ($isunknown({seam_out_tdata, seam_out_tuser})) fail("seam output unknown while seam_out_tvalid is 1");
      seam_record(cycle);
      if (use_files) match_seam(cycle);
    end else if (seam_out_tvalid === 1'b0) begin
      if ({seam_out_tdata, seam_out_tuser} !== '0) fail("seam output not 0 while seam_out_tvalid is 0");
      if (use_files) seam_idle(cycle);
    end else fail("seam_out_tvalid unknown");
  endtask

  // ROW LATENCY
  // Rows without output are allowed only when a pixel reset came after their row event.
  task automatic band_row_start(input int cycle);
    int latency;
    while (band_row < row_len && row_time[band_row] + LATENCY < cycle) begin
      if (last_pix_reset <= row_time[band_row]) fail($sformatf("no band row for the row event at cycle %0d", row_time[band_row]));
      band_row++;
    end
    if (band_row >= row_len) fail($sformatf("band row at cycle %0d without a row event", cycle));
    latency = cycle - row_time[band_row];
    if (latency != LATENCY)
      fail($sformatf("band row latency %0d for the row event at cycle %0d, expected %0d", latency, row_time[band_row], LATENCY));
    if (!use_files && band_out_tuser[0] !== row_first[band_row])
      fail($sformatf("band_out_tuser[0] %b on the row of the row event at cycle %0d", band_out_tuser[0], row_time[band_row]));
    if (band_row == 0 || latency < latency_min) latency_min = latency;
    if (band_row == 0 || latency > latency_max) latency_max = latency;
    band_row++;
  endtask

  task automatic seam_record(input int cycle);
    int latency;
    while (seam_row < row_len && row_time[seam_row] + SEAM_BOUND < cycle) begin
      if (last_pix_reset <= row_time[seam_row]) fail($sformatf("no seam record for the row event at cycle %0d", row_time[seam_row]));
      seam_row++;
    end
    if (seam_row >= row_len || row_time[seam_row] >= cycle) fail($sformatf("seam record at cycle %0d without a row event", cycle));
    latency = cycle - row_time[seam_row];
    if (!use_files) begin
      if (latency != SEAM_OFFSET) fail($sformatf("seam record latency %0d, expected %0d", latency, SEAM_OFFSET));
      if (seam_out_tuser !== row_first[seam_row]) fail($sformatf("seam_out_tuser %b, expected %b", seam_out_tuser, row_first[seam_row]));
      if (row_in_frame[seam_row] >= 0 && seam_out_tdata[52:43] !== row_in_frame[seam_row][9:0])
        fail($sformatf("seam row index %0d, expected %0d", seam_out_tdata[52:43], row_in_frame[seam_row]));
    end
    if (seam_row == 0 || latency > seam_worst) seam_worst = latency;
    seam_row++;
  endtask

  task automatic close_rows();
    for (; band_row < row_len; band_row++)
      if (last_pix_reset <= row_time[band_row]) fail($sformatf("no band row for the row event at cycle %0d", row_time[band_row]));
    for (; seam_row < row_len; seam_row++)
      if (last_pix_reset <= row_time[seam_row]) fail($sformatf("no seam record for the row event at cycle %0d", row_time[seam_row]));
  endtask

  // EXPECTED BEATS
  // With two allowed outcomes, each set keeps its own place, and a run fails once neither set fits.
  function automatic string band_text(input string what, input int cycle, input logic [63:0] expected);
    return $sformatf("%s band beat at cycle %0d: tdata %h tuser %b tlast %b, expected cycle %0d tdata %h tuser %b tlast %b",
                     what, cycle, band_out_tdata, band_out_tuser, band_out_tlast,
                     expected[63:36], expected[31:0], expected[34:32], expected[35]);
  endfunction

  function automatic string seam_text(input string what, input int cycle, input logic [127:0] expected);
    return $sformatf("%s seam record at cycle %0d: tdata %h tuser %b, expected cycle %0d tdata %h tuser %b",
                     what, cycle, seam_out_tdata, seam_out_tuser, expected[127:96], expected[63:0], expected[64]);
  endfunction

  function automatic bit band_fits(input logic [63:0] expected, input int cycle);
    return int'(expected[63:36]) == cycle && band_out_tdata === expected[31:0]
           && band_out_tuser === expected[34:32] && band_out_tlast === expected[35];
  endfunction

  function automatic bit seam_fits(input logic [127:0] expected, input int cycle);
    return int'(expected[127:96]) == cycle && seam_out_tdata === expected[63:0] && seam_out_tuser === expected[64];
  endfunction

  task automatic judge_sets();
    if (!main_ok && !alt_ok) fail(main_why);
  endtask

  task automatic match_band(input int cycle);
    if (main_ok) begin
      if (band_index < band_len && band_fits(band_mem[band_index], cycle)) band_index++;
      else begin
        main_ok = 1'b0;
        main_why = band_index < band_len ? band_text("wrong", cycle, band_mem[band_index]) : band_text("unexpected", cycle, '1);
      end
    end
    if (alt_ok) begin
      if (band_alt_index < band_len && band_fits(band_alt_mem[band_alt_index], cycle)) band_alt_index++;
      else begin
        alt_ok = 1'b0;
        alt_why = band_alt_index < band_len ? band_text("wrong", cycle, band_alt_mem[band_alt_index]) : band_text("unexpected", cycle, '1);
      end
    end
    judge_sets();
  endtask

  task automatic band_idle(input int cycle);
    if (main_ok && band_index < band_len && int'(band_mem[band_index][63:36]) <= cycle) begin
      main_ok = 1'b0;
      main_why = $sformatf("missing band beat %0d of cycle %0d", band_index, band_mem[band_index][63:36]);
    end
    if (alt_ok && band_alt_index < band_len && int'(band_alt_mem[band_alt_index][63:36]) <= cycle) begin
      alt_ok = 1'b0;
      alt_why = $sformatf("missing band beat %0d of cycle %0d", band_alt_index, band_alt_mem[band_alt_index][63:36]);
    end
    judge_sets();
  endtask

  task automatic match_seam(input int cycle);
    if (main_ok) begin
      if (seam_index < seam_len && seam_fits(seam_mem[seam_index], cycle)) seam_index++;
      else begin
        main_ok = 1'b0;
        main_why = seam_index < seam_len ? seam_text("wrong", cycle, seam_mem[seam_index]) : seam_text("unexpected", cycle, '1);
      end
    end
    if (alt_ok) begin
      if (seam_alt_index < seam_len && seam_fits(seam_alt_mem[seam_alt_index], cycle)) seam_alt_index++;
      else begin
        alt_ok = 1'b0;
        alt_why = seam_alt_index < seam_len ? seam_text("wrong", cycle, seam_alt_mem[seam_alt_index]) : seam_text("unexpected", cycle, '1);
      end
    end
    judge_sets();
  endtask

  task automatic seam_idle(input int cycle);
    if (main_ok && seam_index < seam_len && int'(seam_mem[seam_index][127:96]) <= cycle) begin
      main_ok = 1'b0;
      main_why = $sformatf("missing seam record %0d of cycle %0d", seam_index, seam_mem[seam_index][127:96]);
    end
    if (alt_ok && seam_alt_index < seam_len && int'(seam_alt_mem[seam_alt_index][127:96]) <= cycle) begin
      alt_ok = 1'b0;
      alt_why = $sformatf("missing seam record %0d of cycle %0d", seam_alt_index, seam_alt_mem[seam_alt_index][127:96]);
    end
    judge_sets();
  endtask

  // PIXEL DRIVE
  task automatic drive_pixel(input logic valid, input logic [15:0] data, input logic sof, input logic last);
    pix_in_tvalid = valid;
    pix_in_tdata = data;
    pix_in_tuser = sof;
    pix_in_tlast = last;
  endtask

  task automatic wait_cycle(input int cycle);
    while (now_cycle() < cycle) pix_edge();
  endtask

  // Hooks of the reset runs: an APB reset after the stream's APPLY write, at this apb_clk offset.
  int apply_reset_offset = -1;

  // part of the stream that is played, by word and by stream cycle
  int stream_start_index = 0;
  int stream_start_cycle = 0;
  int stream_stop_cycle = 32'h7FFF_FFFF;

  task automatic drive_stream();
    logic [31:0] word;
    int index;
    index = stream_start_index;
    pix_edge();
    stream_base = edge_count + 1 - stream_start_cycle;
    monitor_on = 1'b1;
    while (index < stream_len && now_cycle() + 1 < stream_stop_cycle) begin
      word = stream_mem[index];
      case (word[31:28])
        4'h0: begin
          drive_pixel(1'b0, '0, 1'b0, 1'b0);
          repeat (word[27:0]) pix_edge();
        end
        4'h1: begin
          drive_pixel(1'b1, word[15:0], word[16], word[17]);
          pix_edge();
        end
        4'h2: begin
          index++;
          void'(apb_push(APB_WRITE, word[11:0], stream_mem[index], '0, '0, -1));
          if (apply_reset_offset >= 0 && word[11:0] == ADDR_CTRL && stream_mem[index][0]) begin
            void'(apb_push(APB_IDLE, '0, apply_reset_offset, '0, '0, -1));
            void'(apb_push(APB_RESET, '0, 4, '0, '0, -1));
            void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
            void'(apb_push(APB_READ, ADDR_STATUS, '0, '0, PENDING | CLEARING, 0));
          end
        end
        4'h3: begin
          drive_pixel(1'b0, '0, 1'b0, 1'b0);
          pix_rst_n = 1'b0;
          void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
          repeat (word[27:0]) pix_edge();
          pix_rst_n = 1'b1;
          void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
        end
        4'h4: fork
          automatic int cycles = word[27:0];
          live_reset(cycles);
        join_none
        4'hF: break;
        default: fail($sformatf("stream word %0d has the unknown operation %h", index, word));
      endcase
      index++;
    end
    drive_pixel(1'b0, '0, 1'b0, 1'b0);
  endtask

  // The west port keeps its stream while pix_rst_n is low.
  task automatic live_reset(input int cycles);
    pix_rst_n = 1'b0;
    void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
    repeat (cycles) pix_edge();
    pix_rst_n = 1'b1;
    void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
  endtask

  task automatic play_case(input bit with_alt);
    use_files = 1'b1;
    main_ok = 1'b1;
    alt_ok = with_alt;
    clear_monitor();
    watchdog_limit = edge_count + last_expected + 20000;
    drive_stream();
    wait_cycle(last_expected + 64);
    apb_wait_all();
    monitor_on = 1'b0;
    close_rows();
    if (main_ok && (band_index != band_len || seam_index != seam_len)) begin
      main_ok = 1'b0;
      main_why = "beats left over at the end";
    end
    if (alt_ok && (band_alt_index != band_len || seam_alt_index != seam_len)) begin
      alt_ok = 1'b0;
      alt_why = "beats left over at the end";
    end
    judge_sets();
    apb_check(ADDR_ERROR, errors_expected, ALL_BITS, 0);
  endtask

  task automatic run_case(input string name, input bit with_alt);
    reset_domains(8, 5);
    load_case(name, with_alt);
    play_case(with_alt);
    if (with_alt) $display("case %s matched %s", name, main_ok ? string'("band.hex") : string'("band_alt.hex"));
  endtask

  // RESETS
  task automatic reset_domains(input int pix_cycles, input int apb_cycles);
    monitor_on = 1'b0;
    apb_wait_all();
    pix_edge();
    drive_pixel(1'b0, '0, 1'b0, 1'b0);
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (pix_cycles) pix_edge();
        pix_rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) apb_edge();
        apb_rst_n = 1'b1;
      end
    join
    repeat (8) apb_edge();
  endtask

  task automatic pixel_reset(input int cycles);
    pix_edge();
    drive_pixel(1'b0, '0, 1'b0, 1'b0);
    pix_rst_n = 1'b0;
    repeat (cycles) pix_edge();
    pix_rst_n = 1'b1;
  endtask

  // DIRECTED ROWS
  // Rows built by the bench itself, with the outcome that the input rules give them.
  int frame_row = 0;

  task automatic send_pixel(input logic [15:0] data, input bit sof, input bit last, output int cycle);
    cycle = now_cycle() + 1;
    drive_pixel(1'b1, data, sof, last);
    pix_edge();
  endtask

  task automatic send_idle(input int cycles);
    drive_pixel(1'b0, '0, 1'b0, 1'b0);
    repeat (cycles) pix_edge();
  endtask

  function automatic logic [15:0] plate_pixel(input int x);
    return (x >= 600 && x < 640) ? 16'd1400 : 16'd3000 + 16'(x % 23);
  endfunction

  // Pixels first to last of a line; tlast on pixel last_at, tuser on pixel sof_at, no pixel at gap_at.
  task automatic send_pixels(input int count, input int sof_at, input int last_at, input int gap_at, output int last_cycle);
    int cycle;
    last_cycle = -1;
    for (int x = 0; x < count; x++) begin
      if (x == gap_at) send_idle(1);
      send_pixel(plate_pixel(x), x == sof_at, x == last_at, cycle);
      if (x == last_at) last_cycle = cycle;
    end
    drive_pixel(1'b0, '0, 1'b0, 1'b0);
  endtask

  task automatic note_row(input int cycle, input bit first);
    if (first) frame_row = 0;
    row_time[row_len] = cycle;
    row_first[row_len] = first;
    row_in_frame[row_len] = frame_row;
    row_len++;
    frame_row++;
  endtask

  task automatic send_row(input bit first);
    int cycle;
    send_pixels(LINE_PIXELS, first ? 0 : -1, LINE_PIXELS - 1, -1, cycle);
    note_row(cycle, first);
    send_idle(40);
  endtask

  task automatic send_frame(input int rows);
    for (int row = 0; row < rows; row++) send_row(row == 0);
  endtask

  // waits until every directed row has left the east port
  task automatic drain_rows();
    if (row_len > 0) wait_cycle(row_time[row_len - 1] + LATENCY + BEATS + 8);
  endtask

  task automatic start_directed();
    use_files = 1'b0;
    main_ok = 1'b0;
    alt_ok = 1'b0;
    row_len = 0;
    clear_monitor();
    pix_edge();
    stream_base = edge_count + 1;
    monitor_on = 1'b1;
  endtask

  // STAGED REGISTERS
  function automatic logic [11:0] staged_addr(input int i);
    return i < 5 ? ADDR_FLOOR + 12'(4 * i) : ADDR_MATRIX + 12'(4 * (i - 5));
  endfunction

  function automatic logic [31:0] staged_read(input int i, input logic [31:0] written);
    case (i)
      0, 1, 3: return written & 32'h0000_FFFF;
      2: return written & 32'h0003_FFFF;
      4: return written & 32'h0000_0077;
      default: return {{14{written[17]}}, written[17:0]};
    endcase
  endfunction

  function automatic logic [31:0] staged_reset(input int i);
    case (i)
      0: return 32'h0000_0100;
      1: return 32'h0000_2080;
      2: return 32'h0000_A000;
      3: return 32'h0000_4020;
      4: return 32'h0000_0052;
      default: return DEFAULT_MATRIX[i - 5];
    endcase
  endfunction

  task automatic check_staged_reset();
    for (int i = 0; i < STAGED_COUNT; i++) apb_check(staged_addr(i), staged_reset(i), ALL_BITS, 0);
  endtask

  task automatic write_staged_reset();
    for (int i = 0; i < STAGED_COUNT; i++) apb_write(staged_addr(i), staged_reset(i), 0);
  endtask

  // polls STATUS until it equals the value, and fails after the given number of reads
  task automatic wait_status(input logic [31:0] value, input int reads);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status === value) return;
    end
    fail($sformatf("STATUS %h after %0d reads, expected %h", status, reads, value));
  endtask

  // polls STATUS until the bits under the mask are 0
  task automatic wait_status_clear(input logic [31:0] mask, input int reads, output logic [31:0] status);
    for (int i = 0; i < reads; i++) begin
      apb_read(ADDR_STATUS, status);
      if ((status & mask) === '0) return;
    end
    fail($sformatf("STATUS %h after %0d reads, expected %h clear", status, reads, mask));
  endtask

  // STATUS must hold the value until the cycle, then reach the final value before the limit
  task automatic status_until(input logic [31:0] value, input int until_cycle, input logic [31:0] final_value, input int limit_cycle);
    logic [31:0] status;
    while (now_cycle() < until_cycle) begin
      apb_read(ADDR_STATUS, status);
      if (status !== value && now_cycle() < until_cycle)
        fail($sformatf("STATUS %h at cycle %0d, expected %h until cycle %0d", status, now_cycle(), value, until_cycle));
    end
    do begin
      apb_read(ADDR_STATUS, status);
      if (now_cycle() > limit_cycle) fail($sformatf("STATUS %h at cycle %0d, expected %h by cycle %0d", status, now_cycle(), final_value, limit_cycle));
    end while (status !== final_value);
  endtask

  // TESTS
  task automatic test_apb_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    int first_row;
    int cycle;
    logic [11:0] unmapped [$];

    reset_domains(8, 5);
    start_directed();
    watchdog_limit = edge_count + 120000;
    repeat (10) apb_edge();

    // reset values
    apb_check(ADDR_ID, ID_VALUE, ALL_BITS, 0);
    apb_check(ADDR_CTRL, '0, ALL_BITS, 0);
    apb_check(ADDR_STATUS, DEFAULTS, ALL_BITS, 0);
    apb_check(ADDR_ERROR, '0, ALL_BITS, 0);
    check_staged_reset();

    // unmapped and unaligned addresses
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h100,
                 12'h400, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h007, 12'h011, 12'h016, 12'h01B, 12'h042, 12'h07F};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], '0, ALL_BITS, 1);
      apb_write(unmapped[i], ALL_BITS, 1);
    end
    check_staged_reset();
    apb_write(ADDR_ID, 32'h0, -1);
    apb_write(ADDR_STATUS, ALL_BITS, -1);
    apb_check(ADDR_ID, ID_VALUE, ALL_BITS, 0);
    apb_check(ADDR_STATUS, DEFAULTS, ALL_BITS, 0);

    // staged registers, every bit both ways and a distinct value each
    for (int i = 0; i < STAGED_COUNT; i++) begin
      apb_write(staged_addr(i), ALL_BITS, 0);
      apb_check(staged_addr(i), staged_read(i, ALL_BITS), ALL_BITS, 0);
      apb_write(staged_addr(i), '0, 0);
      apb_check(staged_addr(i), '0, ALL_BITS, 0);
    end
    for (int i = 0; i < STAGED_COUNT; i++) begin
      pattern = 32'hA5C3_0000 ^ (32'h0001_3579 * (i + 1)) ^ (i % 2 == 1 ? 32'h0002_0000 : 32'h0);
      apb_write(staged_addr(i), pattern, 0);
    end
    for (int i = 0; i < STAGED_COUNT; i++) begin
      pattern = 32'hA5C3_0000 ^ (32'h0001_3579 * (i + 1)) ^ (i % 2 == 1 ? 32'h0002_0000 : 32'h0);
      apb_check(staged_addr(i), staged_read(i, pattern), ALL_BITS, 0);
    end
    apb_check(ADDR_CTRL, '0, ALL_BITS, 0);
    apb_check(ADDR_STATUS, DEFAULTS, ALL_BITS, 0);

    // first apply goes to the holding copy at once
    write_staged_reset();
    apb_write(ADDR_THRESH, 32'h0000_3010, 0);
    apb_write(ADDR_CTRL, 32'h1, 0);
    apb_check(ADDR_CTRL, '0, ALL_BITS, 0);
    wait_status(LOADING | DEFAULTS, 20);

    // second apply waits for the holding copy, and freezes the staged set
    apb_write(ADDR_FLOOR, 32'h0000_0200, 0);
    apb_write(ADDR_CTRL, 32'h1, 0);
    apb_check(ADDR_STATUS, PENDING | LOADING | DEFAULTS, ALL_BITS, 0);
    for (int i = 0; i < STAGED_COUNT; i++) begin
      apb_read(staged_addr(i), value);
      apb_write(staged_addr(i), ~value, 1);
      apb_check(staged_addr(i), value, ALL_BITS, 0);
    end
    apb_write(ADDR_CTRL, 32'h1, 1);
    apb_check(ADDR_STATUS, PENDING | LOADING | DEFAULTS, ALL_BITS, 0);

    // a frame loads the first set, then the second set moves into the holding copy
    first_row = row_len;
    fork
      send_frame(2);
    join_none
    wait_cycle(now_cycle() + 2);
    status_until(PENDING | LOADING | DEFAULTS, now_cycle() + LINE_PIXELS + 6400, LOADING, now_cycle() + LINE_PIXELS + LATENCY + 400);
    if (row_time[first_row] + LATENCY - 200 > now_cycle()) fail("the first set was loaded before its first row left");
    apb_write(ADDR_FLOOR, 32'h0000_0180, 0);
    apb_check(ADDR_FLOOR, 32'h0000_0180, ALL_BITS, 0);
    drain_rows();

    first_row = row_len;
    fork
      send_frame(2);
    join_none
    wait_cycle(now_cycle() + 2);
    status_until(LOADING, now_cycle() + LINE_PIXELS + 6400, '0, now_cycle() + LINE_PIXELS + LATENCY + 400);
    if (row_time[first_row] + LATENCY - 200 > now_cycle()) fail("the second set was loaded before its first row left");
    drain_rows();

    // one error of each rule, each starting its own frame
    pix_edge();
    send_pixels(100, 0, 99, -1, cycle);
    send_idle(40);
    send_pixels(LINE_PIXELS, 0, -1, -1, cycle);
    send_idle(40);
    send_pixels(LINE_PIXELS, 0, LINE_PIXELS - 1, 500, cycle);
    send_idle(40);
    send_pixels(300, 0, -1, -1, cycle);
    send_pixels(LINE_PIXELS, 0, LINE_PIXELS - 1, -1, cycle);
    note_row(cycle, 1'b1);
    send_idle(40);
    send_pixels(LINE_PIXELS, 0, LINE_PIXELS - 1, -1, cycle);
    note_row(cycle, 1'b1);
    send_idle(20);
    send_pixels(LINE_PIXELS, -1, LINE_PIXELS - 1, -1, cycle);
    send_idle(40);
    send_pixels(LINE_PIXELS, 0, LINE_PIXELS - 1, -1, cycle);
    note_row(cycle, 1'b1);
    send_idle(700);
    send_pixels(LINE_PIXELS, -1, LINE_PIXELS - 1, -1, cycle);
    send_idle(40);
    repeat (10) apb_edge();
    apb_check(ADDR_ERROR, 32'h3F, ALL_BITS, 0);

    // W1C, and a write while CLEARING changes nothing
    apb_write(ADDR_ERROR, 32'h0, 0);
    wait_status('0, 20);
    apb_check(ADDR_ERROR, 32'h3F, ALL_BITS, 0);
    void'(apb_push(APB_WRITE, ADDR_ERROR, 32'h1, '0, '0, 0));
    void'(apb_push(APB_WRITE, ADDR_ERROR, 32'h2, '0, '0, 1));
    void'(apb_push(APB_READ, ADDR_STATUS, '0, CLEARING, CLEARING, 0));
    apb_wait_all();
    wait_status('0, 20);
    apb_check(ADDR_ERROR, 32'h3E, ALL_BITS, 0);
    for (int bit_index = 1; bit_index < 6; bit_index++) begin
      void'(apb_push(APB_WRITE, ADDR_ERROR, 32'h1 << bit_index, '0, '0, 0));
      void'(apb_push(APB_READ, ADDR_STATUS, '0, CLEARING, CLEARING, 0));
      apb_wait_all();
      wait_status('0, 20);
      apb_check(ADDR_ERROR, 32'h3F & ~((32'h2 << bit_index) - 32'h1), ALL_BITS, 0);
    end
    drain_rows();

    // a pixel reset drops the set in the holding copy, takes the pending one and clears the errors
    apb_write(ADDR_CTRL, 32'h1, 0);
    wait_status(LOADING, 20);
    apb_write(ADDR_CTRL, 32'h1, 0);
    apb_check(ADDR_STATUS, PENDING | LOADING, ALL_BITS, 0);
    pix_edge();
    send_pixels(100, 0, 99, -1, cycle);
    send_idle(10);
    repeat (10) apb_edge();
    apb_check(ADDR_ERROR, 32'h1, ALL_BITS, 0);
    pixel_reset(4);
    apb_check(ADDR_ID, ID_VALUE, ALL_BITS, 0);
    wait_status(LOADING | DEFAULTS, 20);
    apb_check(ADDR_ERROR, '0, ALL_BITS, 0);
    first_row = row_len;
    fork
      send_frame(1);
    join_none
    wait_cycle(now_cycle() + 2);
    status_until(LOADING | DEFAULTS, now_cycle() + LINE_PIXELS + 6400, '0, now_cycle() + LINE_PIXELS + LATENCY + 400);
    drain_rows();
    wait_cycle(now_cycle() + 64);
    monitor_on = 1'b0;
    close_rows();
  endtask

  // a short line in a frame of its own sets SHORT_LINE
  task automatic make_error();
    int cycle;
    pix_edge();
    send_pixels(100, 0, 99, -1, cycle);
    send_idle(40);
    repeat (6) apb_edge();
    apb_check(ADDR_ERROR, 32'h1, ALL_BITS, 0);
  endtask

  task automatic clear_error();
    logic [31:0] status;
    apb_write(ADDR_ERROR, 32'h1, 0);
    wait_status_clear(CLEARING, 20, status);
    apb_check(ADDR_ERROR, '0, ALL_BITS, 0);
  endtask

  // After an apply cut by a reset the set is either lost or loaded by the next frame.
  task automatic settle_apply();
    logic [31:0] status;
    wait_status_clear(PENDING, 30, status);
    if (status !== DEFAULTS && status !== (DEFAULTS | LOADING)) fail($sformatf("STATUS %h after an apply cut by a reset", status));
    $display("apply cut by a reset at cycle %0d: set %s", now_cycle(), status == DEFAULTS ? string'("lost") : string'("taken"));
    send_frame(1);
    drain_rows();
    repeat (6) apb_edge();
    apb_check(ADDR_STATUS, status == DEFAULTS ? DEFAULTS : '0, ALL_BITS, 0);
    pixel_reset(4);
    wait_status(DEFAULTS, 20);
  endtask

  // Resets of either domain at each apb_clk cycle of the error clear and apply handshakes.
  task automatic test_reset_handshake();
    logic [31:0] value;
    reset_domains(8, 5);
    start_directed();
    watchdog_limit = edge_count + 400000;
    repeat (10) apb_edge();
    for (int offset = 0; offset < 8; offset++) begin
      // error clear and APB reset
      make_error();
      void'(apb_push(APB_WRITE, ADDR_ERROR, 32'h1, '0, '0, 0));
      void'(apb_push(APB_IDLE, '0, offset, '0, '0, -1));
      void'(apb_push(APB_RESET, '0, 4, '0, '0, -1));
      void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
      void'(apb_push(APB_READ, ADDR_STATUS, '0, '0, PENDING | CLEARING, 0));
      apb_wait_all();
      repeat (6) apb_edge();
      apb_read(ADDR_ERROR, value);
      if ((value & ~32'h1) !== '0) fail($sformatf("ERROR %h after a clear cut by an APB reset", value));
      $display("clear cut by an APB reset %0d apb_clk cycles after the write: bit %s", offset, value[0] ? string'("kept") : string'("cleared"));
      if (value[0]) clear_error();
      make_error();
      clear_error();

      // error clear and pixel reset
      make_error();
      void'(apb_push(APB_WRITE, ADDR_ERROR, 32'h1, '0, '0, 0));
      void'(apb_push(APB_IDLE, '0, offset, '0, '0, -1));
      void'(apb_push(APB_PIXEL_RESET, '0, 4, '0, '0, -1));
      void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
      apb_wait_all();
      wait_status_clear(CLEARING, 20, value);
      repeat (6) apb_edge();
      apb_check(ADDR_ERROR, '0, ALL_BITS, 0);
      make_error();
      clear_error();

      // apply and APB reset
      wait_status(DEFAULTS, 20);
      void'(apb_push(APB_WRITE, ADDR_CTRL, 32'h1, '0, '0, 0));
      void'(apb_push(APB_IDLE, '0, offset, '0, '0, -1));
      void'(apb_push(APB_RESET, '0, 4, '0, '0, -1));
      void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
      apb_wait_all();
      settle_apply();

      // apply and pixel reset
      void'(apb_push(APB_WRITE, ADDR_CTRL, 32'h1, '0, '0, 0));
      void'(apb_push(APB_IDLE, '0, offset, '0, '0, -1));
      void'(apb_push(APB_PIXEL_RESET, '0, 4, '0, '0, -1));
      void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
      apb_wait_all();
      settle_apply();
    end
    wait_cycle(now_cycle() + 64);
    monitor_on = 1'b0;
    close_rows();
  endtask

  task automatic test_reset_apb();
    int trigger;
    reset_domains(8, 5);
    load_case("reset_base", 1'b0);

    // APB reset alone in mid-traffic
    trigger = stream_cycles / 3;
    fork
      begin
        wait_cycle(trigger);
        void'(apb_push(APB_WRITE, ADDR_FLOOR, 32'h0000_1234, '0, '0, 0));
        void'(apb_push(APB_READ, ADDR_FLOOR, '0, 32'h0000_1234, ALL_BITS, 0));
        void'(apb_push(APB_RESET, '0, 4, '0, '0, -1));
        void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
        void'(apb_push(APB_READ, ADDR_FLOOR, '0, 32'h0000_0100, ALL_BITS, 0));
        void'(apb_push(APB_READ, ADDR_STATUS, '0, '0, PENDING | CLEARING, 0));
      end
    join_none
    play_case(1'b0);

    // APB reset at each offset after an APPLY that races a start of frame
    load_case("apply_race", 1'b1);
    window_after_apply();
    for (int offset = 0; offset < 8; offset++) begin
      reset_domains(8, 5);
      apply_reset_offset = offset;
      play_case(1'b1);
      apply_reset_offset = -1;
      $display("APB reset %0d apb_clk cycles after APPLY: the frame matched %s", offset, main_ok ? string'("band.hex") : string'("band_alt.hex"));
    end

    check_flags_after_apb_reset();
  endtask

  // An APB reset, then a read whose setup phase is sampled at apb_clk edge e + idle, where e is the
  // first edge that samples apb_rst_n high.
  task automatic read_after_apb_reset(input logic [11:0] addr, input int idle, input logic [31:0] expected);
    int ticket;
    void'(apb_push(APB_RESET, '0, 4, '0, '0, -1));
    void'(apb_push(APB_IDLE, '0, idle, '0, '0, -1));
    ticket = apb_push(APB_READ, addr, '0, '0, '0, 0);
    apb_wait(ticket);
    if (apb_result_data[ticket % 256] !== expected)
      fail($sformatf("read %h from %h set up at edge e + %0d after an APB reset, expected %h",
                     apb_result_data[ticket % 256], addr, idle, expected));
  endtask

  // ERROR and the LOADING and DEFAULTS bits read their reset values up to a setup phase at e + 3
  // and the pixel domain's flags from e + 4 on.
  task automatic check_flags_after_apb_reset();
    reset_domains(8, 5);
    start_directed();
    watchdog_limit = edge_count + 60000;
    repeat (10) apb_edge();

    // one set loaded, the next one in the holding copy, SHORT_LINE set
    apb_write(ADDR_CTRL, 32'h1, 0);
    wait_status(LOADING | DEFAULTS, 20);
    send_frame(1);
    drain_rows();
    wait_status('0, 20);
    apb_write(ADDR_CTRL, 32'h1, 0);
    wait_status(LOADING, 20);
    make_error();

    for (int idle = 0; idle <= 6; idle++) begin
      read_after_apb_reset(ADDR_ERROR, idle, idle <= 3 ? '0 : 32'h1);
      read_after_apb_reset(ADDR_STATUS, idle, idle <= 3 ? DEFAULTS : LOADING);
    end
    wait_cycle(now_cycle() + 64);
    monitor_on = 1'b0;
    close_rows();
  endtask

  task automatic test_reset_both();
    load_case("reset_base", 1'b0);

    // random inputs with no reset
    fork
      repeat (400) begin
        pix_edge();
        pix_in_tvalid = random_word() % 8 != 0;
        pix_in_tdata = 16'(random_word());
        pix_in_tuser = random_word() % 64 == 0;
        pix_in_tlast = random_word() % 64 == 0;
      end
      repeat (140) begin
        apb_edge();
        apb_psel = random_word() % 2 == 0;
        apb_penable = random_word() % 2 == 0;
        apb_pwrite = random_word() % 2 == 0;
        apb_paddr = 12'(random_word() % 48) << 2;
        apb_pwdata = random_word();
      end
    join

    // both resets at their minimum length
    pix_edge();
    drive_pixel(1'b0, '0, 1'b0, 1'b0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (4) pix_edge();
        pix_rst_n = 1'b1;
        void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
      end
      begin
        #80;
        apb_rst_n = 1'b1;
        void'(apb_push(APB_READ, ADDR_ID, '0, ID_VALUE, ALL_BITS, 0));
      end
    join
    apb_wait_all();
    repeat (4) apb_edge();
    apb_check(ADDR_STATUS, DEFAULTS, ALL_BITS, 0);
    apb_check(ADDR_ERROR, '0, ALL_BITS, 0);
    check_staged_reset();
    play_case(1'b0);
  endtask

  // WATCHDOG
  task automatic watchdog();
    forever begin
      @(posedge pix_clk);
      if (edge_count > watchdog_limit) fail("watchdog: the run made no progress");
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 32'h1;
    pix_high_ps = int'(period_ns * 1000.0) / 2;
    pix_low_ps = int'(period_ns * 1000.0) - pix_high_ps;
    apb_phase_ps = 1100 + 1000 * (random_word() % 17) + 37;

    // The resets start inactive so that asserting them is an edge. A reset held low from time 0
    // never reaches a register whose gated clock does not run.
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    fork
      forever begin
        #(pix_low_ps / 1000.0) pix_clk = 1'b1;
        pix_clock_running = 1'b1;
        #(pix_high_ps / 1000.0) pix_clk = 1'b0;
      end
      begin
        #(apb_phase_ps / 1000.0);
        forever begin
          #10 apb_clk = 1'b1;
          #10 apb_clk = 1'b0;
        end
      end
      apb_master();
      watchdog();
    join_none

    case (test_name)
      "workload": begin
        run_case("workload", 1'b0);
        $display("FIGURE band_pixels_per_line %0d", row_pixels_min);
        $display("FIGURE tracker_update_cycles %0d", seam_worst);
        $display("FIGURE output_latency_min_cycles %0d", latency_min);
        $display("FIGURE output_latency_max_cycles %0d", latency_max);
        if (row_pixels_min != row_pixels_max) fail("band rows of different lengths");
      end
      "seam_edges", "config", "input_errors", "periods", "vblank", "reset_pix": run_case(test_name, 1'b0);
      "apply_race": run_case("apply_race", 1'b1);
      // The idle and the streaming pixel reset share one run, because the sign-off bench takes twelve runs at most.
      "reset_live": begin
        run_case("reset_pix", 1'b0);
        run_case("reset_live", 1'b0);
      end
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "apb_regs": test_apb_regs();
      "reset_handshake": test_reset_handshake();
      default: fail({"unknown test ", test_name});
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
