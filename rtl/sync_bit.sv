// ============================================================================
// sync_bit.sv : two-flop synchronizer for one level
// ============================================================================

module sync_bit
  import imc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    if (rst) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
