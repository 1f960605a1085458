diff -ruN a/rtl/wdf.sv b/rtl/wdf.sv
--- a/rtl/wdf.sv
+++ b/rtl/wdf.sv
@@ -73,6 +73,7 @@
   wdf_apb u_apb (
     .clk               (apb_clk),
     .rst_n             (apb_rst_sync_n),
+    .scan_en           (scan_en),
     .psel              (apb_psel),
     .penable           (apb_penable),
     .pwrite            (apb_pwrite),
@@ -116,6 +117,7 @@
   wdf_config_cdc u_config_cdc (
     .clk               (pix_clk),
     .rst_n             (pix_rst_sync_n),
+    .scan_en           (scan_en),
     .stage_floor       (stage_floor),
     .stage_alpha       (stage_alpha),
     .stage_beta        (stage_beta),
diff -ruN a/rtl/wdf_apb.sv b/rtl/wdf_apb.sv
--- a/rtl/wdf_apb.sv
+++ b/rtl/wdf_apb.sv
@@ -2,6 +2,7 @@
 module wdf_apb (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         psel,
   input  logic         penable,
   input  logic         pwrite,
@@ -190,7 +191,20 @@
   assign apply_start = write_fire && ctrl_hit && pwdata[0];
   assign clear_start = write_fire && error_hit;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // STAGED REGISTER CLOCK
+  // Every staged register and the clear mask load only on a completed write,
+  // so they sit behind one clock gate opened by write_fire.
+  logic staged_clk;
+
+  wdf_clock_gate u_staged_gate (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .enable      (write_fire),
+    .test_enable (scan_en),
+    .gclk        (staged_clk)
+  );
+
+  always_ff @(posedge staged_clk or negedge rst_n) begin
     if (!rst_n) begin
       floor_q       <= 16'h0100;
       alpha_q       <= 8'h80;
@@ -227,7 +241,7 @@
   end
 
   for (genvar entry = 0; entry < 16; entry++) begin : g_matrix
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge staged_clk or negedge rst_n) begin
       if (!rst_n) begin
         matrix_q[18 * entry +: 18] <= DEFAULT_MATRIX[18 * entry +: 18];
       end else if (write_fire && matrix_hit && (paddr[5:2] == entry)) begin
@@ -236,7 +250,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge staged_clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_mask_q <= 6'd0;
     end else if (clear_start) begin
diff -ruN a/rtl/wdf_config_cdc.sv b/rtl/wdf_config_cdc.sv
--- a/rtl/wdf_config_cdc.sv
+++ b/rtl/wdf_config_cdc.sv
@@ -2,6 +2,7 @@
 module wdf_config_cdc (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   // staged set from the APB domain, stable while apply_req is high
   input  logic [15:0]  stage_floor,
@@ -78,7 +79,19 @@
     .ack    (apply_ack)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The holding copy loads only at a sample, so it sits behind a clock gate
+  // opened by the sample itself.
+  logic hold_clk;
+
+  wdf_clock_gate u_hold_gate (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .enable      (apply_sample),
+    .test_enable (scan_en),
+    .gclk        (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk or negedge rst_n) begin
     if (!rst_n) begin
       floor_q       <= 16'h0100;
       alpha_q       <= 8'h80;
diff -ruN a/rtl/wdf_fit.sv b/rtl/wdf_fit.sv
--- a/rtl/wdf_fit.sv
+++ b/rtl/wdf_fit.sv
@@ -287,6 +287,7 @@
 
   wdf_sram_2p256x16 u_band_buffer (
     .clk     (clk),
+    .rst_n   (rst_n),
     .scan_en (scan_en),
     .a_en    (in_valid_q),
     .a_we    (1'b1),
diff -ruN a/rtl/wdf_history.sv b/rtl/wdf_history.sv
--- a/rtl/wdf_history.sv
+++ b/rtl/wdf_history.sv
@@ -220,6 +220,7 @@
 
   wdf_sram_2p256x16 u_history0 (
     .clk     (clk),
+    .rst_n   (rst_n),
     .scan_en (scan_en),
     .a_en    (port_a_enable[0]),
     .a_we    (port_a_write[0]),
@@ -237,6 +238,7 @@
 
   wdf_sram_2p256x16 u_history1 (
     .clk     (clk),
+    .rst_n   (rst_n),
     .scan_en (scan_en),
     .a_en    (port_a_enable[1]),
     .a_we    (port_a_write[1]),
@@ -254,6 +256,7 @@
 
   wdf_sram_2p256x16 u_history2 (
     .clk     (clk),
+    .rst_n   (rst_n),
     .scan_en (scan_en),
     .a_en    (port_a_enable[2]),
     .a_we    (port_a_write[2]),
@@ -271,6 +274,7 @@
 
   wdf_sram_2p256x16 u_history3 (
     .clk     (clk),
+    .rst_n   (rst_n),
     .scan_en (scan_en),
     .a_en    (port_a_enable[3]),
     .a_we    (port_a_write[3]),
diff -ruN a/rtl/wdf_linear.sv b/rtl/wdf_linear.sv
--- a/rtl/wdf_linear.sv
+++ b/rtl/wdf_linear.sv
@@ -69,6 +69,7 @@
 
   wdf_sram_2p256x32 u_column_averages (
     .clk     (clk),
+    .rst_n   (rst_n),
     .scan_en (scan_en),
     .a_en    (write_q),
     .a_we    (1'b1),
diff -ruN a/rtl/wdf_resampler.sv b/rtl/wdf_resampler.sv
--- a/rtl/wdf_resampler.sv
+++ b/rtl/wdf_resampler.sv
@@ -88,6 +88,7 @@
 
   wdf_sram_2p256x32 u_window_buffer (
     .clk     (clk),
+    .rst_n   (rst_n),
     .scan_en (scan_en),
     .a_en    (win_valid),
     .a_we    (1'b1),
diff -ruN a/rtl/wdf_sram_2p256x16.sv b/rtl/wdf_sram_2p256x16.sv
--- a/rtl/wdf_sram_2p256x16.sv
+++ b/rtl/wdf_sram_2p256x16.sv
@@ -1,6 +1,7 @@
 // Two-port 256x16 SRAM with a capture register on each read port.
 module wdf_sram_2p256x16 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
   input  logic        a_en,
   input  logic        a_we,
@@ -21,11 +22,24 @@
   logic [15:0] a_rdata_q;
   logic [15:0] b_rdata_q;
 
+  // PORT CONTROLS
+  // WEN and REN are raised only for an access, so an idle port draws no
+  // read or write energy at its clock edges.
+  logic a_write;
+  logic a_read;
+  logic b_write;
+  logic b_read;
+
+  assign a_write = a_en & a_we & ~scan_en;
+  assign a_read  = a_en & ~a_we & ~scan_en;
+  assign b_write = b_en & b_we & ~scan_en;
+  assign b_read  = b_en & ~b_we & ~scan_en;
+
   RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
     .A_CLK       (clk),
     .A_MEN       (a_en & ~scan_en),
-    .A_WEN       (a_we),
-    .A_REN       (~a_we),
+    .A_WEN       (a_write),
+    .A_REN       (a_read),
     .A_ADDR      (a_addr),
     .A_DIN       (a_wdata),
     .A_DLY       (1'b1),
@@ -41,8 +55,8 @@
     .A_BIST_BM   ('0),
     .B_CLK       (clk),
     .B_MEN       (b_en & ~scan_en),
-    .B_WEN       (b_we),
-    .B_REN       (~b_we),
+    .B_WEN       (b_write),
+    .B_REN       (b_read),
     .B_ADDR      (b_addr),
     .B_DIN       (b_wdata),
     .B_DLY       (1'b1),
@@ -60,9 +74,45 @@
 
   // CAPTURE REGISTERS
   // Clock to DOUT is 5.3 ns at the slow corner, so the capture flops load DOUT
-  // directly on every edge with no enable mux. DOUT itself holds between reads.
-  always_ff @(posedge clk) begin
+  // directly with no enable mux. DOUT changes only at a read and holds
+  // between reads, so each port's capture flops are clocked only at the edge
+  // after a read of that port, through a gate enabled by the registered read.
+  logic a_read_q;
+  logic b_read_q;
+  logic a_capture_clk;
+  logic b_capture_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      a_read_q <= 1'b0;
+      b_read_q <= 1'b0;
+    end else begin
+      a_read_q <= a_read;
+      b_read_q <= b_read;
+    end
+  end
+
+  wdf_clock_gate u_a_capture_gate (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .enable      (a_read_q),
+    .test_enable (scan_en),
+    .gclk        (a_capture_clk)
+  );
+
+  wdf_clock_gate u_b_capture_gate (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .enable      (b_read_q),
+    .test_enable (scan_en),
+    .gclk        (b_capture_clk)
+  );
+
+  always_ff @(posedge a_capture_clk) begin
     a_rdata_q <= a_dout;
+  end
+
+  always_ff @(posedge b_capture_clk) begin
     b_rdata_q <= b_dout;
   end
 
diff -ruN a/rtl/wdf_sram_2p256x32.sv b/rtl/wdf_sram_2p256x32.sv
--- a/rtl/wdf_sram_2p256x32.sv
+++ b/rtl/wdf_sram_2p256x32.sv
@@ -1,6 +1,7 @@
 // Two-port 256x32 SRAM with a capture register on each read port.
 module wdf_sram_2p256x32 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
   input  logic        a_en,
   input  logic        a_we,
@@ -21,11 +22,24 @@
   logic [31:0] a_rdata_q;
   logic [31:0] b_rdata_q;
 
+  // PORT CONTROLS
+  // WEN and REN are raised only for an access, so an idle port draws no
+  // read or write energy at its clock edges.
+  logic a_write;
+  logic a_read;
+  logic b_write;
+  logic b_read;
+
+  assign a_write = a_en & a_we & ~scan_en;
+  assign a_read  = a_en & ~a_we & ~scan_en;
+  assign b_write = b_en & b_we & ~scan_en;
+  assign b_read  = b_en & ~b_we & ~scan_en;
+
   RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
     .A_CLK       (clk),
     .A_MEN       (a_en & ~scan_en),
-    .A_WEN       (a_we),
-    .A_REN       (~a_we),
+    .A_WEN       (a_write),
+    .A_REN       (a_read),
     .A_ADDR      (a_addr),
     .A_DIN       (a_wdata),
     .A_DLY       (1'b1),
@@ -41,8 +55,8 @@
     .A_BIST_BM   ('0),
     .B_CLK       (clk),
     .B_MEN       (b_en & ~scan_en),
-    .B_WEN       (b_we),
-    .B_REN       (~b_we),
+    .B_WEN       (b_write),
+    .B_REN       (b_read),
     .B_ADDR      (b_addr),
     .B_DIN       (b_wdata),
     .B_DLY       (1'b1),
@@ -60,9 +74,45 @@
 
   // CAPTURE REGISTERS
   // Clock to DOUT is 5.3 ns at the slow corner, so the capture flops load DOUT
-  // directly on every edge with no enable mux. DOUT itself holds between reads.
-  always_ff @(posedge clk) begin
+  // directly with no enable mux. DOUT changes only at a read and holds
+  // between reads, so each port's capture flops are clocked only at the edge
+  // after a read of that port, through a gate enabled by the registered read.
+  logic a_read_q;
+  logic b_read_q;
+  logic a_capture_clk;
+  logic b_capture_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      a_read_q <= 1'b0;
+      b_read_q <= 1'b0;
+    end else begin
+      a_read_q <= a_read;
+      b_read_q <= b_read;
+    end
+  end
+
+  wdf_clock_gate u_a_capture_gate (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .enable      (a_read_q),
+    .test_enable (scan_en),
+    .gclk        (a_capture_clk)
+  );
+
+  wdf_clock_gate u_b_capture_gate (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .enable      (b_read_q),
+    .test_enable (scan_en),
+    .gclk        (b_capture_clk)
+  );
+
+  always_ff @(posedge a_capture_clk) begin
     a_rdata_q <= a_dout;
+  end
+
+  always_ff @(posedge b_capture_clk) begin
     b_rdata_q <= b_dout;
   end
 
