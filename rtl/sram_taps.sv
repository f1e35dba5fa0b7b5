// ============================================================================
// sram_taps.sv : two-clock 128x64 tap-set half with scan blocking
// ============================================================================

module sram_taps
  import imc_pkg::*;
(
  input  logic        wclk,
  input  logic        rclk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (we & ~scan_en),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re & ~scan_en),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
