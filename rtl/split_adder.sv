// ============================================================================
// split_adder.sv : prefix adder with a late carry into the upper part
// ============================================================================

module split_adder
  import imc_pkg::*;
#(
  parameter int WIDTH = 34,
  parameter int LOW_W = 15
) (
  input  logic [WIDTH-1:0]       first,
  input  logic [WIDTH-1:0]       second,
  output logic [LOW_W-1:0]       low_sum,
  output logic                   low_carry,
  output logic [WIDTH-LOW_W-1:0] high_sum,        // upper bits without the low carry
  output logic [WIDTH-LOW_W-1:0] high_propagate   // bits that the low carry flips
);

  // The full sum is {high_sum ^ (high_propagate & {low_carry}), low_sum}.
  // Generate and propagate of one prefix are never both set, so the late
  // carry only needs an AND and an XOR per bit.

  localparam int HIGH_W = WIDTH - LOW_W;

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;

  assign generate_bit  = first & second;
  assign propagate_bit = first ^ second;

  // ==========================================================================
  // Kogge-Stone prefixes of each part
  // ==========================================================================

  logic [LOW_W-1:0]  low_generate;
  logic [LOW_W-1:0]  low_propagate;
  logic [HIGH_W-1:0] upper_generate;
  logic [HIGH_W-1:0] upper_propagate;

  prefix_network #(
    .WIDTH         (LOW_W)
  ) low_prefix (
    .generate_in   (generate_bit[LOW_W-1:0]),
    .propagate_in  (propagate_bit[LOW_W-1:0]),
    .generate_out  (low_generate),
    .propagate_out (low_propagate)
  );

  prefix_network #(
    .WIDTH         (HIGH_W)
  ) high_prefix (
    .generate_in   (generate_bit[WIDTH-1:LOW_W]),
    .propagate_in  (propagate_bit[WIDTH-1:LOW_W]),
    .generate_out  (upper_generate),
    .propagate_out (upper_propagate)
  );

  // ==========================================================================
  // Sums
  // ==========================================================================

  assign low_sum        = propagate_bit[LOW_W-1:0] ^ {low_generate[LOW_W-2:0], 1'b0};
  assign low_carry      = low_generate[LOW_W-1];
  assign high_sum       = propagate_bit[WIDTH-1:LOW_W] ^ {upper_generate[HIGH_W-2:0], 1'b0};
  assign high_propagate = {upper_propagate[HIGH_W-2:0], 1'b1};

endmodule
