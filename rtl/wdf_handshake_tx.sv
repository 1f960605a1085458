// Request side of a four-phase handshake between asynchronous clocks.
module wdf_handshake_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic start,   // accepted only while busy is 0
  input  logic ack,     // from the other clock domain
  output logic req,
  output logic busy
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    WAIT_RELEASE
  } state_t;

  state_t state_q;
  logic   ack_sync;
  logic   req_q;

  wdf_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // HANDSHAKE STATE
  // After a reset of this side the acknowledge of an earlier request can
  // still be high, so a new request waits for it to fall first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      req_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= WAIT_ACK_LOW;
          end
        end
        WAIT_ACK_LOW: begin
          if (!ack_sync) begin
            req_q   <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            req_q   <= 1'b0;
            state_q <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign req  = req_q;
  assign busy = (state_q != IDLE);

endmodule
