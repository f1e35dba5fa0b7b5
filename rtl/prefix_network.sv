// ============================================================================
// prefix_network.sv : Kogge-Stone generate and propagate prefixes
// ============================================================================

module prefix_network
  import imc_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic [WIDTH-1:0] generate_out,   // carry out of bits [i:0]
  output logic [WIDTH-1:0] propagate_out   // bits [i:0] all propagate
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level_generate;
  logic [LEVELS:0][WIDTH-1:0] level_propagate;

  assign level_generate[0]  = generate_in;
  assign level_propagate[0] = propagate_in;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;

    for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
      if (index < SPAN) begin : gen_pass
        assign level_generate[level+1][index]  = level_generate[level][index];
        assign level_propagate[level+1][index] = level_propagate[level][index];
      end else begin : gen_merge
        assign level_generate[level+1][index]  = level_generate[level][index]
                                               | (level_propagate[level][index] & level_generate[level][index-SPAN]);
        assign level_propagate[level+1][index] = level_propagate[level][index] & level_propagate[level][index-SPAN];
      end
    end
  end

  assign generate_out  = level_generate[LEVELS];
  assign propagate_out = level_propagate[LEVELS];

endmodule
