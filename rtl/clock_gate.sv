// ============================================================================
// clock_gate.sv : SRAM clock gate on the kit's ICG cell
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  // The cell is fixed here because the flow never maps or resizes ICG cells.
  // Its delay at the macro pin's load matches a leaf buffer's, so the gate can
  // take a leaf buffer's place in the tree.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clk_gated)
  );

endmodule
