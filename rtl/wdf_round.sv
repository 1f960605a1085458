// Round indication detector, a 7x7 box sum of the residual rows around the output row.
module wdf_round (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         detect_valid,
  input  logic [7:0]   detect_column,
  input  logic [127:0] detect_residual,
  input  logic [7:0]   active_round_thr,
  output logic         round_valid,
  output logic         round_first,
  output logic         round_last,
  output logic [7:0]   round_score,
  output logic         round_flag
);

  localparam logic [7:0] LAST_COLUMN = 8'd130;  // box of band column 127

  // CLOCK GATE
  logic round_active_q;
  logic round_enable;
  logic round_clk;

  assign round_enable = detect_valid | round_active_q;

  wdf_clock_gate u_round_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (round_enable),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  // COLUMN SUM
  logic signed [15:0] lane [8];
  logic signed [16:0] pair_sum [4];
  logic signed [17:0] quad_sum [2];
  logic signed [18:0] column_sum;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      lane[slot] = detect_residual[16 * slot +: 16];
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = 17'(lane[2 * pair]) + 17'(lane[2 * pair + 1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] = 18'(pair_sum[2 * quad]) + 18'(pair_sum[2 * quad + 1]);
    end
    column_sum = 19'(quad_sum[0]) + 19'(quad_sum[1]);
  end

  // Column flags are decoded here to keep them off the accumulate path.
  logic               sum_valid_q;
  logic               sum_restart_q;
  logic               sum_leaving_q;
  logic               sum_box_q;
  logic               sum_box_first_q;
  logic               sum_box_last_q;
  logic signed [18:0] column_sum_q;

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_restart_q <= 1'b0;
      sum_leaving_q <= 1'b0;
      sum_box_q <= 1'b0;
      sum_box_first_q <= 1'b0;
      sum_box_last_q <= 1'b0;
      column_sum_q <= '0;
    end else begin
      sum_valid_q <= detect_valid;
      sum_restart_q <= detect_column == 8'd0;
      sum_leaving_q <= detect_column >= 8'd7;
      sum_box_q <= detect_valid && (detect_column >= 8'd3);
      sum_box_first_q <= detect_valid && (detect_column == 8'd3);
      sum_box_last_q <= detect_valid && (detect_column == LAST_COLUMN);
      column_sum_q <= column_sum;
    end
  end

  // RUNNING BOX SUM
  // Adding column c and dropping column c-7 gives the box of column c-3.
  // Columns before 0 are masked, so the delay line needs no clearing.
  logic signed [18:0] delayed_sum_q [7];
  logic signed [21:0] box_sum_q;
  logic signed [18:0] leaving_sum;
  logic signed [21:0] box_sum_next;
  logic               box_valid_q;
  logic               box_first_q;
  logic               box_last_q;

  assign leaving_sum = sum_leaving_q ? delayed_sum_q[6] : '0;
  assign box_sum_next = (sum_restart_q ? 22'sd0 : box_sum_q) + 22'(column_sum_q) - 22'(leaving_sum);

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 7; tap++) begin
        delayed_sum_q[tap] <= '0;
      end
      box_sum_q <= '0;
      box_valid_q <= 1'b0;
      box_first_q <= 1'b0;
      box_last_q <= 1'b0;
    end else begin
      if (sum_valid_q) begin
        delayed_sum_q[0] <= column_sum_q;
        for (int tap = 1; tap < 7; tap++) begin
          delayed_sum_q[tap] <= delayed_sum_q[tap - 1];
        end
        box_sum_q <= box_sum_next;
      end
      box_valid_q <= sum_box_q;
      box_first_q <= sum_box_first_q;
      box_last_q <= sum_box_last_q;
    end
  end

  // SCORE AND FLAG
  logic [21:0] box_magnitude;
  logic [14:0] box_scaled;
  logic [7:0]  score;

  assign box_magnitude = box_sum_q[21] ? 22'(-box_sum_q) : 22'(box_sum_q);
  assign box_scaled = 15'(box_magnitude >> 7);
  assign score = (box_scaled > 15'd255) ? 8'd255 : box_scaled[7:0];

  logic       round_valid_q;
  logic       round_first_q;
  logic       round_last_q;
  logic [7:0] round_score_q;
  logic       round_flag_q;

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
      round_first_q <= 1'b0;
      round_last_q <= 1'b0;
      round_score_q <= '0;
      round_flag_q <= 1'b0;
    end else begin
      round_valid_q <= box_valid_q;
      round_first_q <= box_first_q;
      round_last_q <= box_last_q;
      round_score_q <= score;
      round_flag_q <= score >= active_round_thr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_active_q <= 1'b0;
    end else begin
      round_active_q <= detect_valid | sum_valid_q | box_valid_q | round_valid_q;
    end
  end

  assign round_valid = round_valid_q;
  assign round_first = round_first_q;
  assign round_last = round_last_q;
  assign round_score = round_score_q;
  assign round_flag = round_flag_q;

endmodule
