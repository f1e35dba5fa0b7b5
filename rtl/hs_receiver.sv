// ============================================================================
// hs_receiver.sv : four-phase acknowledge side of a crossing
// ============================================================================

module hs_receiver
  import imc_pkg::*;
#(
  parameter int W = 1,
  parameter int R = 1
)
(
  input  logic         clk,
  input  logic         rst,

  // Crossing
  input  logic         req,
  input  logic [W-1:0] req_data,

  // Local side
  output logic         pending,
  output logic [W-1:0] event_data,
  input  logic         respond,
  input  logic [R-1:0] respond_data,
  output logic         held,

  // Crossing
  output logic         ack,
  output logic         ack_aborted,
  output logic [R-1:0] ack_data
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    RAISE,
    ACKED
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       req_seen;
  logic       armed;
  logic       withdrawn;

  sync_bit u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_seen)
  );

  // Arming waits until the synchronizer has refilled after a reset. Its low
  // output in those two cycles would otherwise arm the receiver, and a
  // request held high across the reset would deliver a stale event.
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      settle      <= 2'b00;
      armed       <= 1'b0;
      withdrawn   <= 1'b0;
      pending     <= 1'b0;
      held        <= 1'b0;
      ack         <= 1'b0;
      ack_aborted <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};

      case (state)
        IDLE: begin
          if (settle[1]) begin
            if (!req_seen) begin
              armed <= 1'b1;
            end else if (armed) begin
              pending   <= 1'b1;
              withdrawn <= 1'b0;
              state     <= PENDING;
            end else begin
              ack_aborted <= 1'b1;
              state       <= RAISE;
            end
          end
        end

        // A request that falls before the response belongs to a sender that
        // was reset. It gets no acknowledge, because a later request from
        // that sender would take it for its own.
        PENDING: begin
          if (!req_seen) begin
            withdrawn <= 1'b1;
          end
          if (respond) begin
            pending <= 1'b0;
            if (withdrawn || !req_seen) begin
              state <= IDLE;
            end else begin
              ack_aborted <= 1'b0;
              held        <= 1'b1;
              state       <= RAISE;
            end
          end
        end

        RAISE: begin
          ack   <= 1'b1;
          state <= ACKED;
        end

        default: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            held  <= 1'b0;
            armed <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held data
  always_ff @(posedge clk) begin
    if (state == IDLE && settle[1] && req_seen && armed) begin
      event_data <= req_data;
    end
    if (state == PENDING && respond) begin
      ack_data <= respond_data;
    end
  end

endmodule
