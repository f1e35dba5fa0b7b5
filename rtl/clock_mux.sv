// ============================================================================
// clock_mux.sv : SLVT two-input clock mux from AO22 and inverter
// ============================================================================

module clock_mux
  import imc_pkg::*;
(
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_SL u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
