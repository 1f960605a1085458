// Seam tracker: contrast score, centroid, alpha-beta filter and search window.
module wdf_tracker (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        px_valid,
  input  logic [15:0] px_data,
  input  logic [10:0] px_x,
  input  logic        px_sof,
  input  logic        px_parity,
  input  logic        row_event,
  input  logic        row_first,
  input  logic [9:0]  row_index,
  input  logic [3:0]  row_count,
  input  logic [3:0]  frame_id,
  input  logic        cfg_valid,
  input  logic [15:0] cfg_floor,
  input  logic [7:0]  cfg_alpha,
  input  logic [7:0]  cfg_beta,
  input  logic [17:0] cfg_start,
  output logic        win_valid,
  output logic [7:0]  win_addr,
  output logic [15:0] win_data,
  output logic        win_parity,
  output logic        trk_valid,
  output logic [17:0] trk_xf,
  output logic [10:0] trk_ws,
  output logic [6:0]  trk_i0,
  output logic [5:0]  trk_frac,
  output logic        trk_parity,
  output logic [2:0]  trk_slot,
  output logic        trk_first,
  output logic [3:0]  trk_frame,
  output logic [3:0]  trk_count,
  output logic        trk_cfg_load,
  output logic        seam_valid,
  output logic [63:0] seam_data,
  output logic        seam_first
);

  localparam logic [17:0] CENTRE_MAX = 18'd81856;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [10:0] window_start(input logic [17:0] centre);
    logic [11:0] rounded;
    logic [12:0] start;
    rounded = centre[17:6] + {11'd0, centre[5]};
    start   = {1'b0, rounded} - 13'd128;
    if (start[12]) begin
      window_start = 11'd0;
    end else if (start[11:0] > 12'd1024) begin
      window_start = 11'd1024;
    end else begin
      window_start = start[10:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ROW STEP COUNTER
  // Step n is the cycle T+n after the row event, where T is the edge that
  // took the row's last pixel at the west port.
  localparam logic [4:0] STEP_SIZE    = 5'd5;
  localparam logic [4:0] STEP_DIVIDE  = 5'd6;
  localparam logic [4:0] STEP_ROUND   = 5'd13;
  localparam logic [4:0] STEP_ALPHA   = 5'd14;
  localparam logic [4:0] STEP_BETA    = 5'd15;
  localparam logic [4:0] STEP_CENTRE  = 5'd16;
  localparam logic [4:0] STEP_SLOPE   = 5'd17;
  localparam logic [4:0] STEP_PREDICT = 5'd18;
  localparam logic [4:0] STEP_WINDOW  = 5'd19;
  localparam logic [4:0] STEP_TRACK   = 5'd19;
  localparam logic [4:0] STEP_SEAM    = 5'd21;

  logic [4:0] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (row_event) begin
      step_q <= 5'd2;
    end else if (step_q == STEP_SEAM) begin
      step_q <= '0;
    end else if (step_q != '0) begin
      step_q <= step_q + 5'd1;
    end
  end

  // ACTIVE SETTINGS
  logic        frame_start;
  logic        set_load;
  logic [17:0] start_value;
  logic [17:0] start_centre;
  logic        set_loaded_q;   // the set in the holding copy has been loaded
  logic        frame_load_q;   // the open frame loaded the set at its start
  logic [15:0] floor_q;
  logic [7:0]  alpha_q;
  logic [7:0]  beta_q;
  logic [17:0] start_q;

  assign frame_start  = px_valid && px_sof;
  assign set_load     = frame_start && cfg_valid && !set_loaded_q;
  assign start_value  = set_load ? cfg_start : start_q;
  assign start_centre = (start_value > CENTRE_MAX) ? CENTRE_MAX : start_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_loaded_q <= 1'b0;
      frame_load_q <= 1'b0;
      floor_q      <= 16'h0100;
      alpha_q      <= 8'h80;
      beta_q       <= 8'h20;
      start_q      <= 18'h0A000;
    end else begin
      if (!cfg_valid) begin
        set_loaded_q <= 1'b0;
      end else if (row_event && row_first && frame_load_q) begin
        set_loaded_q <= 1'b1;
      end
      if (frame_start) begin
        frame_load_q <= set_load;
      end
      if (set_load) begin
        floor_q <= cfg_floor;
        alpha_q <= cfg_alpha;
        beta_q  <= cfg_beta;
        start_q <= cfg_start;
      end
    end
  end

  // ROW METADATA
  logic       meta_first_q;
  logic [9:0] meta_index_q;
  logic [3:0] meta_count_q;
  logic [3:0] meta_frame_q;
  logic       meta_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_first_q <= 1'b0;
      meta_index_q <= '0;
      meta_count_q <= '0;
      meta_frame_q <= '0;
      meta_load_q  <= 1'b0;
    end else if (row_event) begin
      meta_first_q <= row_first;
      meta_index_q <= row_index;
      meta_count_q <= row_count;
      meta_frame_q <= frame_id;
      meta_load_q  <= row_first && frame_load_q;
    end
  end

  // PIXEL REGISTER
  logic        pixel_valid_q;
  logic        pixel_first_q;
  logic [15:0] pixel_data_q;
  logic [10:0] pixel_x_q;
  logic        pixel_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q  <= 1'b0;
      pixel_first_q  <= 1'b0;
      pixel_data_q   <= '0;
      pixel_x_q      <= '0;
      pixel_parity_q <= 1'b0;
    end else begin
      pixel_valid_q  <= px_valid;
      pixel_first_q  <= px_valid && (px_x == 11'd0);
      pixel_data_q   <= px_data;
      pixel_x_q      <= px_x;
      pixel_parity_q <= px_parity;
    end
  end

  // BOX SUMS
  // box_q always equals the sum of the eight delayed pixels, so A(x) is exact
  // from the eighth pixel of a line on without clearing between lines.
  logic [15:0] pixel_delay_q [8];
  logic [18:0] box_q;
  logic [18:0] box_delay_q [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_q <= '0;
      for (int i = 0; i < 8; i++) begin
        pixel_delay_q[i] <= '0;
      end
      for (int i = 0; i < 16; i++) begin
        box_delay_q[i] <= '0;
      end
    end else if (px_valid) begin
      box_q <= box_q + {3'd0, px_data} - {3'd0, pixel_delay_q[7]};
      pixel_delay_q[0] <= px_data;
      for (int i = 1; i < 8; i++) begin
        pixel_delay_q[i] <= pixel_delay_q[i-1];
      end
      box_delay_q[0] <= box_q;
      for (int i = 1; i < 16; i++) begin
        box_delay_q[i] <= box_delay_q[i-1];
      end
    end
  end

  // WINDOW COMPARE AND CONTRAST
  logic [10:0] ws_q;
  logic [11:0] window_offset;
  logic        in_window;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] contrast;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        line_first_q;
  logic [17:0] score_q;        // K >> 3

  assign window_offset = {1'b0, pixel_x_q} - {1'b0, ws_q};
  assign in_window     = pixel_valid_q && (window_offset[11:8] == 4'd0);
  assign contrast      = {2'd0, box_q} + {2'd0, box_delay_q[15]} - {1'b0, box_delay_q[7], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid    <= 1'b0;
      win_addr     <= '0;
      win_data     <= '0;
      win_parity   <= 1'b0;
      line_first_q <= 1'b0;
      score_q      <= '0;
    end else begin
      win_valid    <= in_window;
      win_addr     <= window_offset[7:0];
      win_data     <= pixel_data_q;
      win_parity   <= pixel_parity_q;
      line_first_q <= pixel_first_q;
      score_q      <= contrast[20:3];
    end
  end

  // WEIGHT
  logic [18:0] weight_raw;
  logic        weight_first_q;
  logic        weight_used_q;
  logic [15:0] weight_q;
  logic [7:0]  position_q;

  assign weight_raw = {score_q[17], score_q} - {3'd0, floor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_first_q <= 1'b0;
      weight_used_q  <= 1'b0;
      weight_q       <= '0;
      position_q     <= '0;
    end else begin
      weight_first_q <= line_first_q;
      weight_used_q  <= win_valid && (win_addr >= 8'd23);
      position_q     <= win_addr - 8'd12;
      if (weight_raw[18]) begin
        weight_q <= '0;
      end else if (weight_raw[17:16] != 2'd0) begin
        weight_q <= 16'hFFFF;
      end else begin
        weight_q <= weight_raw[15:0];
      end
    end
  end

  // CENTROID SUMS
  logic        product_first_q;
  logic [23:0] weight_sum_q;
  logic [19:0] product_low_q;
  logic [19:0] product_high_q;
  logic [31:0] moment_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first_q <= 1'b0;
      weight_sum_q    <= '0;
      product_low_q   <= '0;
      product_high_q  <= '0;
      moment_sum_q    <= '0;
    end else begin
      product_first_q <= weight_first_q;
      if (weight_first_q) begin
        weight_sum_q <= '0;
      end else if (weight_used_q) begin
        weight_sum_q <= weight_sum_q + {8'd0, weight_q};
      end
      if (weight_used_q) begin
        product_low_q  <= weight_q * position_q[3:0];
        product_high_q <= weight_q * position_q[7:4];
      end else begin
        product_low_q  <= '0;
        product_high_q <= '0;
      end
      if (product_first_q) begin
        moment_sum_q <= '0;
      end else begin
        moment_sum_q <= moment_sum_q + {12'd0, product_low_q} + {8'd0, product_high_q, 4'd0};
      end
    end
  end

  // CENTROID DIVIDE
  // The divide runs on SQ * 64 / SW and rounds half up from the remainder
  // afterwards, which gives the same result as (SQ * 128 + SW) // (2 * SW).
  logic [17:0] centre_q;      // predicted centre P
  logic [25:0] weight_triple_q;
  logic        coast_q;
  logic [18:0] base_offset_q;
  logic [23:0] divide_rest;
  logic [1:0]  divide_bits;
  logic [25:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] trial_less_1;
  logic [26:0] trial_less_2;
  logic [26:0] trial_less_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] remainder_q;
  logic [13:0] quotient_q;

  assign divide_rest = (step_q == STEP_DIVIDE) ? moment_sum_q[31:8] : remainder_q;

  always_comb begin
    case (step_q)
      5'd6:    divide_bits = moment_sum_q[7:6];
      5'd7:    divide_bits = moment_sum_q[5:4];
      5'd8:    divide_bits = moment_sum_q[3:2];
      5'd9:    divide_bits = moment_sum_q[1:0];
      default: divide_bits = 2'd0;
    endcase
  end

  assign trial        = {divide_rest, divide_bits};
  assign trial_less_1 = {1'b0, trial} - {3'd0, weight_sum_q};
  assign trial_less_2 = {1'b0, trial} - {2'd0, weight_sum_q, 1'b0};
  assign trial_less_3 = {1'b0, trial} - {1'b0, weight_triple_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_triple_q <= '0;
      coast_q         <= 1'b0;
      base_offset_q   <= '0;
      remainder_q     <= '0;
      quotient_q      <= '0;
    end else begin
      if (step_q == STEP_SIZE) begin
        weight_triple_q <= {2'd0, weight_sum_q} + {1'b0, weight_sum_q, 1'b0};
        coast_q         <= (weight_sum_q == '0);
        base_offset_q   <= {2'd0, ws_q, 6'd0} - {1'b0, centre_q};
      end
      if ((step_q >= STEP_DIVIDE) && (step_q < STEP_ROUND)) begin
        if (!trial_less_3[26]) begin
          remainder_q <= trial_less_3[23:0];
          quotient_q  <= {quotient_q[11:0], 2'd3};
        end else if (!trial_less_2[26]) begin
          remainder_q <= trial_less_2[23:0];
          quotient_q  <= {quotient_q[11:0], 2'd2};
        end else if (!trial_less_1[26]) begin
          remainder_q <= trial_less_1[23:0];
          quotient_q  <= {quotient_q[11:0], 2'd1};
        end else begin
          remainder_q <= trial[23:0];
          quotient_q  <= {quotient_q[11:0], 2'd0};
        end
      end
    end
  end

  // ALPHA-BETA FILTER
  // One 19 x 8 multiplier serves both gains: alpha in step 14, beta in step 15.
  logic        round_up;
  logic [18:0] innovation_q;   // e = m - P
  logic [7:0]  gain;
  logic [23:0] gain_low_q;
  logic [23:0] gain_high_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] gain_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] gain_step_q;    // (gain * e + 128) >> 8
  logic [20:0] centre_sum;
  logic [20:0] slope_sum;
  logic [17:0] xf_q;
  logic [13:0] slope_q;        // V, and v of the last row
  logic [19:0] predict_sum;
  logic [19:0] band_offset;
  logic        clamp_q;
  logic [6:0]  i0_q;
  logic [5:0]  frac_q;
  logic [10:0] row_ws_q;

  assign round_up = ({remainder_q, 1'b0} >= {1'b0, weight_sum_q});

  assign gain     = (step_q == STEP_ALPHA) ? alpha_q : beta_q;
  assign gain_sum = {{4{gain_low_q[23]}}, gain_low_q} + {gain_high_q, 4'd0} + 28'd128;

  assign centre_sum  = {3'd0, centre_q} + {gain_step_q[19], gain_step_q};
  assign slope_sum   = {{7{slope_q[13]}}, slope_q} + {gain_step_q[19], gain_step_q};
  assign predict_sum = {2'd0, xf_q} + {{6{slope_q[13]}}, slope_q};
  assign band_offset = {2'd0, xf_q} - {3'd0, ws_q, 6'd0} - 20'd4096;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      innovation_q <= '0;
      gain_low_q   <= '0;
      gain_high_q  <= '0;
      gain_step_q  <= '0;
      xf_q         <= '0;
      slope_q      <= '0;
      centre_q     <= '0;
      clamp_q      <= 1'b0;
      i0_q         <= '0;
      frac_q       <= '0;
      row_ws_q     <= '0;
      ws_q         <= '0;
    end else begin
      if (step_q == STEP_ROUND) begin
        innovation_q <= base_offset_q + {5'd0, quotient_q} + {18'd0, round_up};
      end
      if ((step_q == STEP_ALPHA) || (step_q == STEP_BETA)) begin
        gain_low_q  <= $signed(innovation_q) * $signed({1'b0, gain[3:0]});
        gain_high_q <= $signed(innovation_q) * $signed({1'b0, gain[7:4]});
      end
      if ((step_q == STEP_BETA) || (step_q == STEP_CENTRE)) begin
        gain_step_q <= gain_sum[27:8];
      end
      if (step_q == STEP_CENTRE) begin
        if (coast_q) begin
          xf_q <= centre_q;
        end else if (centre_sum[20]) begin
          xf_q <= '0;
        end else if (centre_sum[19:0] > {2'd0, CENTRE_MAX}) begin
          xf_q <= CENTRE_MAX;
        end else begin
          xf_q <= centre_sum[17:0];
        end
      end
      if (step_q == STEP_SLOPE) begin
        if (coast_q) begin
          slope_q <= '0;
        end else if (slope_sum[20] && (slope_sum[19:13] != 7'h7F)) begin
          slope_q <= 14'h2000;
        end else if (!slope_sum[20] && (slope_sum[19:13] != 7'h00)) begin
          slope_q <= 14'h1FFF;
        end else begin
          slope_q <= slope_sum[13:0];
        end
        clamp_q  <= band_offset[19] || (band_offset > 20'd8128);
        row_ws_q <= ws_q;
        if (band_offset[19]) begin
          i0_q   <= '0;
          frac_q <= '0;
        end else if (band_offset > 20'd8128) begin
          i0_q   <= 7'd127;
          frac_q <= '0;
        end else begin
          i0_q   <= band_offset[12:6];
          frac_q <= band_offset[5:0];
        end
      end
      if (step_q == STEP_PREDICT) begin
        if (predict_sum[19]) begin
          centre_q <= '0;
        end else if (predict_sum[18:0] > {1'b0, CENTRE_MAX}) begin
          centre_q <= CENTRE_MAX;
        end else begin
          centre_q <= predict_sum[17:0];
        end
      end
      if (step_q == STEP_WINDOW) begin
        ws_q <= window_start(centre_q);
      end
      if (frame_start) begin
        centre_q <= start_centre;
        slope_q  <= '0;
        ws_q     <= window_start(start_centre);
      end
    end
  end

  // TRACK AND SEAM OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid  <= 1'b0;
      seam_valid <= 1'b0;
    end else begin
      trk_valid  <= (step_q == STEP_TRACK);
      seam_valid <= (step_q == STEP_SEAM);
    end
  end

  assign trk_xf       = xf_q;
  assign trk_ws       = row_ws_q;
  assign trk_i0       = i0_q;
  assign trk_frac     = frac_q;
  assign trk_parity   = meta_count_q[0];
  assign trk_slot     = meta_count_q[2:0];
  assign trk_first    = meta_first_q;
  assign trk_frame    = meta_frame_q;
  assign trk_count    = meta_count_q;
  assign trk_cfg_load = meta_load_q;

  assign seam_data  = {weight_sum_q[23:15], clamp_q, coast_q, meta_index_q, ws_q, slope_q, xf_q};
  assign seam_first = meta_first_q;

endmodule
