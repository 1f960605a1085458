// West port registers, line checks and the row event.
module wdf_input (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pix_in_tvalid,
  input  logic [15:0] pix_in_tdata,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  output logic        px_valid,
  output logic [15:0] px_data,
  output logic [10:0] px_x,
  output logic        px_sof,
  output logic        px_parity,
  output logic        row_event,
  output logic        row_first,
  output logic [9:0]  row_index,
  output logic [3:0]  row_count,
  output logic [3:0]  frame_id,
  output logic [5:0]  error_event
);

  localparam logic [10:0] LAST_INDEX = 11'd1279;
  localparam logic [5:0]  BLANK_MIN  = 6'd33;
  localparam logic [10:0] PERIOD_MAX = 11'd1948;

  // PORT REGISTERS
  logic        port_valid_q;
  logic [15:0] port_data_q;
  logic        port_user_q;
  logic        port_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_data_q  <= '0;
      port_user_q  <= 1'b0;
      port_last_q  <= 1'b0;
    end else begin
      port_valid_q <= pix_in_tvalid;
      port_data_q  <= pix_in_tdata;
      port_user_q  <= pix_in_tuser;
      port_last_q  <= pix_in_tlast;
    end
  end

  // LINE STATE
  logic        line_open_q;    // inside a line that has passed every check so far
  logic        discard_q;      // lines are dropped up to the next start of frame
  logic        frame_line_q;   // the open line started a frame
  logic [10:0] next_x_q;
  logic [5:0]  blank_q;        // cycles since the last pixel with tlast, saturating
  logic [10:0] period_q;       // cycles since the last accepted row event, saturating

  // LINE CHECKS
  logic        line_start;
  logic        line_active;
  logic        frame_line;
  logic [10:0] pixel_x;
  logic        last_index;
  logic        short_error;
  logic        long_error;
  logic        gap_error;
  logic        sof_error;
  logic        blank_error;
  logic        period_error;
  logic        line_error;
  logic        row_accept;

  always_comb begin
    line_start   = port_valid_q && (port_user_q || (!discard_q && !line_open_q));
    blank_error  = line_start && (blank_q < BLANK_MIN);
    sof_error    = port_valid_q && port_user_q && line_open_q;
    gap_error    = !port_valid_q && line_open_q;
    line_active  = line_start ? !blank_error : (port_valid_q && line_open_q);
    frame_line   = line_start ? port_user_q : frame_line_q;
    pixel_x      = line_start ? 11'd0 : next_x_q;
    last_index   = (pixel_x == LAST_INDEX);
    period_error = line_active && !frame_line && (period_q > PERIOD_MAX);
    short_error  = line_active && !period_error && port_last_q && !last_index;
    long_error   = line_active && !period_error && !port_last_q && last_index;
    row_accept   = line_active && !period_error && port_last_q && last_index;
    line_error   = blank_error || short_error || long_error || period_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open_q  <= 1'b0;
      discard_q    <= 1'b1;
      frame_line_q <= 1'b0;
      next_x_q     <= '0;
    end else begin
      line_open_q <= line_active && !line_error && !port_last_q && !last_index;
      if (gap_error || line_error) begin
        discard_q <= 1'b1;
      end else if (line_start) begin
        discard_q <= 1'b0;
      end
      if (line_start) begin
        frame_line_q <= port_user_q;
      end
      if (line_active) begin
        next_x_q <= pixel_x + 11'd1;
      end
    end
  end

  // BLANKING AND PERIOD COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_q  <= '1;
      period_q <= '1;
    end else begin
      if (port_valid_q && port_last_q) begin
        blank_q <= 6'd1;
      end else if (blank_q != '1) begin
        blank_q <= blank_q + 6'd1;
      end
      if (row_accept) begin
        period_q <= 11'd1;
      end else if (period_q != '1) begin
        period_q <= period_q + 11'd1;
      end
    end
  end

  // PIXEL STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid  <= 1'b0;
      px_data   <= '0;
      px_x      <= '0;
      px_sof    <= 1'b0;
      px_parity <= 1'b0;
    end else begin
      px_valid  <= line_active;
      px_data   <= port_data_q;
      px_x      <= pixel_x;
      px_sof    <= line_active && line_start && port_user_q;
      px_parity <= ~row_count[0];
    end
  end

  // ROW EVENT
  // The counters hold the values of the last accepted row, so the first row
  // after reset gets row count 0 and frame number 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_event <= 1'b0;
      row_first <= 1'b0;
      row_index <= '0;
      row_count <= '1;
      frame_id  <= '0;
    end else begin
      row_event <= row_accept;
      if (row_accept) begin
        row_first <= frame_line;
        row_index <= frame_line ? 10'd0 : row_index + 10'd1;
        row_count <= row_count + 4'd1;
        if (frame_line) begin
          frame_id <= frame_id + 4'd1;
        end
      end
    end
  end

  // ERROR EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_event <= '0;
    end else begin
      error_event <= {period_error, blank_error, sof_error, gap_error, long_error, short_error};
    end
  end

endmodule
