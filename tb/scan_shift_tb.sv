// Shifts a pseudo-random pattern through the eight scan chains of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20ns;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         band_out_tvalid;
  wire  [31:0] band_out_tdata;
  wire  [2:0]  band_out_tuser;
  wire         band_out_tlast;
  wire         seam_out_tvalid;
  wire  [63:0] seam_out_tdata;
  wire         seam_out_tuser;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wdf dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_in_tvalid   (1'b0),
    .pix_in_tdata    (16'd0),
    .pix_in_tuser    (1'b0),
    .pix_in_tlast    (1'b0),
    .band_out_tvalid (band_out_tvalid),
    .band_out_tdata  (band_out_tdata),
    .band_out_tuser  (band_out_tuser),
    .band_out_tlast  (band_out_tlast),
    .seam_out_tvalid (seam_out_tvalid),
    .seam_out_tdata  (seam_out_tdata),
    .seam_out_tuser  (seam_out_tuser),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SHIFT CLOCKS
  // Both clock ports are driven in phase at the tester's 40 ns.
  always #(HALF_PERIOD) begin
    pix_clk = ~pix_clk;
    apb_clk = ~apb_clk;
  end

  // PATTERN
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int          length [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][$];

  initial begin
    int margin;
    int seed;
    int cycles;
    int longest;
    int failed;

    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain << 24) ^ chain;
      if (state[chain] == 0) state[chain] = 32'h1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = longest + margin;

    // SHIFT
    // A bit driven before rising edge n is in the last flop after edge
    // n + length - 1, so it is read at the falling edge that follows.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
      @(posedge pix_clk);
      @(negedge pix_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            if (mismatches[chain] < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]]);
            mismatches[chain]++;
          end
        end
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d %s", chain, length[chain],
               compared[chain], mismatches[chain], mismatches[chain] == 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] < margin) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
