// ============================================================================
// booth_encoder.sv : radix-4 Booth digits of a signed operand
// ============================================================================

module booth_encoder
  import imc_pkg::*;
#(
  parameter int WIDTH = PAIR_SAMPLE_W
)
(
  input  logic [WIDTH-1:0]   operand,
  output logic [WIDTH/2-1:0] digit_one,
  output logic [WIDTH/2-1:0] digit_two,
  output logic [WIDTH/2-1:0] digit_neg
);

  logic [WIDTH:0] extended;

  assign extended = {operand, 1'b0};

  always_comb begin
    for (int k = 0; k < WIDTH / 2; k++) begin
      digit_one[k] = extended[2*k+1] ^ extended[2*k];
      digit_two[k] = (extended[2*k+2] & ~extended[2*k+1] & ~extended[2*k])
                   | (~extended[2*k+2] & extended[2*k+1] & extended[2*k]);
      digit_neg[k] = extended[2*k+2];
    end
  end

endmodule
