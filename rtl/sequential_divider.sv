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
  input  logic [63:0] divisor,
  output logic        done,
  output logic [63:0] quotient
);

  typedef enum logic [1:0] {
    IDLE,
    MAGNITUDE,
    ITERATE,
    SIGN
  } state_t;

  state_t      state;
  logic [6:0]  count;
  logic        negative;
  logic [63:0] magnitude;
  logic [87:0] dividend;
  logic [63:0] remainder;
  logic [63:0] bits;
  logic [64:0] minuend;
  logic [64:0] subtrahend;
  logic [64:0] difference;
  logic        unused_carry;

  // Shared subtractor: magnitude, trial subtraction, then sign
  always_comb begin
    case (state)
      ITERATE: begin
        minuend    = {remainder, dividend[87]};
        subtrahend = {1'b0, divisor};
      end
      SIGN: begin
        minuend    = '0;
        subtrahend = {1'b0, bits};
      end
      default: begin
        minuend    = '0;
        subtrahend = {numerator[63], numerator};
      end
    endcase
  end

  prefix_adder #(
    .WIDTH (65)
  ) u_subtract (
    .a         (minuend),
    .b         (~subtrahend),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (unused_carry)
  );

  // Sequence
  // The divisor is positive, so the remainder stays below 2^63 and the
  // trial difference needs one bit above it. Numerators below 2^40 skip
  // the 24 leading quotient bits, which are zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state    <= MAGNITUDE;
            negative <= numerator[63];
            magnitude <= numerator[63] ? difference[63:0] : numerator;
          end
        end

        MAGNITUDE: begin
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
          bits     <= {bits[62:0], ~difference[64]};
          if (difference[64]) begin
            remainder <= minuend[63:0];
          end else begin
            remainder <= difference[63:0];
          end
          count <= count - 7'd1;
          if (count == 7'd1) begin
            state <= SIGN;
          end
        end

        SIGN: begin
          state    <= IDLE;
          done     <= 1'b1;
          quotient <= negative ? difference[63:0] : bits;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
