// ============================================================================
// controller_gate.sv : SLVT clock gate with test enable tied low
// ============================================================================

module controller_gate
  import imc_pkg::*;
(
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  // The test enable stays low so the gate is closed whenever the pulse
  // generator is idle, including through shift.
  ICGx1_ASAP7_75t_SL u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clk_gated)
  );

endmodule
