// Checks in four states that no control output is unknown after both resets.
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime PIX_HALF = 3.7035ns;
  localparam realtime APB_HALF = 10ns;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        pix_rst_n;
  logic        apb_rst_n;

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
  wire  [7:0]  scan_out;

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
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // The APB clock starts a third of a cycle late, so that the two asynchronous
  // clocks do not start in phase.
  always #(PIX_HALF) pix_clk = ~pix_clk;

  initial begin
    #(APB_HALF * 2 / 3);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // RESETS
  bit pix_released = 0;
  bit apb_released = 0;

  initial begin
    pix_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge pix_clk);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    pix_released = 1;
  end

  initial begin
    apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released = 1;
  end

  // CHECKS
  // Outputs are sampled at every falling edge of their own clock, half a
  // cycle after the rising edge that launched them.
  int pix_cycles = 0;
  int apb_cycles = 0;
  int unknown_control = 0;
  int unknown_data = 0;

  `define CHECK_CONTROL(port) \
    if ($isunknown(port)) begin \
      if (unknown_control < 10) $display("%t control output %s is %b", $realtime, `"port`", port); \
      unknown_control++; \
    end

  `define CHECK_DATA(port) \
    if ($isunknown(port)) begin \
      if (unknown_data < 10) $display("%t note: data output %s is %h", $realtime, `"port`", port); \
      unknown_data++; \
    end

  initial $timeformat(-9, 1, " ns", 10);

  always @(negedge pix_clk) begin
    if (pix_released && pix_cycles < CHECK_CYCLES) begin
      pix_cycles++;
      `CHECK_CONTROL(band_out_tvalid)
      `CHECK_CONTROL(band_out_tlast)
      `CHECK_CONTROL(band_out_tuser)
      `CHECK_CONTROL(seam_out_tvalid)
      `CHECK_CONTROL(seam_out_tuser)
      `CHECK_DATA(band_out_tdata)
      `CHECK_DATA(seam_out_tdata)
    end
  end

  always @(negedge apb_clk) begin
    if (apb_released && apb_cycles < CHECK_CYCLES) begin
      apb_cycles++;
      `CHECK_CONTROL(apb_pready)
      `CHECK_CONTROL(apb_pslverr)
      `CHECK_DATA(apb_prdata)
    end
  end

  // RESULT
  initial begin
    wait (pix_cycles == CHECK_CYCLES && apb_cycles == CHECK_CYCLES);
    $display("checked %0d pix_clk and %0d apb_clk cycles after reset", pix_cycles, apb_cycles);
    $display("unknown control samples %0d, unknown data samples %0d", unknown_control,
             unknown_data);
    if (unknown_control != 0) begin
      $display("RESET XCHECK FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
