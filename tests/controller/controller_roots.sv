// ============================================================================
// controller_roots.sv : the block's three clock roots without the rest
// ============================================================================

module controller_roots
  import imc_pkg::*;
(
  input  logic       clk_dp,
  input  logic       clk_cal,
  input  logic       clk_ring,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] test_dp_pulses,
  input  logic [1:0] test_cal_pulses,
  input  logic       rst_dp_n,
  input  logic       rst_cal_n,
  input  logic       rst_ring_n,
  output logic       clk_dp_root,
  output logic       clk_cal_root,
  output logic       clk_ring_root
);

  // Instance names follow bloemhof_imc
  clock_controller u_dp_clock (
    .clk_func  (clk_dp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .pulses    (test_dp_pulses),
    .rst_n     (rst_dp_n),
    .clk_out   (clk_dp_root)
  );

  clock_controller u_cal_clock (
    .clk_func  (clk_cal),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .pulses    (test_cal_pulses),
    .rst_n     (rst_cal_n),
    .clk_out   (clk_cal_root)
  );

  ring_clock_mux u_ring_clock (
    .clk_ring  (clk_ring),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (clk_ring_root)
  );

endmodule
