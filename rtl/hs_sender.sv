// ============================================================================
// hs_sender.sv : four-phase request side of a crossing
// ============================================================================

module hs_sender
  import imc_pkg::*;
#(
  parameter int W = 1,
  parameter int R = 1
)
(
  input  logic         clk,
  input  logic         rst,

  // Local side
  input  logic         send,
  input  logic [W-1:0] send_data,
  input  logic         keep,
  output logic         busy,
  output logic         done,
  output logic         failed,
  output logic [R-1:0] response,

  // Crossing
  output logic         req,
  output logic [W-1:0] req_data,
  input  logic         ack,
  input  logic         ack_aborted,
  input  logic [R-1:0] ack_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    LOCK,
    RELEASE
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       ack_seen;

  sync_bit u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack),
    .q   (ack_seen)
  );

  // RELEASE waits until the synchronizer has refilled before it trusts a low
  // ack, because the synchronizer reads low for two cycles after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      state  <= RELEASE;
      settle <= 2'b00;
      req    <= 1'b0;
      done   <= 1'b0;
      failed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      done   <= 1'b0;
      failed <= 1'b0;

      case (state)
        IDLE: begin
          if (send) begin
            req   <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack_seen) begin
            if (ack_aborted) begin
              failed <= 1'b1;
              req    <= 1'b0;
              state  <= RELEASE;
            end else if (keep) begin
              done   <= 1'b1;
              state  <= LOCK;
            end else begin
              done   <= 1'b1;
              req    <= 1'b0;
              state  <= RELEASE;
            end
          end
        end

        LOCK: begin
          if (!keep) begin
            req   <= 1'b0;
            state <= RELEASE;
          end
        end

        default: begin
          if (settle[1] && !ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held data
  always_ff @(posedge clk) begin
    if (state == IDLE && send) begin
      req_data <= send_data;
    end
    if (state == REQUEST && ack_seen && !ack_aborted) begin
      response <= ack_data;
    end
  end

  assign busy = (state != IDLE);

endmodule
