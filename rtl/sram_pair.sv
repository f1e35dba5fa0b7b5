// ============================================================================
// sram_pair.sv : 256x128 pair block with clock gate and scan blocking
// ============================================================================

module sram_pair
  import imc_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic access;
  logic clk_macro;

  assign access = ce & ~scan_en;

  // Clock only on an access
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .clk_gated (clk_macro)
  );

  fakeram_256x128 u_macro (
    .clk     (clk_macro),
    .ce_in   (access),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
