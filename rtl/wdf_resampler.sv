// Window buffer and band resampler at 1/64 pixel steps.
module wdf_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        win_valid,
  input  logic [7:0]  win_addr,
  input  logic [15:0] win_data,
  input  logic        win_parity,
  input  logic        trk_valid,
  input  logic [6:0]  trk_i0,
  input  logic [5:0]  trk_frac,
  input  logic        trk_parity,
  input  logic [2:0]  trk_slot,
  input  logic        trk_first,
  input  logic [3:0]  trk_frame,
  input  logic [3:0]  trk_count,
  input  logic        trk_cfg_load,
  output logic        band_valid,
  output logic [6:0]  band_k,
  output logic [15:0] band_pixel,
  output logic        band_start,
  output logic        band_parity,
  output logic [2:0]  band_slot,
  output logic        band_first,
  output logic [3:0]  band_frame,
  output logic [3:0]  band_count,
  output logic        band_cfg_load
);

  // BURST CONTROL
  // Cycle n of the burst is T+21+n. Read k is issued in cycle k, its data is
  // on the port in cycle k+2, and beat k leaves band_pixel_q in cycle k+6.
  localparam logic [7:0] READ_LAST  = 8'd128;
  localparam logic [7:0] BEAT_FIRST = 8'd5;
  localparam logic [7:0] BEAT_LAST  = 8'd132;

  logic       burst_q;
  logic [7:0] burst_cycle_q;
  logic       read_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_q       <= 1'b0;
      burst_cycle_q <= '0;
      read_en_q     <= 1'b0;
      band_valid    <= 1'b0;
      band_start    <= 1'b0;
      band_k        <= '0;
    end else begin
      if (trk_valid) begin
        burst_q       <= 1'b1;
        burst_cycle_q <= '0;
      end else if (burst_q) begin
        burst_q       <= (burst_cycle_q != BEAT_LAST);
        burst_cycle_q <= burst_cycle_q + 8'd1;
      end
      if (trk_valid) begin
        read_en_q <= 1'b1;
      end else if (burst_cycle_q == READ_LAST) begin
        read_en_q <= 1'b0;
      end
      band_valid <= burst_q && (burst_cycle_q >= BEAT_FIRST) && (burst_cycle_q <= BEAT_LAST);
      band_start <= burst_q && (burst_cycle_q == BEAT_FIRST);
      band_k     <= burst_cycle_q[6:0] - BEAT_FIRST[6:0];
    end
  end

  // BURST CLOCK
  logic burst_clk;

  wdf_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (trk_valid | burst_q),
    .test_enable (scan_en),
    .gclk        (burst_clk)
  );

  // WINDOW BUFFER
  // Each row is written into the 16-bit half chosen by its parity while the
  // previous row is read from the other half.
  logic [7:0]  read_addr_q;
  logic [31:0] read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port_a_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wdf_sram_2p256x32 u_window_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (win_valid),
    .a_we    (1'b1),
    .a_addr  (win_addr),
    .a_wdata ({win_data, win_data}),
    .a_wmask ({{16{win_parity}}, {16{~win_parity}}}),
    .a_rdata (port_a_data),
    .b_en    (read_en_q),
    .b_we    (1'b0),
    .b_addr  (read_addr_q),
    .b_wdata ('0),
    .b_wmask ('0),
    .b_rdata (read_data)
  );

  // ROW SETTINGS
  logic [5:0] frac_q;

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_q        <= '0;
      band_parity   <= 1'b0;
      band_slot     <= '0;
      band_first    <= 1'b0;
      band_frame    <= '0;
      band_count    <= '0;
      band_cfg_load <= 1'b0;
      read_addr_q   <= '0;
    end else if (trk_valid) begin
      frac_q        <= trk_frac;
      band_parity   <= trk_parity;
      band_slot     <= trk_slot;
      band_first    <= trk_first;
      band_frame    <= trk_frame;
      band_count    <= trk_count;
      band_cfg_load <= trk_cfg_load;
      read_addr_q   <= {1'b0, trk_i0};
    end else begin
      read_addr_q <= read_addr_q + 8'd1;
    end
  end

  // INTERPOLATION
  // b = (64 * left + (right - left) * f + 32) >> 6, which equals the weighted
  // sum of the two neighbours because 64 * left is a multiple of 64.
  logic [15:0] right_pixel;
  logic [15:0] left_q;
  logic [15:0] base_q;
  logic [16:0] step_q;
  logic [15:0] base_delay_q;
  logic [19:0] step_low_q;
  logic [19:0] step_high_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] blend;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] band_pixel_q;

  assign right_pixel = band_parity ? read_data[31:16] : read_data[15:0];
  assign blend       = {2'd0, base_delay_q, 6'd0}
                     + {{4{step_low_q[19]}}, step_low_q}
                     + {step_high_q[19], step_high_q, 3'd0}
                     + 24'd32;

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q       <= '0;
      base_q       <= '0;
      step_q       <= '0;
      base_delay_q <= '0;
      step_low_q   <= '0;
      step_high_q  <= '0;
      band_pixel_q <= '0;
    end else begin
      left_q       <= right_pixel;
      base_q       <= left_q;
      step_q       <= {1'b0, right_pixel} - {1'b0, left_q};
      base_delay_q <= base_q;
      step_low_q   <= $signed(step_q) * $signed({1'b0, frac_q[2:0]});
      step_high_q  <= $signed(step_q) * $signed({1'b0, frac_q[5:3]});
      band_pixel_q <= blend[21:6];
    end
  end

  assign band_pixel = band_pixel_q;

endmodule
