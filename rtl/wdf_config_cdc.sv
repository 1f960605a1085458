// Pixel side of the configuration and error-clear crossings, with the holding copy.
module wdf_config_cdc (
  input  logic         clk,
  input  logic         rst_n,

  // staged set from the APB domain, stable while apply_req is high
  input  logic [15:0]  stage_floor,
  input  logic [7:0]   stage_alpha,
  input  logic [7:0]   stage_beta,
  input  logic [17:0]  stage_start,
  input  logic [7:0]   stage_lin_thr,
  input  logic [7:0]   stage_round_thr,
  input  logic [2:0]   stage_short_shift,
  input  logic [2:0]   stage_long_shift,
  input  logic [287:0] stage_matrix,
  input  logic         apply_req,
  output logic         apply_ack,
  input  logic         clear_req,
  input  logic [5:0]   clear_mask,
  output logic         clear_ack,

  // holding copy
  output logic         cfg_valid,
  output logic [15:0]  cfg_floor,
  output logic [7:0]   cfg_alpha,
  output logic [7:0]   cfg_beta,
  output logic [17:0]  cfg_start,
  output logic [7:0]   cfg_lin_thr,
  output logic [7:0]   cfg_round_thr,
  output logic [2:0]   cfg_short_shift,
  output logic [2:0]   cfg_long_shift,
  output logic [287:0] cfg_matrix,
  input  logic         cfg_done,

  // status
  input  logic [5:0]   error_event,
  output logic [5:0]   error_flags,
  output logic         cfg_loaded     // a set has reached every stage since reset
);

  localparam logic [287:0] DEFAULT_MATRIX = {   // H[3][3] first, H[0][0] in bits 17:0
    18'sd44838,  18'sd1051,   -18'sd26891, -18'sd210,
    18'sd1051,   18'sd11548,  -18'sd450,   -18'sd3845,
    -18'sd26891, -18'sd450,   18'sd19202,  18'sd90,
    -18'sd210,   -18'sd3845,  18'sd90,     18'sd2305
  };

  logic apply_sample;
  logic apply_commit;
  logic clear_sample;
  logic clear_commit;

  logic         cfg_valid_q;
  logic         loaded_q;
  logic [5:0]   error_q;
  logic [5:0]   clear_mask_q;
  logic [15:0]  floor_q;
  logic [7:0]   alpha_q;
  logic [7:0]   beta_q;
  logic [17:0]  start_q;
  logic [7:0]   lin_thr_q;
  logic [7:0]   round_thr_q;
  logic [2:0]   short_shift_q;
  logic [2:0]   long_shift_q;
  logic [287:0] matrix_q;

  // APPLY HANDSHAKE
  // The holding copy is free while cfg_valid is 0, and no stage reads it
  // then, so the staged set is sampled straight into it and only marked
  // valid once the commit check has passed.
  wdf_handshake_rx u_apply_rx (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (apply_req),
    .ready  (!cfg_valid_q),
    .sample (apply_sample),
    .commit (apply_commit),
    .ack    (apply_ack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q       <= 16'h0100;
      alpha_q       <= 8'h80;
      beta_q        <= 8'h20;
      start_q       <= 18'h0A000;
      lin_thr_q     <= 8'h20;
      round_thr_q   <= 8'h40;
      short_shift_q <= 3'd2;
      long_shift_q  <= 3'd5;
      matrix_q      <= DEFAULT_MATRIX;
    end else if (apply_sample) begin
      floor_q       <= stage_floor;
      alpha_q       <= stage_alpha;
      beta_q        <= stage_beta;
      start_q       <= stage_start;
      lin_thr_q     <= stage_lin_thr;
      round_thr_q   <= stage_round_thr;
      short_shift_q <= stage_short_shift;
      long_shift_q  <= stage_long_shift;
      matrix_q      <= stage_matrix;
    end
  end

  // LOADING AND DEFAULTS
  // DEFAULTS crosses as its inverse so that both ends of the crossing are
  // flops cleared by reset, with no inverter before the synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      loaded_q    <= 1'b0;
    end else begin
      if (apply_commit) begin
        cfg_valid_q <= 1'b1;
      end else if (cfg_done) begin
        cfg_valid_q <= 1'b0;
      end
      if (cfg_done) begin
        loaded_q <= 1'b1;
      end
    end
  end

  // ERROR CLEAR HANDSHAKE
  wdf_handshake_rx u_clear_rx (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (clear_req),
    .ready  (1'b1),
    .sample (clear_sample),
    .commit (clear_commit),
    .ack    (clear_ack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_mask_q <= 6'd0;
    end else if (clear_sample) begin
      clear_mask_q <= clear_mask;
    end
  end

  // STICKY ERROR FLAGS
  // A new error in the cycle of the clear wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 6'd0;
    end else if (clear_commit) begin
      error_q <= (error_q & ~clear_mask_q) | error_event;
    end else begin
      error_q <= error_q | error_event;
    end
  end

  assign cfg_valid       = cfg_valid_q;
  assign cfg_floor       = floor_q;
  assign cfg_alpha       = alpha_q;
  assign cfg_beta        = beta_q;
  assign cfg_start       = start_q;
  assign cfg_lin_thr     = lin_thr_q;
  assign cfg_round_thr   = round_thr_q;
  assign cfg_short_shift = short_shift_q;
  assign cfg_long_shift  = long_shift_q;
  assign cfg_matrix      = matrix_q;
  assign error_flags     = error_q;
  assign cfg_loaded      = loaded_q;

endmodule
