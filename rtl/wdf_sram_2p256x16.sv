// Two-port 256x16 SRAM with a capture register on each read port.
module wdf_sram_2p256x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_wdata,
  input  logic [15:0] a_wmask,
  output logic [15:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_wdata,
  input  logic [15:0] b_wmask,
  output logic [15:0] b_rdata
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;
  logic [15:0] a_rdata_q;
  logic [15:0] b_rdata_q;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_en & ~scan_en),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_en & ~scan_en),
    .B_WEN       (b_we),
    .B_REN       (~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_wmask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // CAPTURE REGISTERS
  // Clock to DOUT is 5.3 ns at the slow corner, so the capture flops load DOUT
  // directly on every edge with no enable mux. DOUT itself holds between reads.
  always_ff @(posedge clk) begin
    a_rdata_q <= a_dout;
    b_rdata_q <= b_dout;
  end

  assign a_rdata = a_rdata_q;
  assign b_rdata = b_rdata_q;

endmodule
