// APB3 register file with the staged configuration set and status readback.
module wdf_apb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,     // bits 31:18 are not used by any register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // staged set
  output logic [15:0]  stage_floor,
  output logic [7:0]   stage_alpha,
  output logic [7:0]   stage_beta,
  output logic [17:0]  stage_start,
  output logic [7:0]   stage_lin_thr,
  output logic [7:0]   stage_round_thr,
  output logic [2:0]   stage_short_shift,
  output logic [2:0]   stage_long_shift,
  output logic [287:0] stage_matrix,

  // handshakes and status from the pixel domain
  output logic         apply_req,
  input  logic         apply_ack,
  output logic         clear_req,
  output logic [5:0]   clear_mask,
  input  logic         clear_ack,
  input  logic         pix_loading,
  input  logic         pix_loaded,
  input  logic [5:0]   pix_error
);

  localparam logic [31:0] ID_VALUE = 32'h5744_4601;

  localparam logic [287:0] DEFAULT_MATRIX = {   // H[3][3] first, H[0][0] in bits 17:0
    18'sd44838,  18'sd1051,   -18'sd26891, -18'sd210,
    18'sd1051,   18'sd11548,  -18'sd450,   -18'sd3845,
    -18'sd26891, -18'sd450,   18'sd19202,  18'sd90,
    -18'sd210,   -18'sd3845,  18'sd90,     18'sd2305
  };

  // REGISTER WORDS
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_ERROR         = 10'h003;
  localparam logic [9:0] WORD_TRACK_FLOOR   = 10'h004;
  localparam logic [9:0] WORD_TRACK_GAIN    = 10'h005;
  localparam logic [9:0] WORD_TRACK_START   = 10'h006;
  localparam logic [9:0] WORD_DETECT_THRESH = 10'h007;
  localparam logic [9:0] WORD_DETECT_SHIFT  = 10'h008;

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic [15:0]  floor_q;
  logic [7:0]   alpha_q;
  logic [7:0]   beta_q;
  logic [17:0]  start_q;
  logic [7:0]   lin_thr_q;
  logic [7:0]   round_thr_q;
  logic [2:0]   short_shift_q;
  logic [2:0]   long_shift_q;
  logic [287:0] matrix_q;
  logic [5:0]   clear_mask_q;

  logic       pending;
  logic       clearing;
  logic       loading_sync;
  logic       loaded_sync;
  logic [5:0] error_sync;

  // STATUS SYNCHRONIZERS
  wdf_sync u_loading_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_loading),
    .q     (loading_sync)
  );

  wdf_sync u_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_loaded),
    .q     (loaded_sync)
  );

  wdf_sync #(
    .WIDTH (6)
  ) u_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_error),
    .q     (error_sync)
  );

  // ADDRESS DECODE
  logic [9:0] word;
  logic       aligned;
  logic       matrix_hit;
  logic       low_hit;
  logic       mapped;
  logic       staged_hit;
  logic       ctrl_hit;
  logic       error_hit;

  assign word       = paddr[11:2];
  assign aligned    = (paddr[1:0] == 2'b00);
  assign matrix_hit = (paddr[11:6] == 6'b000001);
  assign low_hit    = (word <= WORD_DETECT_SHIFT);
  assign mapped     = aligned && (matrix_hit || low_hit);
  assign staged_hit = mapped && (matrix_hit || (word >= WORD_TRACK_FLOOR));
  assign ctrl_hit   = mapped && (word == WORD_CTRL);
  assign error_hit  = mapped && (word == WORD_ERROR);

  // ERROR RESPONSE
  logic access_error;

  assign access_error = !mapped
                     || (pwrite && staged_hit && pending)
                     || (pwrite && ctrl_hit && pwdata[0] && pending)
                     || (pwrite && error_hit && clearing);

  // READ MUX
  logic [31:0] read_value;
  logic [17:0] matrix_word;

  assign matrix_word = matrix_q[18 * paddr[5:2] +: 18];

  always_comb begin
    read_value = 32'd0;
    if (matrix_hit) begin
      read_value = {{14{matrix_word[17]}}, matrix_word};
    end else begin
      case (word)
        WORD_ID:            read_value = ID_VALUE;
        WORD_STATUS:        read_value = {28'd0, clearing, !loaded_sync, loading_sync, pending};
        WORD_ERROR:         read_value = {26'd0, error_sync};
        WORD_TRACK_FLOOR:   read_value = {16'd0, floor_q};
        WORD_TRACK_GAIN:    read_value = {16'd0, beta_q, alpha_q};
        WORD_TRACK_START:   read_value = {14'd0, start_q};
        WORD_DETECT_THRESH: read_value = {16'd0, round_thr_q, lin_thr_q};
        WORD_DETECT_SHIFT:  read_value = {25'd0, long_shift_q, 1'b0, short_shift_q};
        default:            read_value = 32'd0;
      endcase
    end
  end

  // ACCESS PHASE RESPONSE
  // The response is registered on every selected cycle until the transfer
  // completes, so an access whose setup phase fell inside the reset still
  // gets its data when pready rises.
  logic complete;

  assign complete = psel && penable && pready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      pready_q <= 1'b1;
      if (psel && !complete) begin
        pslverr_q <= access_error;
        if (pwrite || access_error) begin
          prdata_q <= 32'd0;
        end else begin
          prdata_q <= read_value;
        end
      end else begin
        pslverr_q <= 1'b0;
        prdata_q  <= 32'd0;
      end
    end
  end

  // WRITES
  logic write_fire;
  logic apply_start;
  logic clear_start;

  assign write_fire  = complete && pwrite && !pslverr_q;
  assign apply_start = write_fire && ctrl_hit && pwdata[0];
  assign clear_start = write_fire && error_hit;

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
    end else if (write_fire) begin
      case (word)
        WORD_TRACK_FLOOR: begin
          floor_q <= pwdata[15:0];
        end
        WORD_TRACK_GAIN: begin
          alpha_q <= pwdata[7:0];
          beta_q  <= pwdata[15:8];
        end
        WORD_TRACK_START: begin
          start_q <= pwdata[17:0];
        end
        WORD_DETECT_THRESH: begin
          lin_thr_q   <= pwdata[7:0];
          round_thr_q <= pwdata[15:8];
        end
        WORD_DETECT_SHIFT: begin
          short_shift_q <= pwdata[2:0];
          long_shift_q  <= pwdata[6:4];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_matrix
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        matrix_q[18 * entry +: 18] <= DEFAULT_MATRIX[18 * entry +: 18];
      end else if (write_fire && matrix_hit && (paddr[5:2] == entry)) begin
        matrix_q[18 * entry +: 18] <= pwdata[17:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_mask_q <= 6'd0;
    end else if (clear_start) begin
      clear_mask_q <= pwdata[5:0];
    end
  end

  // APPLY AND CLEAR HANDSHAKES
  wdf_handshake_tx u_apply_tx (
    .clk   (clk),
    .rst_n (rst_n),
    .start (apply_start),
    .ack   (apply_ack),
    .req   (apply_req),
    .busy  (pending)
  );

  wdf_handshake_tx u_clear_tx (
    .clk   (clk),
    .rst_n (rst_n),
    .start (clear_start),
    .ack   (clear_ack),
    .req   (clear_req),
    .busy  (clearing)
  );

  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  assign stage_floor       = floor_q;
  assign stage_alpha       = alpha_q;
  assign stage_beta        = beta_q;
  assign stage_start       = start_q;
  assign stage_lin_thr     = lin_thr_q;
  assign stage_round_thr   = round_thr_q;
  assign stage_short_shift = short_shift_q;
  assign stage_long_shift  = long_shift_q;
  assign stage_matrix      = matrix_q;
  assign clear_mask        = clear_mask_q;

endmodule
