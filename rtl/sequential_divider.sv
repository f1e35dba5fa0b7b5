// ============================================================================
// sequential_divider.sv : restoring divide of (numerator << 24) by a pivot
// ============================================================================

module sequential_divider
  import imc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [63:0] numerator,
  input  logic [30:0] divisor,
  output logic        done,
  output logic [63:0] quotient
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ITERATE,
    SIGN
  } state_t;

  state_t      state;
  logic [6:0]  count;
  logic        negative;
  logic [63:0] magnitude;
  logic [87:0] dividend;
  logic [30:0] remainder;
  logic [63:0] bits;
  logic [63:0] negate_input;
  logic [63:0] negated;
  logic [32:0] difference;
  logic        unused_negate_carry;
  logic        unused_trial_carry;

  // Negation of the numerator on entry and of the quotient on exit
  assign negate_input = (state == SIGN) ? bits : numerator;

  prefix_adder #(
    .WIDTH (64)
  ) u_negate (
    .a         ('0),
    .b         (~negate_input),
    .carry_in  (1'b1),
    .sum       (negated),
    .carry_out (unused_negate_carry)
  );

  // Trial subtraction
  // The caller keeps the divisor below 2^31, so the remainder needs 31 bits
  // and the trial difference 33.
  prefix_adder #(
    .WIDTH (33)
  ) u_trial (
    .a         ({1'b0, remainder, dividend[87]}),
    .b         (~{2'b00, divisor}),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (unused_trial_carry)
  );

  // Sequence
  // Numerators below 2^40 skip the 24 leading quotient bits, which are zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state     <= SETUP;
            negative  <= numerator[63];
            magnitude <= numerator[63] ? negated : numerator;
          end
        end

        SETUP: begin
          state     <= ITERATE;
          remainder <= '0;
          if (magnitude[63:40] == '0) begin
            dividend <= {magnitude[39:0], 48'd0};
            count    <= 7'd64;
          end else begin
            dividend <= {magnitude, 24'd0};
            count    <= 7'd88;
          end
        end

        ITERATE: begin
          dividend <= {dividend[86:0], 1'b0};
          bits     <= {bits[62:0], ~difference[32]};
          if (difference[32]) begin
            remainder <= {remainder[29:0], dividend[87]};
          end else begin
            remainder <= difference[30:0];
          end
          count <= count - 7'd1;
          if (count == 7'd1) begin
            state <= SIGN;
          end
        end

        SIGN: begin
          state    <= IDLE;
          done     <= 1'b1;
          quotient <= negative ? negated : bits;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
