// Coefficient solve of the bead profile fit, streamed through SOLVE_MULTIPLIERS multipliers.
module wdf_fit_solve #(
  parameter int SOLVE_MULTIPLIERS = 4
) (
  input  logic         clk,           // gated, runs for the solve only
  input  logic         rst_n,
  input  logic         start,
  input  logic         matrix_load,
  input  logic [287:0] cfg_matrix,
  input  logic [23:0]  moment0,
  input  logic [29:0]  moment1,
  input  logic [35:0]  moment2,
  input  logic [41:0]  moment3,
  output logic [71:0]  coefficients   // C_i at bits 18*i
);

  localparam int LANES = SOLVE_MULTIPLIERS;
  localparam int CYCLES = (16 + LANES - 1) / LANES;
  localparam int CYCLE_BITS = (CYCLES > 4) ? 3 : 2;
  localparam int SUM_BITS = (LANES == 2) ? 31 : 32;   // lanes times 2^29, signed
  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(CYCLES - 1);

  localparam logic signed [17:0] DEFAULT_MATRIX [16] = '{
    18'sd2305,   18'sd90,     -18'sd3845,  -18'sd210,
    18'sd90,     18'sd19202,  -18'sd450,   -18'sd26891,
    -18'sd3845,  -18'sd450,   18'sd11548,  18'sd1051,
    -18'sd210,   -18'sd26891, 18'sd1051,   18'sd44838
  };

  // SCHEDULE
  // Product p = 4*i + j is H[i][j] * Ms_j. Cycle c takes the products
  // c*LANES to c*LANES + LANES - 1 in lane order. With three lanes the 16
  // products take six cycles: (0,1,2) (3,4,5) (6,7,8) (9,10,11) (12,13,14)
  // (15), so rows 0 to 3 end in cycles 1, 2, 3 and 5, and cycles 1 and 2
  // also begin the next row.
  function automatic logic [4:0] product_index(input logic [CYCLE_BITS-1:0] cycle, input int lane);
    return 5'(int'(cycle) * LANES + lane);
  endfunction

  function automatic logic [1:0] cycle_row(input logic [CYCLE_BITS-1:0] cycle);
    return 2'(product_index(cycle, 0) >> 2);
  endfunction

  function automatic logic cycle_ends_row(input logic [CYCLE_BITS-1:0] cycle);
    logic [4:0] last;
    last = product_index(cycle, LANES - 1);
    return (last > 5'd15) || (last[1:0] == 2'd3) || (2'(last >> 2) != cycle_row(cycle));
  endfunction

  function automatic logic lane_in_next_row(input logic [CYCLE_BITS-1:0] cycle, input int lane);
    logic [4:0] index;
    index = product_index(cycle, lane);
    return (index <= 5'd15) && (2'(index >> 2) != cycle_row(cycle));
  endfunction

  // MATRIX AND SCALED MOMENTS
  // The active matrix is held as its difference (XOR) from the default, so
  // that every register clears to 0. A reset synchronizer that is low from
  // time 0 gives no falling edge in simulation, and a register with a
  // non-zero reset value would then keep its start value.
  logic [17:0]        matrix_change_q [16];
  logic signed [17:0] matrix [16];
  logic signed [23:0] scaled_q [4];

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      matrix[entry] = matrix_change_q[entry] ^ DEFAULT_MATRIX[entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        matrix_change_q[entry] <= '0;
      end
      for (int n = 0; n < 4; n++) begin
        scaled_q[n] <= '0;
      end
    end else if (start) begin
      if (matrix_load) begin
        for (int entry = 0; entry < 16; entry++) begin
          matrix_change_q[entry] <= cfg_matrix[18 * entry +: 18] ^ DEFAULT_MATRIX[entry];
        end
      end
      scaled_q[0] <= moment0;
      scaled_q[1] <= 24'((moment1 + 30'd32) >> 6);
      scaled_q[2] <= 24'((moment2 + 36'd2048) >> 12);
      scaled_q[3] <= 24'((moment3 + 42'd131072) >> 18);
    end
  end

  // LANE SELECT
  logic                  select_run_q;
  logic [CYCLE_BITS-1:0] select_cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_run_q   <= 1'b0;
      select_cycle_q <= '0;
    end else if (start) begin
      select_run_q   <= 1'b1;
      select_cycle_q <= '0;
    end else if (select_run_q) begin
      select_run_q   <= (select_cycle_q != LAST_CYCLE);
      select_cycle_q <= select_cycle_q + 1'b1;
    end
  end

  logic signed [17:0]    lane_matrix_q [LANES];
  logic                  lane_valid_q;
  logic [CYCLE_BITS-1:0] lane_cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_matrix_q[lane] <= '0;
      end
      lane_valid_q <= 1'b0;
      lane_cycle_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (select_run_q && product_index(select_cycle_q, lane) <= 5'd15) begin
          lane_matrix_q[lane] <= matrix[4'(product_index(select_cycle_q, lane))];
        end else begin
          lane_matrix_q[lane] <= '0;
        end
      end
      lane_valid_q <= select_run_q;
      lane_cycle_q <= select_cycle_q;
    end
  end

  // MULTIPLIERS
  // Each 18 x 24 product is split at bit 12 of the moment into two partial
  // products, and the two halves are summed separately up to the row total.
  logic signed [23:0]    lane_moment [LANES];
  logic signed [29:0]    low_product_q [LANES];
  logic signed [29:0]    high_product_q [LANES];
  logic                  product_valid_q;
  logic [CYCLE_BITS-1:0] product_cycle_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_moment[lane] = scaled_q[2'(product_index(lane_cycle_q, lane))];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        low_product_q[lane]  <= '0;
        high_product_q[lane] <= '0;
      end
      product_valid_q <= 1'b0;
      product_cycle_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        low_product_q[lane]  <= lane_matrix_q[lane] * $signed({1'b0, lane_moment[lane][11:0]});
        high_product_q[lane] <= lane_matrix_q[lane] * $signed(lane_moment[lane][23:12]);
      end
      product_valid_q <= lane_valid_q;
      product_cycle_q <= lane_cycle_q;
    end
  end

  // LANE SUMS AND ROW TOTALS
  logic signed [31:0] low_sum;
  logic signed [31:0] high_sum;
  logic signed [19:0] row_low_q;        // bits 31:12 of the low total
  logic signed [31:0] row_high_q;
  logic               row_valid_q;
  logic [1:0]         row_index_q;

  always_comb begin
    low_sum  = '0;
    high_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_in_next_row(product_cycle_q, lane)) begin
        low_sum  = low_sum + 32'(low_product_q[lane]);
        high_sum = high_sum + 32'(high_product_q[lane]);
      end
    end
  end

  if (LANES == 4) begin : g_whole_rows
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_low_q   <= '0;
        row_high_q  <= '0;
        row_valid_q <= 1'b0;
        row_index_q <= '0;
      end else begin
        row_low_q   <= 20'(low_sum >>> 12);
        row_high_q  <= high_sum;
        row_valid_q <= product_valid_q;
        row_index_q <= cycle_row(product_cycle_q);
      end
    end
  end else begin : g_split_rows
    // A row that spans two cycles is kept in the open totals. With three
    // lanes the products of the next row are summed separately and open the
    // next row in the cycle that the current row ends.
    logic signed [SUM_BITS-1:0] low_sum_q;
    logic signed [SUM_BITS-1:0] high_sum_q;
    logic                       sum_valid_q;
    logic [CYCLE_BITS-1:0]      sum_cycle_q;
    logic signed [31:0]         open_low_q;
    logic signed [31:0]         open_high_q;
    logic signed [31:0]         total_low;
    logic signed [31:0]         total_high;
    logic signed [30:0]         next_low_q;     // at most two lanes
    logic signed [30:0]         next_high_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_sum_q   <= '0;
        high_sum_q  <= '0;
        sum_valid_q <= 1'b0;
        sum_cycle_q <= '0;
      end else begin
        low_sum_q   <= SUM_BITS'(low_sum);
        high_sum_q  <= SUM_BITS'(high_sum);
        sum_valid_q <= product_valid_q;
        sum_cycle_q <= product_cycle_q;
      end
    end

    if (LANES == 3) begin : g_next_row
      logic signed [31:0] next_low;
      logic signed [31:0] next_high;

      always_comb begin
        next_low  = '0;
        next_high = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_in_next_row(product_cycle_q, lane)) begin
            next_low  = next_low + 32'(low_product_q[lane]);
            next_high = next_high + 32'(high_product_q[lane]);
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          next_low_q  <= '0;
          next_high_q <= '0;
        end else begin
          next_low_q  <= 31'(next_low);
          next_high_q <= 31'(next_high);
        end
      end
    end else begin : g_same_row
      assign next_low_q  = '0;
      assign next_high_q = '0;
    end

    assign total_low  = open_low_q + 32'(low_sum_q);
    assign total_high = open_high_q + 32'(high_sum_q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open_low_q  <= '0;
        open_high_q <= '0;
        row_low_q   <= '0;
        row_high_q  <= '0;
        row_valid_q <= 1'b0;
        row_index_q <= '0;
      end else begin
        if (cycle_ends_row(sum_cycle_q)) begin
          open_low_q  <= 32'(next_low_q);
          open_high_q <= 32'(next_high_q);
        end else begin
          open_low_q  <= total_low;
          open_high_q <= total_high;
        end
        row_low_q   <= 20'(total_low >>> 12);
        row_high_q  <= total_high;
        row_valid_q <= sum_valid_q && cycle_ends_row(sum_cycle_q);
        row_index_q <= cycle_row(sum_cycle_q);
      end
    end
  end

  // ACCUMULATOR
  // Acc_i = high * 2^12 + low. Only Acc_i >> 16 reaches the rounding, so the
  // row register keeps bits 31:12 of the low total and the accumulator keeps
  // bits 43:16 of Acc_i.
  logic signed [27:0] acc_top_q;
  logic               acc_valid_q;
  logic [1:0]         acc_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_top_q   <= '0;
      acc_valid_q <= 1'b0;
      acc_index_q <= '0;
    end else begin
      acc_top_q   <= 28'((row_high_q + 32'(row_low_q)) >>> 4);
      acc_valid_q <= row_valid_q;
      acc_index_q <= row_index_q;
    end
  end

  // ROUND AND SATURATE
  // C_i = sat((Acc_i + 2^16) >> 17) = sat(((Acc_i >> 16) + 1) >> 1).
  logic signed [26:0] halved;
  logic signed [17:0] coefficient;
  logic signed [17:0] coefficient_q [4];

  assign halved = 27'((acc_top_q + 28'sd1) >>> 1);

  always_comb begin
    if (halved > 27'sd131071) begin
      coefficient = 18'sd131071;
    end else if (halved < -27'sd131072) begin
      coefficient = -18'sd131072;
    end else begin
      coefficient = halved[17:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        coefficient_q[i] <= '0;
      end
    end else if (acc_valid_q) begin
      coefficient_q[acc_index_q] <= coefficient;
    end
  end

  assign coefficients = {coefficient_q[3], coefficient_q[2], coefficient_q[1], coefficient_q[0]};

endmodule
