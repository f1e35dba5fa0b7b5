// ============================================================================
// sram_taps.sv : two-clock 128x64 tap-set half with clock gates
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

  logic write;
  logic read;
  logic wclk_macro;
  logic rclk_macro;

  assign write = we & ~scan_en;
  assign read  = re & ~scan_en;

  // Write port on cal's writes, read port under dp's read lock
  clock_gate u_write_gate (
    .clk       (wclk),
    .enable    (write),
    .clk_gated (wclk_macro)
  );

  clock_gate u_read_gate (
    .clk       (rclk),
    .enable    (read),
    .clk_gated (rclk_macro)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wclk_macro),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_macro),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
