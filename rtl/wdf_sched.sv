// Output event queue that starts the residual burst and the band output of every row.
module wdf_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       row_event,
  input  logic       row_first,
  input  logic [3:0] row_count,
  input  logic [3:0] frame_id,
  input  logic       trk_valid,
  input  logic       trk_cfg_load,
  output logic       burst_start,
  output logic       burst_parity,
  output logic [2:0] burst_slot,
  output logic [3:0] burst_frame,
  output logic [3:0] burst_count,
  output logic       out_start,
  output logic [2:0] out_slot,
  output logic       out_first,
  output logic [3:0] out_frame,
  output logic [3:0] out_count,
  output logic       out_cfg_load
);

  // row_event is a pulse at T+1. A match loads the start register one cycle
  // later, so burst_start is a pulse at T+600 and out_start at T+6587.
  localparam logic [12:0] BURST_DELAY = 13'd598;
  localparam logic [12:0] OUTPUT_DELAY = 13'd6585;
  localparam int ENTRIES = 6;

  // TIMESTAMP
  logic [12:0] time_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 13'd1;
    end
  end

  // QUEUE STORAGE
  // The entries change only at a row event and at the tracker result.
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = row_event | trk_valid;

  wdf_clock_gate u_queue_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  logic [12:0] entry_due_q      [ENTRIES];
  logic        entry_first_q    [ENTRIES];
  logic [3:0]  entry_frame_q    [ENTRIES];
  logic [3:0]  entry_count_q    [ENTRIES];
  logic        entry_cfg_load_q [ENTRIES];
  logic [2:0]  write_pointer_q;
  logic [2:0]  newest_q;
  logic [12:0] burst_due_q;
  logic [3:0]  burst_frame_q;
  logic [3:0]  burst_count_q;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_due_q[index] <= '0;
        entry_first_q[index] <= 1'b0;
        entry_frame_q[index] <= '0;
        entry_count_q[index] <= '0;
        entry_cfg_load_q[index] <= 1'b0;
      end
      write_pointer_q <= '0;
      newest_q <= '0;
      burst_due_q <= '0;
      burst_frame_q <= '0;
      burst_count_q <= '0;
    end else begin
      if (row_event) begin
        entry_due_q[write_pointer_q] <= time_q + OUTPUT_DELAY;
        entry_first_q[write_pointer_q] <= row_first;
        entry_frame_q[write_pointer_q] <= frame_id;
        entry_count_q[write_pointer_q] <= row_count;
        entry_cfg_load_q[write_pointer_q] <= 1'b0;
        newest_q <= write_pointer_q;
        if (write_pointer_q == 3'(ENTRIES - 1)) begin
          write_pointer_q <= '0;
        end else begin
          write_pointer_q <= write_pointer_q + 3'd1;
        end
        burst_due_q <= time_q + BURST_DELAY;
        burst_frame_q <= frame_id;
        burst_count_q <= row_count;
      end

      // The tracker result of a row comes 19 cycles after its event, before
      // any later event, so it belongs to the newest entry.
      if (trk_valid) begin
        entry_cfg_load_q[newest_q] <= trk_cfg_load;
      end
    end
  end

  // ENTRY STATE
  logic [ENTRIES-1:0] entry_valid_q;
  logic [2:0]         read_pointer_q;
  logic               burst_pending_q;
  logic               output_due;
  logic               burst_due;

  assign output_due = entry_valid_q[read_pointer_q] && (entry_due_q[read_pointer_q] == time_q);
  assign burst_due = burst_pending_q && (burst_due_q == time_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      read_pointer_q <= '0;
      burst_pending_q <= 1'b0;
    end else begin
      if (row_event) begin
        entry_valid_q[write_pointer_q] <= 1'b1;
      end
      if (output_due) begin
        entry_valid_q[read_pointer_q] <= 1'b0;
        if (read_pointer_q == 3'(ENTRIES - 1)) begin
          read_pointer_q <= '0;
        end else begin
          read_pointer_q <= read_pointer_q + 3'd1;
        end
      end

      if (row_event) begin
        burst_pending_q <= 1'b1;
      end else if (burst_due) begin
        burst_pending_q <= 1'b0;
      end
    end
  end

  // START PULSES
  logic       burst_start_q;
  logic       out_start_q;
  logic       out_first_q;
  logic [3:0] out_frame_q;
  logic [3:0] out_count_q;
  logic       out_cfg_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start_q <= 1'b0;
      out_start_q <= 1'b0;
      out_first_q <= 1'b0;
      out_frame_q <= '0;
      out_count_q <= '0;
      out_cfg_load_q <= 1'b0;
    end else begin
      burst_start_q <= burst_due;
      out_start_q <= output_due;
      if (output_due) begin
        out_first_q <= entry_first_q[read_pointer_q];
        out_frame_q <= entry_frame_q[read_pointer_q];
        out_count_q <= entry_count_q[read_pointer_q];
        out_cfg_load_q <= entry_cfg_load_q[read_pointer_q];
      end
    end
  end

  assign burst_start = burst_start_q;
  assign burst_parity = burst_count_q[0];
  assign burst_slot = burst_count_q[2:0];
  assign burst_frame = burst_frame_q;
  assign burst_count = burst_count_q;

  assign out_start = out_start_q;
  assign out_slot = out_count_q[2:0];
  assign out_first = out_first_q;
  assign out_frame = out_frame_q;
  assign out_count = out_count_q;
  assign out_cfg_load = out_cfg_load_q;

  // SCHEDULE ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
                   row_event |=> burst_due_q + 13'd1 == $past(time_q) + 13'd599);
  assert property (@(posedge clk) disable iff (!rst_n)
                   burst_start |-> time_q == burst_due_q + 13'd1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   row_event |=> entry_due_q[newest_q] + 13'd1 == $past(time_q) + 13'd6586);
  assert property (@(posedge clk) disable iff (!rst_n)
                   out_start |-> time_q == $past(entry_due_q[read_pointer_q]) + 13'd1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   read_pointer_q < 3'(ENTRIES) && write_pointer_q < 3'(ENTRIES)
                   && newest_q < 3'(ENTRIES));

endmodule
