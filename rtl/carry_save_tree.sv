// ============================================================================
// carry_save_tree.sv : Wallace reduction of rows with 3:2 adders
// ============================================================================

module carry_save_tree
  import imc_pkg::*;
#(
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 32
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // ==========================================================================
  // Level sizes
  // ==========================================================================

  function automatic int rows_after(input int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    for (int level = 0; level < INPUTS; level++) begin
      if (rows_after(level) > OUTPUTS) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  // ==========================================================================
  // Reduction
  // ==========================================================================

  logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first    = level_rows[level][3*group];
      assign second   = level_rows[level][3*group+1];
      assign third    = level_rows[level][3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);

      assign level_rows[level+1][2*group]   = first ^ second ^ third;
      assign level_rows[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < INPUTS; row++) begin : gen_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : gen_output
    if (row < rows_after(LEVELS)) begin : gen_row
      assign reduced[row] = level_rows[LEVELS][row];
    end else begin : gen_empty
      assign reduced[row] = '0;
    end
  end

endmodule
