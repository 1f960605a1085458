// Linear indication detector with short and long leaky column averages.
module wdf_linear (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         out_start,
  input  logic         out_first,
  input  logic [2:0]   out_slot,
  input  logic         column_read,
  input  logic [6:0]   column_index,
  input  logic         detect_valid,
  input  logic [7:0]   detect_column,
  input  logic [127:0] detect_residual,
  input  logic [2:0]   active_short_shift,
  input  logic [2:0]   active_long_shift,
  input  logic [7:0]   active_lin_thr,
  output logic         linear_valid,
  output logic [7:0]   linear_score,
  output logic         linear_flag,
  output logic [15:0]  linear_residual
);

  // CLOCK GATE
  logic linear_active_q;
  logic linear_enable;
  logic linear_clk;

  assign linear_enable = out_start | column_read | linear_active_q;

  wdf_clock_gate u_linear_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (linear_enable),
    .test_enable (scan_en),
    .gclk        (linear_clk)
  );

  // ROW SETTINGS AND AVERAGE READ
  // On a frame's first row the stored averages are replaced, so they are
  // not read at all.
  logic       row_first_q;
  logic [2:0] centre_slot_q;
  logic       average_read_q;
  logic [6:0] average_address_q;

  always_ff @(posedge linear_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_first_q <= 1'b0;
      centre_slot_q <= '0;
      average_read_q <= 1'b0;
      average_address_q <= '0;
    end else begin
      if (out_start) begin
        row_first_q <= out_first;
        centre_slot_q <= out_slot;
      end
      average_read_q <= column_read && !row_first_q;
      average_address_q <= column_index;
    end
  end

  // COLUMN AVERAGES MEMORY
  logic        write_q;
  logic [6:0]  write_address_q;
  logic [15:0] short_average_q;
  logic [15:0] long_average_q;
  logic [31:0] average_data;
  logic [31:0] unused_write_port_data;

  wdf_sram_2p256x32 u_column_averages (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (write_q),
    .a_we    (1'b1),
    .a_addr  ({1'b0, write_address_q}),
    .a_wdata ({long_average_q, short_average_q}),
    .a_wmask (32'hffff_ffff),
    .a_rdata (unused_write_port_data),
    .b_en    (average_read_q),
    .b_we    (1'b0),
    .b_addr  ({1'b0, average_address_q}),
    .b_wdata (32'h0000_0000),
    .b_wmask (32'h0000_0000),
    .b_rdata (average_data)
  );

  // CENTRE RESIDUAL AND STORED AVERAGES
  // The read data holds only until the next column's read, so it is taken
  // at once.
  logic        select_valid_q;
  logic [6:0]  select_column_q;
  logic [15:0] select_residual_q;
  logic [15:0] select_short_q;
  logic [15:0] select_long_q;

  always_ff @(posedge linear_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_column_q <= '0;
      select_residual_q <= '0;
      select_short_q <= '0;
      select_long_q <= '0;
    end else begin
      select_valid_q <= detect_valid && !detect_column[7];
      select_column_q <= detect_column[6:0];
      select_residual_q <= detect_residual[16 * centre_slot_q +: 16];
      select_short_q <= average_data[15:0];
      select_long_q <= average_data[31:16];
    end
  end

  // STEP TERMS
  // r - S + h and r - L + h, with h = 2^(s-1) for half-up rounding
  logic signed [17:0] short_half;
  logic signed [17:0] long_half;

  assign short_half = (active_short_shift == 3'd0) ? 18'sd0 : 18'sd1 <<< (active_short_shift - 3'd1);
  assign long_half = (active_long_shift == 3'd0) ? 18'sd0 : 18'sd1 <<< (active_long_shift - 3'd1);

  logic               step_valid_q;
  logic [6:0]         step_column_q;
  logic signed [15:0] step_residual_q;
  logic signed [15:0] step_short_q;
  logic signed [15:0] step_long_q;
  logic signed [17:0] short_step_q;
  logic signed [17:0] long_step_q;

  always_ff @(posedge linear_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
      step_column_q <= '0;
      step_residual_q <= '0;
      step_short_q <= '0;
      step_long_q <= '0;
      short_step_q <= '0;
      long_step_q <= '0;
    end else begin
      step_valid_q <= select_valid_q;
      step_column_q <= select_column_q;
      step_residual_q <= select_residual_q;
      step_short_q <= select_short_q;
      step_long_q <= select_long_q;
      short_step_q <= 18'($signed(select_residual_q)) - 18'($signed(select_short_q)) + short_half;
      long_step_q <= 18'($signed(select_residual_q)) - 18'($signed(select_long_q)) + long_half;
    end
  end

  // LEAKY UPDATE AND WRITE BACK
  // The new average lies between the old one and r, so 16 bits hold it.
  logic [15:0] short_new;
  logic [15:0] long_new;

  assign short_new = 16'(18'(step_short_q) + (short_step_q >>> active_short_shift));
  assign long_new = 16'(18'(step_long_q) + (long_step_q >>> active_long_shift));

  logic [15:0] update_residual_q;

  always_ff @(posedge linear_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_address_q <= '0;
      short_average_q <= '0;
      long_average_q <= '0;
      update_residual_q <= '0;
    end else begin
      write_q <= step_valid_q;
      write_address_q <= step_column_q;
      if (row_first_q) begin
        short_average_q <= step_residual_q;
        long_average_q <= step_residual_q;
      end else begin
        short_average_q <= short_new;
        long_average_q <= long_new;
      end
      update_residual_q <= step_residual_q;
    end
  end

  // SCORE AND FLAG
  logic signed [16:0] difference;
  logic               difference_valid_q;
  logic signed [16:0] difference_q;
  logic [15:0]        difference_residual_q;

  assign difference = 17'($signed(short_average_q)) - 17'($signed(long_average_q));

  always_ff @(posedge linear_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid_q <= 1'b0;
      difference_q <= '0;
      difference_residual_q <= '0;
    end else begin
      difference_valid_q <= write_q;
      difference_q <= difference;
      difference_residual_q <= update_residual_q;
    end
  end

  logic [16:0] difference_magnitude;
  logic        magnitude_valid_q;
  logic [13:0] magnitude_q;
  logic [15:0] magnitude_residual_q;

  assign difference_magnitude = difference_q[16] ? 17'(-difference_q) : 17'(difference_q);

  always_ff @(posedge linear_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid_q <= 1'b0;
      magnitude_q <= '0;
      magnitude_residual_q <= '0;
    end else begin
      magnitude_valid_q <= difference_valid_q;
      magnitude_q <= 14'(difference_magnitude >> 3);
      magnitude_residual_q <= difference_residual_q;
    end
  end

  logic [7:0] score;

  assign score = (magnitude_q > 14'd255) ? 8'd255 : magnitude_q[7:0];

  logic        linear_valid_q;
  logic [7:0]  linear_score_q;
  logic        linear_flag_q;
  logic [15:0] linear_residual_q;

  always_ff @(posedge linear_clk or negedge rst_n) begin
    if (!rst_n) begin
      linear_valid_q <= 1'b0;
      linear_score_q <= '0;
      linear_flag_q <= 1'b0;
      linear_residual_q <= '0;
    end else begin
      linear_valid_q <= magnitude_valid_q;
      linear_score_q <= score;
      linear_flag_q <= score >= active_lin_thr;
      linear_residual_q <= magnitude_residual_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linear_active_q <= 1'b0;
    end else begin
      linear_active_q <= column_read | average_read_q | detect_valid | select_valid_q | step_valid_q
                         | write_q | difference_valid_q | magnitude_valid_q | linear_valid_q;
    end
  end

  assign linear_valid = linear_valid_q;
  assign linear_score = linear_score_q;
  assign linear_flag = linear_flag_q;
  assign linear_residual = linear_residual_q;

endmodule
