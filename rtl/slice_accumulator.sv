// ============================================================================
// slice_accumulator.sv : 48-bit running sum with registered slice carries
// ============================================================================

module slice_accumulator
  import imc_pkg::*;
#(
  parameter int WIDTH   = ACC_W,
  parameter int SLICE_W = 12
)
(
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] addend_sum,
  input  logic [WIDTH-1:0] addend_carry,
  output logic [WIDTH-1:0] total
);

  localparam int SLICES = WIDTH / SLICE_W;

  logic [SLICE_W-1:0] part [SLICES];
  logic [1:0]         carry_in [SLICES];
  logic [SLICE_W+1:0] next [SLICES];

  // Slice adders
  // Three operands and a carry of at most 2 give a carry out of at most 2.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      next[s] = (SLICE_W + 2)'(part[s])
              + (SLICE_W + 2)'(addend_sum[s*SLICE_W +: SLICE_W])
              + (SLICE_W + 2)'(addend_carry[s*SLICE_W +: SLICE_W])
              + (SLICE_W + 2)'(carry_in[s]);
    end
  end

  // Slice and carry registers
  // The carries keep moving up after the last add, so the sum settles
  // SLICES - 1 cycles later.
  always_ff @(posedge clk) begin
    carry_in[0] <= 2'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (clear) begin
        part[s] <= '0;
      end else begin
        part[s] <= next[s][SLICE_W-1:0];
      end
    end
    for (int s = 1; s < SLICES; s++) begin
      if (clear) begin
        carry_in[s] <= 2'd0;
      end else begin
        carry_in[s] <= next[s-1][SLICE_W+1:SLICE_W];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      total[s*SLICE_W +: SLICE_W] = part[s];
    end
  end

endmodule
