// Ring of eight residual rows that feeds seven rows per column to the detectors.
module wdf_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [6:0]   res_k,
  input  logic [15:0]  res_data,
  input  logic [2:0]   res_slot,
  input  logic [3:0]   res_frame,
  input  logic [3:0]   res_count,
  input  logic         out_start,
  input  logic [3:0]   out_frame,
  input  logic [3:0]   out_count,
  output logic         column_read,     // column read issued, 0 to 127
  output logic [6:0]   column_index,
  output logic         detect_valid,    // columns 0 to 130, the last three empty
  output logic [7:0]   detect_column,
  output logic [127:0] detect_residual  // 16 bits per slot, absent slots 0
);

  localparam logic [7:0] LAST_COLUMN = 8'd130;  // three empty columns close the box

  // WRITE SIDE
  logic        write_q;
  logic [1:0]  write_memory_q;
  logic [7:0]  write_address_q;
  logic [15:0] write_data_q;
  logic [7:0]  tag_valid_q;
  logic [3:0]  tag_frame_q [8];
  logic [3:0]  tag_count_q [8];
  logic        write_enable;
  logic        write_clk;

  assign write_enable = res_valid | write_q;

  wdf_clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_memory_q <= '0;
      write_address_q <= '0;
      write_data_q <= '0;
      for (int slot = 0; slot < 8; slot++) begin
        tag_valid_q[slot] <= 1'b0;
        tag_frame_q[slot] <= '0;
        tag_count_q[slot] <= '0;
      end
    end else begin
      write_q <= res_valid;
      write_memory_q <= res_slot[2:1];
      write_address_q <= {res_slot[0], res_k};
      write_data_q <= res_data;
      if (res_valid && res_k == 7'd0) begin
        tag_valid_q[res_slot] <= 1'b1;
        tag_frame_q[res_slot] <= res_frame;
        tag_count_q[res_slot] <= res_count;
      end
    end
  end

  // READ SEQUENCE
  logic read_active_q;
  logic read_enable;
  logic read_clk;

  assign read_enable = out_start | read_active_q;

  wdf_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  logic       sweep_q;
  logic [7:0] column_q;
  logic [3:0] row_frame_q;
  logic [3:0] row_count_q;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= 1'b0;
      column_q <= '0;
      row_frame_q <= '0;
      row_count_q <= '0;
    end else if (out_start) begin
      sweep_q <= 1'b1;
      column_q <= '0;
      row_frame_q <= out_frame;
      row_count_q <= out_count;
    end else if (sweep_q) begin
      column_q <= column_q + 8'd1;
      if (column_q == LAST_COLUMN) begin
        sweep_q <= 1'b0;
      end
    end
  end

  // SLOTS PRESENT IN THE BOX
  // A slot is read only while its tag holds one of the rows count-3 to
  // count+3 of the output row's frame. The slot of count+4 and the columns
  // 128 to 130 are never read.
  logic [7:0] present;
  logic [3:0] tag_offset [8];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      tag_offset[slot] = tag_count_q[slot] - row_count_q;
      present[slot] = sweep_q && !column_q[7] && tag_valid_q[slot]
                      && (tag_frame_q[slot] == row_frame_q)
                      && (tag_offset[slot] <= 4'd3 || tag_offset[slot] >= 4'd13);
    end
  end

  // PORT ASSIGNMENT
  // The residual write always takes port A. The other slot of that memory
  // then reads on port B, and the written slot is absent from the box.
  logic [3:0] write_next;
  logic [3:0] even_on_b;
  logic [3:0] read_a;
  logic [3:0] read_b;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      write_next[memory] = res_valid && (res_slot[2:1] == 2'(memory));
      even_on_b[memory] = write_next[memory] && res_slot[0];
      read_a[memory] = present[2 * memory] && !write_next[memory];
      read_b[memory] = even_on_b[memory] ? present[2 * memory] : present[2 * memory + 1];
    end
  end

  // READ REQUEST AND DATA PIPELINE
  logic       read_valid_q;
  logic       column_read_q;
  logic [7:0] read_column_q;
  logic [3:0] read_a_q;
  logic [3:0] read_b_q;
  logic [3:0] even_on_b_q;
  logic [7:0] present_q;
  logic       fetch_valid_q;
  logic [7:0] fetch_column_q;
  logic [3:0] fetch_even_on_b_q;
  logic [7:0] fetch_present_q;
  logic       arrive_valid_q;
  logic [7:0] arrive_column_q;
  logic [3:0] arrive_even_on_b_q;
  logic [7:0] arrive_present_q;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      column_read_q <= 1'b0;
      read_column_q <= '0;
      read_a_q <= '0;
      read_b_q <= '0;
      even_on_b_q <= '0;
      present_q <= '0;
      fetch_valid_q <= 1'b0;
      fetch_column_q <= '0;
      fetch_even_on_b_q <= '0;
      fetch_present_q <= '0;
      arrive_valid_q <= 1'b0;
      arrive_column_q <= '0;
      arrive_even_on_b_q <= '0;
      arrive_present_q <= '0;
    end else begin
      read_valid_q <= sweep_q;
      column_read_q <= sweep_q && !column_q[7];
      read_column_q <= column_q;
      read_a_q <= read_a;
      read_b_q <= read_b;
      even_on_b_q <= even_on_b;
      present_q <= present;

      fetch_valid_q <= read_valid_q;
      fetch_column_q <= read_column_q;
      fetch_even_on_b_q <= even_on_b_q;
      fetch_present_q <= present_q;

      arrive_valid_q <= fetch_valid_q;
      arrive_column_q <= fetch_column_q;
      arrive_even_on_b_q <= fetch_even_on_b_q;
      arrive_present_q <= fetch_present_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
    end else begin
      read_active_q <= out_start | sweep_q | read_valid_q | fetch_valid_q | arrive_valid_q;
    end
  end

  // HISTORY MEMORIES
  logic [3:0]  port_a_enable;
  logic [3:0]  port_a_write;
  logic [7:0]  port_a_address [4];
  logic [7:0]  port_b_address [4];
  logic [15:0] port_a_data [4];
  logic [15:0] port_b_data [4];

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      port_a_write[memory] = write_q && (write_memory_q == 2'(memory));
      port_a_enable[memory] = port_a_write[memory] || read_a_q[memory];
      port_a_address[memory] = port_a_write[memory] ? write_address_q : {1'b0, read_column_q[6:0]};
      port_b_address[memory] = {!even_on_b_q[memory], read_column_q[6:0]};
    end
  end

  wdf_sram_2p256x16 u_history0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (port_a_enable[0]),
    .a_we    (port_a_write[0]),
    .a_addr  (port_a_address[0]),
    .a_wdata (write_data_q),
    .a_wmask (16'hffff),
    .a_rdata (port_a_data[0]),
    .b_en    (read_b_q[0]),
    .b_we    (1'b0),
    .b_addr  (port_b_address[0]),
    .b_wdata (16'h0000),
    .b_wmask (16'h0000),
    .b_rdata (port_b_data[0])
  );

  wdf_sram_2p256x16 u_history1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (port_a_enable[1]),
    .a_we    (port_a_write[1]),
    .a_addr  (port_a_address[1]),
    .a_wdata (write_data_q),
    .a_wmask (16'hffff),
    .a_rdata (port_a_data[1]),
    .b_en    (read_b_q[1]),
    .b_we    (1'b0),
    .b_addr  (port_b_address[1]),
    .b_wdata (16'h0000),
    .b_wmask (16'h0000),
    .b_rdata (port_b_data[1])
  );

  wdf_sram_2p256x16 u_history2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (port_a_enable[2]),
    .a_we    (port_a_write[2]),
    .a_addr  (port_a_address[2]),
    .a_wdata (write_data_q),
    .a_wmask (16'hffff),
    .a_rdata (port_a_data[2]),
    .b_en    (read_b_q[2]),
    .b_we    (1'b0),
    .b_addr  (port_b_address[2]),
    .b_wdata (16'h0000),
    .b_wmask (16'h0000),
    .b_rdata (port_b_data[2])
  );

  wdf_sram_2p256x16 u_history3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (port_a_enable[3]),
    .a_we    (port_a_write[3]),
    .a_addr  (port_a_address[3]),
    .a_wdata (write_data_q),
    .a_wmask (16'hffff),
    .a_rdata (port_a_data[3]),
    .b_en    (read_b_q[3]),
    .b_we    (1'b0),
    .b_addr  (port_b_address[3]),
    .b_wdata (16'h0000),
    .b_wmask (16'h0000),
    .b_rdata (port_b_data[3])
  );

  // DETECTOR INPUTS
  logic [15:0] lane [8];

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      if (!arrive_present_q[2 * memory]) begin
        lane[2 * memory] = '0;
      end else if (arrive_even_on_b_q[memory]) begin
        lane[2 * memory] = port_b_data[memory];
      end else begin
        lane[2 * memory] = port_a_data[memory];
      end
      lane[2 * memory + 1] = arrive_present_q[2 * memory + 1] ? port_b_data[memory] : '0;
    end
  end

  logic         detect_valid_q;
  logic [7:0]   detect_column_q;
  logic [127:0] detect_residual_q;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid_q <= 1'b0;
      detect_column_q <= '0;
      detect_residual_q <= '0;
    end else begin
      detect_valid_q <= arrive_valid_q;
      detect_column_q <= arrive_column_q;
      for (int slot = 0; slot < 8; slot++) begin
        detect_residual_q[16 * slot +: 16] <= lane[slot];
      end
    end
  end

  assign column_read = column_read_q;
  assign column_index = read_column_q[6:0];
  assign detect_valid = detect_valid_q;
  assign detect_column = detect_column_q;
  assign detect_residual = detect_residual_q;

  // READ SWEEP ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(out_start, 2) |-> column_read && column_index == 7'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
                   column_read && column_index == 7'd0 |-> $past(out_start, 2));
  assert property (@(posedge clk) disable iff (!rst_n)
                   column_read && column_index != 7'd127
                   |=> column_read && column_index == $past(column_index) + 7'd1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   column_read && column_index == 7'd127 |=> !column_read);

endmodule
