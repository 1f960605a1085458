// East port registers for the band rows and the seam records, with the detector settings.
module wdf_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        out_start,
  input  logic        out_first,
  input  logic        out_cfg_load,
  input  logic [7:0]  cfg_lin_thr,
  input  logic [7:0]  cfg_round_thr,
  input  logic [2:0]  cfg_short_shift,
  input  logic [2:0]  cfg_long_shift,
  input  logic        round_valid,
  input  logic        round_first,
  input  logic        round_last,
  input  logic [7:0]  round_score,
  input  logic        round_flag,
  input  logic        linear_valid,
  input  logic [7:0]  linear_score,
  input  logic        linear_flag,
  input  logic [15:0] linear_residual,
  input  logic        seam_valid,
  input  logic [63:0] seam_data,
  input  logic        seam_first,
  output logic [7:0]  active_lin_thr,
  output logic [7:0]  active_round_thr,
  output logic [2:0]  active_short_shift,
  output logic [2:0]  active_long_shift,
  output logic        cfg_done,
  output logic        band_out_tvalid,
  output logic [31:0] band_out_tdata,
  output logic [2:0]  band_out_tuser,
  output logic        band_out_tlast,
  output logic        seam_out_tvalid,
  output logic [63:0] seam_out_tdata,
  output logic        seam_out_tuser
);

  // DETECT_THRESH and DETECT_SHIFT reset values
  localparam logic [7:0] RESET_LIN_THR = 8'h20;
  localparam logic [7:0] RESET_ROUND_THR = 8'h40;
  localparam logic [2:0] RESET_SHORT_SHIFT = 3'd2;
  localparam logic [2:0] RESET_LONG_SHIFT = 3'd5;

  // CLOCK GATE
  logic output_active_q;
  logic output_enable;
  logic output_clk;

  assign output_enable = out_start | seam_valid | linear_valid | output_active_q;

  wdf_clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // ACTIVE SETTINGS
  // A row that carries a new set loads it before its first column reaches
  // the detectors, so the whole row uses one set.
  logic [7:0] active_lin_thr_q;
  logic [7:0] active_round_thr_q;
  logic [2:0] active_short_shift_q;
  logic [2:0] active_long_shift_q;
  logic       row_first_q;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_lin_thr_q <= RESET_LIN_THR;
      active_round_thr_q <= RESET_ROUND_THR;
      active_short_shift_q <= RESET_SHORT_SHIFT;
      active_long_shift_q <= RESET_LONG_SHIFT;
      row_first_q <= 1'b0;
    end else if (out_start) begin
      if (out_cfg_load) begin
        active_lin_thr_q <= cfg_lin_thr;
        active_round_thr_q <= cfg_round_thr;
        active_short_shift_q <= cfg_short_shift;
        active_long_shift_q <= cfg_long_shift;
      end
      row_first_q <= out_first;
    end
  end

  logic cfg_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done_q <= 1'b0;
    end else begin
      cfg_done_q <= out_start && out_cfg_load;
    end
  end

  // BAND PORT
  logic        band_valid_q;
  logic [31:0] band_data_q;
  logic [2:0]  band_user_q;
  logic        band_last_q;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid_q <= 1'b0;
      band_data_q <= '0;
      band_user_q <= '0;
      band_last_q <= 1'b0;
    end else begin
      band_valid_q <= round_valid;
      if (round_valid) begin
        band_data_q <= {round_score, linear_score, linear_residual};
        band_user_q <= {round_flag, linear_flag, round_first && row_first_q};
        band_last_q <= round_last;
      end else begin
        band_data_q <= '0;
        band_user_q <= '0;
        band_last_q <= 1'b0;
      end
    end
  end

  // SEAM PORT
  logic        seam_valid_q;
  logic [63:0] seam_data_q;
  logic        seam_first_q;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_valid_q <= 1'b0;
      seam_data_q <= '0;
      seam_first_q <= 1'b0;
    end else begin
      seam_valid_q <= seam_valid;
      seam_data_q <= seam_valid ? seam_data : '0;
      seam_first_q <= seam_valid && seam_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_active_q <= 1'b0;
    end else begin
      output_active_q <= seam_valid | seam_valid_q | linear_valid | round_valid | band_valid_q;
    end
  end

  assign active_lin_thr = active_lin_thr_q;
  assign active_round_thr = active_round_thr_q;
  assign active_short_shift = active_short_shift_q;
  assign active_long_shift = active_long_shift_q;
  assign cfg_done = cfg_done_q;

  assign band_out_tvalid = band_valid_q;
  assign band_out_tdata = band_data_q;
  assign band_out_tuser = band_user_q;
  assign band_out_tlast = band_last_q;

  assign seam_out_tvalid = seam_valid_q;
  assign seam_out_tdata = seam_data_q;
  assign seam_out_tuser = seam_first_q;

endmodule
