// ============================================================================
// sequential_divider.sv : restoring divide of a magnitude by a pivot
// ============================================================================

module sequential_divider
  import imc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [63:0] magnitude,
  input  logic [30:0] divisor,
  output logic        done,
  output logic [63:0] quotient
);

  logic        running;
  logic [6:0]  count;
  logic [63:0] dividend;
  logic [30:0] remainder;
  logic [32:0] difference;
  logic        unused_carry;

  // Trial subtraction
  // The caller keeps the divisor below 2^31, so the remainder needs 31 bits
  // and the trial difference 33.
  prefix_adder #(
    .WIDTH (33)
  ) u_trial (
    .a         ({1'b0, remainder, dividend[63]}),
    .b         (~{2'b00, divisor}),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (unused_carry)
  );

  // Quotient bits
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        running   <= 1'b1;
        remainder <= '0;
        dividend  <= magnitude;
        count     <= 7'd64;
      end else if (running) begin
        dividend <= {dividend[62:0], 1'b0};
        quotient <= {quotient[62:0], ~difference[32]};
        if (difference[32]) begin
          remainder <= {remainder[29:0], dividend[63]};
        end else begin
          remainder <= difference[30:0];
        end
        count <= count - 7'd1;
        if (count == 7'd1) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
