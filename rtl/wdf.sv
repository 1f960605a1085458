// Weld defect finder top level: two clock domains, the units and their wiring.
module wdf (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_in_tvalid,
  input  logic [15:0] pix_in_tdata,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  output logic        band_out_tvalid,
  output logic [31:0] band_out_tdata,
  output logic [2:0]  band_out_tuser,
  output logic        band_out_tlast,
  output logic        seam_out_tvalid,
  output logic [63:0] seam_out_tdata,
  output logic        seam_out_tuser,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,     // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  parameter int SOLVE_MULTIPLIERS = 2;

  // RESETS
  logic pix_rst_sync_n;
  logic apb_rst_sync_n;

  wdf_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n     (pix_rst_sync_n)
  );

  wdf_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_rst_sync_n)
  );

  // APB DOMAIN
  logic [15:0]  stage_floor;
  logic [7:0]   stage_alpha;
  logic [7:0]   stage_beta;
  logic [17:0]  stage_start;
  logic [7:0]   stage_lin_thr;
  logic [7:0]   stage_round_thr;
  logic [2:0]   stage_short_shift;
  logic [2:0]   stage_long_shift;
  logic [287:0] stage_matrix;
  logic         apply_req;
  logic         apply_ack;
  logic         clear_req;
  logic [5:0]   clear_mask;
  logic         clear_ack;
  logic         cfg_valid;
  logic         cfg_loaded;
  logic [5:0]   error_flags;

  wdf_apb u_apb (
    .clk               (apb_clk),
    .rst_n             (apb_rst_sync_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .stage_floor       (stage_floor),
    .stage_alpha       (stage_alpha),
    .stage_beta        (stage_beta),
    .stage_start       (stage_start),
    .stage_lin_thr     (stage_lin_thr),
    .stage_round_thr   (stage_round_thr),
    .stage_short_shift (stage_short_shift),
    .stage_long_shift  (stage_long_shift),
    .stage_matrix      (stage_matrix),
    .apply_req         (apply_req),
    .apply_ack         (apply_ack),
    .clear_req         (clear_req),
    .clear_mask        (clear_mask),
    .clear_ack         (clear_ack),
    .pix_loading       (cfg_valid),
    .pix_loaded        (cfg_loaded),
    .pix_error         (error_flags)
  );

  // CONFIGURATION CROSSING
  logic [15:0]  cfg_floor;
  logic [7:0]   cfg_alpha;
  logic [7:0]   cfg_beta;
  logic [17:0]  cfg_start;
  logic [7:0]   cfg_lin_thr;
  logic [7:0]   cfg_round_thr;
  logic [2:0]   cfg_short_shift;
  logic [2:0]   cfg_long_shift;
  logic [287:0] cfg_matrix;
  logic         cfg_done;
  logic [5:0]   error_event;

  wdf_config_cdc u_config_cdc (
    .clk               (pix_clk),
    .rst_n             (pix_rst_sync_n),
    .stage_floor       (stage_floor),
    .stage_alpha       (stage_alpha),
    .stage_beta        (stage_beta),
    .stage_start       (stage_start),
    .stage_lin_thr     (stage_lin_thr),
    .stage_round_thr   (stage_round_thr),
    .stage_short_shift (stage_short_shift),
    .stage_long_shift  (stage_long_shift),
    .stage_matrix      (stage_matrix),
    .apply_req         (apply_req),
    .apply_ack         (apply_ack),
    .clear_req         (clear_req),
    .clear_mask        (clear_mask),
    .clear_ack         (clear_ack),
    .cfg_valid         (cfg_valid),
    .cfg_floor         (cfg_floor),
    .cfg_alpha         (cfg_alpha),
    .cfg_beta          (cfg_beta),
    .cfg_start         (cfg_start),
    .cfg_lin_thr       (cfg_lin_thr),
    .cfg_round_thr     (cfg_round_thr),
    .cfg_short_shift   (cfg_short_shift),
    .cfg_long_shift    (cfg_long_shift),
    .cfg_matrix        (cfg_matrix),
    .cfg_done          (cfg_done),
    .error_event       (error_event),
    .error_flags       (error_flags),
    .cfg_loaded        (cfg_loaded)
  );

  // INPUT
  logic        px_valid;
  logic [15:0] px_data;
  logic [10:0] px_x;
  logic        px_sof;
  logic        px_parity;
  logic        row_event;
  logic        row_first;
  logic [9:0]  row_index;
  logic [3:0]  row_count;
  logic [3:0]  frame_id;

  wdf_input u_input (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .pix_in_tvalid (pix_in_tvalid),
    .pix_in_tdata  (pix_in_tdata),
    .pix_in_tuser  (pix_in_tuser),
    .pix_in_tlast  (pix_in_tlast),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_x          (px_x),
    .px_sof        (px_sof),
    .px_parity     (px_parity),
    .row_event     (row_event),
    .row_first     (row_first),
    .row_index     (row_index),
    .row_count     (row_count),
    .frame_id      (frame_id),
    .error_event   (error_event)
  );

  // SEAM TRACKER
  logic        win_valid;
  logic [7:0]  win_addr;
  logic [15:0] win_data;
  logic        win_parity;
  logic        trk_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] trk_xf;     // the resampler takes trk_i0 and trk_frac instead
  logic [10:0] trk_ws;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  trk_i0;
  logic [5:0]  trk_frac;
  logic        trk_parity;
  logic [2:0]  trk_slot;
  logic        trk_first;
  logic [3:0]  trk_frame;
  logic [3:0]  trk_count;
  logic        trk_cfg_load;
  logic        seam_valid;
  logic [63:0] seam_data;
  logic        seam_first;

  wdf_tracker u_tracker (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .px_x         (px_x),
    .px_sof       (px_sof),
    .px_parity    (px_parity),
    .row_event    (row_event),
    .row_first    (row_first),
    .row_index    (row_index),
    .row_count    (row_count),
    .frame_id     (frame_id),
    .cfg_valid    (cfg_valid),
    .cfg_floor    (cfg_floor),
    .cfg_alpha    (cfg_alpha),
    .cfg_beta     (cfg_beta),
    .cfg_start    (cfg_start),
    .win_valid    (win_valid),
    .win_addr     (win_addr),
    .win_data     (win_data),
    .win_parity   (win_parity),
    .trk_valid    (trk_valid),
    .trk_xf       (trk_xf),
    .trk_ws       (trk_ws),
    .trk_i0       (trk_i0),
    .trk_frac     (trk_frac),
    .trk_parity   (trk_parity),
    .trk_slot     (trk_slot),
    .trk_first    (trk_first),
    .trk_frame    (trk_frame),
    .trk_count    (trk_count),
    .trk_cfg_load (trk_cfg_load),
    .seam_valid   (seam_valid),
    .seam_data    (seam_data),
    .seam_first   (seam_first)
  );

  // RESAMPLER
  logic        band_valid;
  logic [6:0]  band_k;
  logic [15:0] band_pixel;
  logic        band_start;
  logic        band_parity;
  logic [2:0]  band_slot;
  logic        band_first;
  logic [3:0]  band_frame;
  logic [3:0]  band_count;
  logic        band_cfg_load;

  wdf_resampler u_resampler (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .win_valid     (win_valid),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .win_parity    (win_parity),
    .trk_valid     (trk_valid),
    .trk_i0        (trk_i0),
    .trk_frac      (trk_frac),
    .trk_parity    (trk_parity),
    .trk_slot      (trk_slot),
    .trk_first     (trk_first),
    .trk_frame     (trk_frame),
    .trk_count     (trk_count),
    .trk_cfg_load  (trk_cfg_load),
    .band_valid    (band_valid),
    .band_k        (band_k),
    .band_pixel    (band_pixel),
    .band_start    (band_start),
    .band_parity   (band_parity),
    .band_slot     (band_slot),
    .band_first    (band_first),
    .band_frame    (band_frame),
    .band_count    (band_count),
    .band_cfg_load (band_cfg_load)
  );

  // SCHEDULER
  logic       burst_start;
  logic       burst_parity;
  logic [2:0] burst_slot;
  logic [3:0] burst_frame;
  logic [3:0] burst_count;
  logic       out_start;
  logic [2:0] out_slot;
  logic       out_first;
  logic [3:0] out_frame;
  logic [3:0] out_count;
  logic       out_cfg_load;

  wdf_sched u_sched (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .row_event    (row_event),
    .row_first    (row_first),
    .row_count    (row_count),
    .frame_id     (frame_id),
    .trk_valid    (trk_valid),
    .trk_cfg_load (trk_cfg_load),
    .burst_start  (burst_start),
    .burst_parity (burst_parity),
    .burst_slot   (burst_slot),
    .burst_frame  (burst_frame),
    .burst_count  (burst_count),
    .out_start    (out_start),
    .out_slot     (out_slot),
    .out_first    (out_first),
    .out_frame    (out_frame),
    .out_count    (out_count),
    .out_cfg_load (out_cfg_load)
  );

  // BEAD PROFILE FIT
  logic        res_valid;
  logic [6:0]  res_k;
  logic [15:0] res_data;
  logic [2:0]  res_slot;
  logic [3:0]  res_frame;
  logic [3:0]  res_count;

  wdf_fit #(
    .SOLVE_MULTIPLIERS (SOLVE_MULTIPLIERS)
  ) u_fit (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .band_valid    (band_valid),
    .band_k        (band_k),
    .band_pixel    (band_pixel),
    .band_start    (band_start),
    .band_parity   (band_parity),
    .band_slot     (band_slot),
    .band_first    (band_first),
    .band_frame    (band_frame),
    .band_count    (band_count),
    .band_cfg_load (band_cfg_load),
    .cfg_matrix    (cfg_matrix),
    .burst_start   (burst_start),
    .burst_parity  (burst_parity),
    .burst_slot    (burst_slot),
    .burst_frame   (burst_frame),
    .burst_count   (burst_count),
    .res_valid     (res_valid),
    .res_k         (res_k),
    .res_data      (res_data),
    .res_slot      (res_slot),
    .res_frame     (res_frame),
    .res_count     (res_count)
  );

  // RESIDUAL HISTORY
  logic         column_read;
  logic [6:0]   column_index;
  logic         detect_valid;
  logic [7:0]   detect_column;
  logic [127:0] detect_residual;

  wdf_history u_history (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_k           (res_k),
    .res_data        (res_data),
    .res_slot        (res_slot),
    .res_frame       (res_frame),
    .res_count       (res_count),
    .out_start       (out_start),
    .out_frame       (out_frame),
    .out_count       (out_count),
    .column_read     (column_read),
    .column_index    (column_index),
    .detect_valid    (detect_valid),
    .detect_column   (detect_column),
    .detect_residual (detect_residual)
  );

  // DETECTORS
  logic [7:0]  active_lin_thr;
  logic [7:0]  active_round_thr;
  logic [2:0]  active_short_shift;
  logic [2:0]  active_long_shift;
  logic        round_valid;
  logic        round_first;
  logic        round_last;
  logic [7:0]  round_score;
  logic        round_flag;
  logic        linear_valid;
  logic [7:0]  linear_score;
  logic        linear_flag;
  logic [15:0] linear_residual;

  wdf_round u_round (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .detect_valid     (detect_valid),
    .detect_column    (detect_column),
    .detect_residual  (detect_residual),
    .active_round_thr (active_round_thr),
    .round_valid      (round_valid),
    .round_first      (round_first),
    .round_last       (round_last),
    .round_score      (round_score),
    .round_flag       (round_flag)
  );

  wdf_linear u_linear (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .out_start          (out_start),
    .out_first          (out_first),
    .out_slot           (out_slot),
    .column_read        (column_read),
    .column_index       (column_index),
    .detect_valid       (detect_valid),
    .detect_column      (detect_column),
    .detect_residual    (detect_residual),
    .active_short_shift (active_short_shift),
    .active_long_shift  (active_long_shift),
    .active_lin_thr     (active_lin_thr),
    .linear_valid       (linear_valid),
    .linear_score       (linear_score),
    .linear_flag        (linear_flag),
    .linear_residual    (linear_residual)
  );

  // OUTPUT
  wdf_output u_output (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .out_start          (out_start),
    .out_first          (out_first),
    .out_cfg_load       (out_cfg_load),
    .cfg_lin_thr        (cfg_lin_thr),
    .cfg_round_thr      (cfg_round_thr),
    .cfg_short_shift    (cfg_short_shift),
    .cfg_long_shift     (cfg_long_shift),
    .round_valid        (round_valid),
    .round_first        (round_first),
    .round_last         (round_last),
    .round_score        (round_score),
    .round_flag         (round_flag),
    .linear_valid       (linear_valid),
    .linear_score       (linear_score),
    .linear_flag        (linear_flag),
    .linear_residual    (linear_residual),
    .seam_valid         (seam_valid),
    .seam_data          (seam_data),
    .seam_first         (seam_first),
    .active_lin_thr     (active_lin_thr),
    .active_round_thr   (active_round_thr),
    .active_short_shift (active_short_shift),
    .active_long_shift  (active_long_shift),
    .cfg_done           (cfg_done),
    .band_out_tvalid    (band_out_tvalid),
    .band_out_tdata     (band_out_tdata),
    .band_out_tuser     (band_out_tuser),
    .band_out_tlast     (band_out_tlast),
    .seam_out_tvalid    (seam_out_tvalid),
    .seam_out_tdata     (seam_out_tdata),
    .seam_out_tuser     (seam_out_tuser)
  );

  // SCAN
  // The chains replace this tie once the scan flops are stitched.
  assign scan_out = 8'd0;

endmodule
