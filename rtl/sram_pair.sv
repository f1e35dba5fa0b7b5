// ============================================================================
// sram_pair.sv : 256x128 pair block with scan blocking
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

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
