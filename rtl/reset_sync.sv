// ============================================================================
// reset_sync.sv : asynchronous assert, two-stage synchronous release
// ============================================================================

module reset_sync
  import imc_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  output logic rst
);

  // These two flops keep their asynchronous reset and stay out of the scan
  // chains, because no scan flop of the library has one.
  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign rst = stage[1];

endmodule
