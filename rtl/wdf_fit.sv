// Bead profile fit of each band row and the saturating residual burst.
module wdf_fit #(
  parameter int SOLVE_MULTIPLIERS = 4   // 2 to 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         band_valid,
  input  logic [6:0]   band_k,
  input  logic [15:0]  band_pixel,
  input  logic         band_start,
  input  logic         band_parity,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   band_slot,       // the burst carries the residual metadata
  input  logic         band_first,
  input  logic [3:0]   band_frame,
  input  logic [3:0]   band_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         band_cfg_load,
  input  logic [287:0] cfg_matrix,      // H[i][j] at bits 18*(4*i+j)
  input  logic         burst_start,
  input  logic         burst_parity,
  input  logic [2:0]   burst_slot,
  input  logic [3:0]   burst_frame,
  input  logic [3:0]   burst_count,
  output logic         res_valid,
  output logic [6:0]   res_k,
  output logic [15:0]  res_data,
  output logic [2:0]   res_slot,
  output logic [3:0]   res_frame,
  output logic [3:0]   res_count
);

  localparam int SOLVE_CYCLES = (16 + SOLVE_MULTIPLIERS - 1) / SOLVE_MULTIPLIERS;
  localparam logic [2:0] MOMENT_TAIL = 3'd6;
  localparam logic [3:0] SOLVE_LAST = 4'(SOLVE_CYCLES + ((SOLVE_MULTIPLIERS == 4) ? 5 : 6));
  localparam logic [7:0] RESIDUAL_LAST = 8'd133;

  // BAND INPUT
  logic        in_valid_q;
  logic        in_start_q;
  logic [6:0]  in_k_q;
  logic [15:0] in_pixel_q;
  logic        row_parity_q;
  logic        row_cfg_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_start_q <= 1'b0;
      in_k_q     <= '0;
      in_pixel_q <= '0;
    end else begin
      in_valid_q <= band_valid;
      in_start_q <= band_valid & band_start;
      in_k_q     <= band_k;
      in_pixel_q <= band_pixel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_parity_q   <= 1'b0;
      row_cfg_load_q <= 1'b0;
    end else if (band_start) begin
      row_parity_q   <= band_parity;
      row_cfg_load_q <= band_cfg_load;
    end
  end

  // STAGE CONTROL
  // Every stage enable below is a register on the free clock. The gated edge
  // that follows a rising enable is the first edge of the stage.
  logic [2:0] moment_tail_q;
  logic       moment_gate_q;
  logic [3:0] solve_step_q;
  logic       solve_gate_q;
  logic [7:0] residual_step_q;
  logic       residual_gate_q;
  logic       moments_done;

  assign moments_done = (moment_tail_q == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_tail_q <= '0;
      moment_gate_q <= 1'b0;
    end else begin
      if (band_valid) begin
        moment_tail_q <= MOMENT_TAIL;
      end else if (moment_tail_q != 3'd0) begin
        moment_tail_q <= moment_tail_q - 3'd1;
      end
      moment_gate_q <= band_valid || (moment_tail_q > 3'd1);
    end
  end

  // The solve writes its last coefficient at step SOLVE_LAST: one step for
  // the moments, SOLVE_CYCLES lane selects, then the multiplier, row total,
  // accumulator and rounding stages, with one more stage for the lane sums
  // when a row spans two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_step_q <= '0;
      solve_gate_q <= 1'b0;
    end else begin
      if (moments_done) begin
        solve_step_q <= 4'd1;
      end else if (solve_step_q == SOLVE_LAST) begin
        solve_step_q <= '0;
      end else if (solve_step_q != 4'd0) begin
        solve_step_q <= solve_step_q + 4'd1;
      end
      solve_gate_q <= moments_done || ((solve_step_q != 4'd0) && (solve_step_q != SOLVE_LAST));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_step_q <= '0;
      residual_gate_q <= 1'b0;
    end else begin
      if (burst_start) begin
        residual_step_q <= 8'd1;
      end else if (residual_step_q == RESIDUAL_LAST) begin
        residual_step_q <= '0;
      end else if (residual_step_q != 8'd0) begin
        residual_step_q <= residual_step_q + 8'd1;
      end
      residual_gate_q <= burst_start
                      || ((residual_step_q != 8'd0) && (residual_step_q != RESIDUAL_LAST));
    end
  end

  logic moment_clk;
  logic solve_clk;
  logic residual_clk;

  wdf_clock_gate u_moment_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (moment_gate_q),
    .test_enable (scan_en),
    .gclk        (moment_clk)
  );

  wdf_clock_gate u_solve_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (solve_gate_q),
    .test_enable (scan_en),
    .gclk        (solve_clk)
  );

  wdf_clock_gate u_residual_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (residual_gate_q),
    .test_enable (scan_en),
    .gclk        (residual_clk)
  );

  // MOMENT PRODUCTS
  // The powers of d are built by multiplying the previous product by d once
  // per stage. The pixel is forced to 0 outside the stream, so the
  // accumulators add zeros while the pipeline drains.
  logic               pixel_start_q;
  logic [15:0]        pixel_q;
  logic signed [6:0]  pixel_d_q;
  logic               product1_start_q;
  logic signed [22:0] product1_q;
  logic signed [6:0]  product1_d_q;
  logic               product2_start_q;
  logic [27:0]        product2_q;       // b * d^2 is never negative
  logic signed [6:0]  product2_d_q;
  logic               product3_start_q;
  logic signed [34:0] product3_q;

  always_ff @(posedge moment_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_start_q    <= 1'b0;
      pixel_q          <= '0;
      pixel_d_q        <= '0;
      product1_start_q <= 1'b0;
      product1_q       <= '0;
      product1_d_q     <= '0;
      product2_start_q <= 1'b0;
      product2_q       <= '0;
      product2_d_q     <= '0;
      product3_start_q <= 1'b0;
      product3_q       <= '0;
    end else begin
      pixel_start_q    <= in_start_q;
      pixel_q          <= in_valid_q ? in_pixel_q : 16'd0;
      pixel_d_q        <= {~in_k_q[6], in_k_q[5:0]};
      product1_start_q <= pixel_start_q;
      product1_q       <= $signed({1'b0, pixel_q}) * pixel_d_q;
      product1_d_q     <= pixel_d_q;
      product2_start_q <= product1_start_q;
      product2_q       <= product1_q * product1_d_q;
      product2_d_q     <= product1_d_q;
      product3_start_q <= product2_start_q;
      product3_q       <= $signed({1'b0, product2_q}) * product2_d_q;
    end
  end

  // MOMENT ACCUMULATORS
  // moment_acc2_q and moment_acc3_q add their upper half one cycle after the
  // lower half, with the carry in a register. The upper half of moment_acc2_q
  // takes its start flag from the next product stage, which is one cycle
  // later. All four hold the exact moments two cycles after the last product.
  logic [23:0] moment_acc0_q;
  logic [29:0] moment_acc1_q;
  logic [35:0] moment_acc2_q;
  logic [41:0] moment_acc3_q;
  logic        moment2_carry_q;
  logic [9:0]  moment2_high_q;
  logic        moment3_start_q;
  logic        moment3_carry_q;
  logic [13:0] moment3_high_q;
  logic [18:0] moment2_low_sum;
  logic [21:0] moment3_low_sum;

  assign moment2_low_sum = (product2_start_q ? 19'd0 : {1'b0, moment_acc2_q[17:0]})
                         + {1'b0, product2_q[17:0]};
  assign moment3_low_sum = (product3_start_q ? 22'd0 : {1'b0, moment_acc3_q[20:0]})
                         + {1'b0, product3_q[20:0]};

  always_ff @(posedge moment_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_acc0_q   <= '0;
      moment_acc1_q   <= '0;
      moment_acc2_q   <= '0;
      moment_acc3_q   <= '0;
      moment2_carry_q <= 1'b0;
      moment2_high_q  <= '0;
      moment3_start_q <= 1'b0;
      moment3_carry_q <= 1'b0;
      moment3_high_q  <= '0;
    end else begin
      moment_acc0_q <= (pixel_start_q ? 24'd0 : moment_acc0_q) + {8'd0, pixel_q};
      moment_acc1_q <= (product1_start_q ? 30'd0 : moment_acc1_q) + 30'(product1_q);

      moment_acc2_q[17:0]  <= moment2_low_sum[17:0];
      moment2_carry_q      <= moment2_low_sum[18];
      moment2_high_q       <= product2_q[27:18];
      moment_acc2_q[35:18] <= (product3_start_q ? 18'd0 : moment_acc2_q[35:18])
                            + {8'd0, moment2_high_q} + {17'd0, moment2_carry_q};

      moment_acc3_q[20:0]  <= moment3_low_sum[20:0];
      moment3_carry_q      <= moment3_low_sum[21];
      moment3_high_q       <= product3_q[34:21];
      moment3_start_q      <= product3_start_q;
      moment_acc3_q[41:21] <= (moment3_start_q ? 21'd0 : moment_acc3_q[41:21])
                            + 21'($signed(moment3_high_q)) + {20'd0, moment3_carry_q};
    end
  end

  // COEFFICIENT SOLVE
  logic [71:0] coefficients;

  wdf_fit_solve #(
    .SOLVE_MULTIPLIERS (SOLVE_MULTIPLIERS)
  ) u_solve (
    .clk          (solve_clk),
    .rst_n        (rst_n),
    .start        (solve_step_q == 4'd1),
    .matrix_load  (row_cfg_load_q),
    .cfg_matrix   (cfg_matrix),
    .moment0      (moment_acc0_q),
    .moment1      (moment_acc1_q),
    .moment2      (moment_acc2_q),
    .moment3      (moment_acc3_q),
    .coefficients (coefficients)
  );

  // BAND BUFFER
  // Port A writes each band row into its parity half, port B reads it back in
  // the residual burst.
  logic        read_active_q;
  logic [6:0]  read_k_q;
  logic        burst_parity_q;
  logic [15:0] band_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] port_a_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wdf_sram_2p256x16 u_band_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (in_valid_q),
    .a_we    (1'b1),
    .a_addr  ({row_parity_q, in_k_q}),
    .a_wdata (in_pixel_q),
    .a_wmask (16'hffff),
    .a_rdata (port_a_data),
    .b_en    (read_active_q),
    .b_we    (1'b0),
    .b_addr  ({burst_parity_q, read_k_q}),
    .b_wdata (16'd0),
    .b_wmask (16'd0),
    .b_rdata (band_read_data)
  );

  // RESIDUAL BURST
  // Step j of the burst is the gated edge j cycles after burst_start is
  // sampled. The read enable of column k is set at step k+2, and its data is
  // on band_read_data after step k+4, together with the profile value f_k.
  logic               profile_load;
  logic signed [20:0] profile;
  logic               read_delay1_q;
  logic               read_delay2_q;
  logic signed [22:0] difference;
  logic [15:0]        residual_q;
  logic               residual_valid_q;
  logic [6:0]         residual_k_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_parity_q <= 1'b0;
      res_slot       <= '0;
      res_frame      <= '0;
      res_count      <= '0;
    end else if (burst_start) begin
      burst_parity_q <= burst_parity;
      res_slot       <= burst_slot;
      res_frame      <= burst_frame;
      res_count      <= burst_count;
    end
  end

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_k_q      <= '0;
      read_delay1_q <= 1'b0;
      read_delay2_q <= 1'b0;
    end else begin
      read_active_q <= (residual_step_q >= 8'd2) && (residual_step_q <= 8'd129);
      read_k_q      <= 7'(residual_step_q - 8'd2);
      read_delay1_q <= read_active_q;
      read_delay2_q <= read_delay1_q;
    end
  end

  assign profile_load = (residual_step_q == 8'd3);

  wdf_fit_profile u_profile (
    .clk          (residual_clk),
    .rst_n        (rst_n),
    .load         (profile_load),
    .coefficients (coefficients),
    .profile      (profile)
  );

  assign difference = $signed({7'd0, band_read_data}) - 23'(profile);

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid_q <= 1'b0;
      residual_k_q     <= '0;
      residual_q       <= '0;
    end else begin
      residual_valid_q <= read_delay2_q;
      residual_k_q     <= (read_delay2_q && residual_valid_q) ? residual_k_q + 7'd1 : 7'd0;
      if (!read_delay2_q) begin
        residual_q <= '0;
      end else if (difference > 23'sd32767) begin
        residual_q <= 16'h7fff;
      end else if (difference < -23'sd32768) begin
        residual_q <= 16'h8000;
      end else begin
        residual_q <= difference[15:0];
      end
    end
  end

  assign res_valid = residual_valid_q;
  assign res_k     = residual_k_q;
  assign res_data  = residual_q;

endmodule
