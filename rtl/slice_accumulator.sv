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
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] total
);

  localparam int SLICES = WIDTH / SLICE_W;

  // Keep these arrays packed. Yosys reads an unpacked array of registers as
  // a memory, may widen its words and then names the flops after the wider
  // words, so the netlist's carry_in[1][1] held carry_in[2][1] of the RTL.
  logic [SLICES-1:0][SLICE_W-1:0] part;
  logic [SLICES-2:0]              carry_out;
  logic [SLICES-1:0][SLICE_W:0]   next;
  logic [SLICES-1:0][SLICE_W-1:0] next_part;
  logic [SLICES-2:0]              next_carry;

  // Slice adders
  always_comb begin
    next[0] = (SLICE_W + 1)'(part[0]) + (SLICE_W + 1)'(addend[SLICE_W-1:0]);
    for (int s = 1; s < SLICES; s++) begin
      next[s] = (SLICE_W + 1)'(part[s])
              + (SLICE_W + 1)'(addend[s*SLICE_W +: SLICE_W])
              + (SLICE_W + 1)'(carry_out[s-1]);
    end
    for (int s = 0; s < SLICES; s++) begin
      next_part[s] = SLICE_W'(next[s]);
    end
    for (int s = 0; s < SLICES - 1; s++) begin
      // A shift, not a bit select: Icarus 13 rejects a bit select of a
      // packed array element inside a loop.
      next_carry[s] = 1'(next[s] >> SLICE_W);
    end
  end

  // Slice and carry registers
  // The carries keep moving up after the last add, so the sum settles
  // SLICES - 1 cycles later.
  always_ff @(posedge clk) begin
    if (clear) begin
      part      <= '0;
      carry_out <= '0;
    end else begin
      part      <= next_part;
      carry_out <= next_carry;
    end
  end

  assign total = part;

endmodule
