// Bead profile f_k of the residual burst by exact forward differences of the cubic.
module wdf_fit_profile (
  input  logic               clk,           // gated, runs for the residual burst only
  input  logic               rst_n,
  input  logic               load,
  input  logic [71:0]        coefficients,  // C_i at bits 18*i
  output logic signed [20:0] profile        // f_k, k counted from the cycle after load
);

  // START VALUES
  // With a_0 = C_0 * 2^18, a_1 = C_1 * 2^12, a_2 = C_2 * 2^6 and a_3 = C_3, the
  // cubic E(d) + 2^17 and its differences at d = -64 are
  //   E  = (C_0 - C_1 + C_2 - C_3) * 2^18 + 2^17
  //   D1 = a_1 - 127 a_2 + 12097 a_3
  //   D2 = 2 a_2 - 378 a_3
  //   D3 = 6 a_3
  // D2 and D3 are always even and are kept halved. D3 / 2 = 3 C_3 is not
  // registered, and D2 / 2 = 64 (C_2 - 3 C_3) + 3 C_3 is summed at the load,
  // so that no register repeats the low bits of C_3 that first_cubic_q holds.
  // The coefficients hold still during the burst, so these registers load on
  // every edge and are valid from the second edge on.
  logic signed [17:0] c0;
  logic signed [17:0] c1;
  logic signed [17:0] c2;
  logic signed [17:0] c3;

  assign c0 = coefficients[17:0];
  assign c1 = coefficients[35:18];
  assign c2 = coefficients[53:36];
  assign c3 = coefficients[71:54];

  logic signed [19:0] edge_sum_q;
  logic signed [25:0] first_linear_q;     // D1 terms of C_1 and C_2, over 64
  logic signed [31:0] first_cubic_q;
  logic signed [32:0] first_seed_q;
  logic signed [19:0] second_upper_q;     // C_2 - 3 C_3
  logic signed [19:0] third;              // D3 / 2
  logic signed [25:0] second_seed;

  assign third = 20'(c3) * 20'sd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_sum_q     <= '0;
      first_linear_q <= '0;
      first_cubic_q  <= '0;
      first_seed_q   <= '0;
      second_upper_q <= '0;
    end else begin
      edge_sum_q     <= 20'(c0) - 20'(c1) + 20'(c2) - 20'(c3);
      first_linear_q <= 26'(c1) * 26'sd64 - 26'(c2) * 26'sd127;
      first_cubic_q  <= 32'(c3) * 32'sd12097;
      first_seed_q   <= 33'(first_linear_q) * 33'sd64 + 33'(first_cubic_q);
      second_upper_q <= 20'(c2) - 20'(c3) * 20'sd3;
    end
  end

  assign second_seed = {second_upper_q, 6'd0} + 26'(third);

  // DIFFERENCE RECURRENCE
  // E and D1 are split at bit 20, and the halved D2 and D3 at bit 19, where
  // the doubled values are split at bit 20. The upper parts add one cycle
  // after the lower parts with the carry in a register, so they hold step
  // k - 1 while the lower parts hold step k. They stay still for the first
  // step after the load, which sets both parts to step 0.
  logic [19:0] profile_low_q;
  logic [18:0] profile_high_q;
  logic        profile_carry_q;
  logic [19:0] first_low_q;
  logic [12:0] first_high_q;
  logic        first_carry_q;
  logic [18:0] second_low_q;
  logic [6:0]  second_high_q;
  logic        second_carry_q;
  logic        hold_q;
  logic [1:0]  low_top_q;
  logic [20:0] profile_low_sum;
  logic [20:0] first_low_sum;
  logic [19:0] second_low_sum;

  assign profile_low_sum = {1'b0, profile_low_q} + {1'b0, first_low_q};
  assign first_low_sum   = {1'b0, first_low_q} + {1'b0, second_low_q, 1'b0};
  assign second_low_sum  = {1'b0, second_low_q} + {1'b0, third[18:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_low_q   <= '0;
      profile_high_q  <= '0;
      profile_carry_q <= 1'b0;
      first_low_q     <= '0;
      first_high_q    <= '0;
      first_carry_q   <= 1'b0;
      second_low_q    <= '0;
      second_high_q   <= '0;
      second_carry_q  <= 1'b0;
      hold_q          <= 1'b0;
    end else if (load) begin
      profile_low_q   <= {edge_sum_q[1:0], 18'h20000};
      profile_high_q  <= 19'($signed(edge_sum_q[19:2]));
      profile_carry_q <= 1'b0;
      first_low_q     <= first_seed_q[19:0];
      first_high_q    <= first_seed_q[32:20];
      first_carry_q   <= 1'b0;
      second_low_q    <= second_seed[18:0];
      second_high_q   <= second_seed[25:19];
      second_carry_q  <= 1'b0;
      hold_q          <= 1'b1;
    end else begin
      profile_low_q   <= profile_low_sum[19:0];
      profile_carry_q <= profile_low_sum[20];
      first_low_q     <= first_low_sum[19:0];
      first_carry_q   <= first_low_sum[20];
      second_low_q    <= second_low_sum[18:0];
      second_carry_q  <= second_low_sum[19];
      hold_q          <= 1'b0;
      if (!hold_q) begin
        profile_high_q <= profile_high_q + 19'($signed(first_high_q)) + {18'd0, profile_carry_q};
        first_high_q   <= first_high_q + 13'($signed(second_high_q)) + {12'd0, first_carry_q};
        second_high_q  <= second_high_q + {7{third[19]}} + {6'd0, second_carry_q};
      end
    end
  end

  // f_k = (E + 2^17) >> 18 is bits 38:18 of the running value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_top_q <= '0;
    end else begin
      low_top_q <= profile_low_q[19:18];
    end
  end

  assign profile = {profile_high_q, low_top_q};

endmodule
