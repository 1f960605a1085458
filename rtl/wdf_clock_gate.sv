// Integrated clock gate on the kit's latch-based gating cell.
module wdf_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic gate_enable;

  // The gate stays open while the domain is in reset, so that registers
  // behind it see clock edges then and take their reset values even where
  // the reset has no falling edge of its own (a simulation starting in reset).
  assign gate_enable = enable | ~rst_n;

  sg13g2_slgcp_1 u_icg (
    .GCLK (gclk),
    .GATE (gate_enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
