// ============================================================================
// ring_clock_mux.sv : ring clock root, scan_clk in shift only
// ============================================================================

module ring_clock_mux
  import imc_pkg::*;
(
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_out
);

  clock_mux u_mux (
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .select  (test_mode & scan_en),
    .clk_out (clk_out)
  );

endmodule
