// ============================================================================
// prefix_adder.sv : Kogge-Stone adder with carry in and out
// ============================================================================

module prefix_adder
  import imc_pkg::*;
#(
  parameter int WIDTH = 64
)
(
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] carry;

  assign propagate = a ^ b;

  // The carry in joins bit 0 as a generate term
  always_comb begin
    generate_bits[0]  = a & b;
    propagate_bits[0] = propagate;
    generate_bits[0][0] = (a[0] & b[0]) | (propagate[0] & carry_in);

    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << l)) begin
          generate_bits[l+1][i]  = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i - (1 << l)]);
          propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i - (1 << l)];
        end else begin
          generate_bits[l+1][i]  = generate_bits[l][i];
          propagate_bits[l+1][i] = propagate_bits[l][i];
        end
      end
    end
  end

  assign carry     = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum       = propagate ^ carry;
  assign carry_out = generate_bits[LEVELS][WIDTH-1];

endmodule
