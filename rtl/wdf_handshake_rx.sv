// Acknowledge side of a four-phase handshake with a delayed commit check.
module wdf_handshake_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic req,      // from the other clock domain
  input  logic ready,    // destination can take a new transfer
  output logic sample,   // load the crossing data at this edge
  output logic commit,   // the sampled data is good, use it at this edge
  output logic ack
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    ACKNOWLEDGE
  } state_t;

  state_t     state_q;
  logic [1:0] check_count_q;
  logic       req_sync;
  logic       ack_q;

  wdf_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign sample = (state_q == IDLE) && req_sync && ready;
  assign commit = (state_q == CHECK) && req_sync && (check_count_q == 2'd2);

  // COMMIT CHECK
  // The data is sampled when the synchronized request is first seen. A reset
  // of the request side can clear the data and the request together, and the
  // fall of the request reaches req_sync within three edges of the sample, so
  // a sample is only committed if the request is still high three edges on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      check_count_q <= 2'd0;
      ack_q         <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          check_count_q <= 2'd0;
          if (sample) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          check_count_q <= check_count_q + 2'd1;
          if (!req_sync) begin
            state_q <= IDLE;
          end else if (commit) begin
            ack_q   <= 1'b1;
            state_q <= ACKNOWLEDGE;
          end
        end
        default: begin
          check_count_q <= 2'd0;
          if (!req_sync) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign ack = ack_q;

endmodule
