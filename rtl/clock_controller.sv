// ============================================================================
// clock_controller.sv : domain clock root with at-speed capture pulses
// ============================================================================

module clock_controller
  import imc_pkg::*;
(
  input  logic       clk_func,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] pulses,
  input  logic       rst_n,
  output logic       clk_out
);

  logic [1:0] scan_en_sync;
  logic       scan_en_last;
  logic       capture_start;
  logic [1:0] remaining;
  logic [1:0] remaining_next;
  logic       gate_enable;
  logic       enable_in;
  logic       enable_latched;
  logic       shift;
  logic       shift_n;

  // ==========================================================================
  // Pulse generator
  // ==========================================================================

  assign capture_start = scan_en_last & ~scan_en_sync[1];

  always_comb begin
    remaining_next = remaining;
    if (capture_start) begin
      remaining_next = pulses;
    end else if (remaining != 2'd0) begin
      remaining_next = remaining - 2'd1;
    end
  end

  // Unscanned flops with an asynchronous reset
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      scan_en_sync <= 2'b00;
      scan_en_last <= 1'b0;
      remaining    <= 2'd0;
      gate_enable  <= 1'b0;
    end else begin
      scan_en_sync <= {scan_en_sync[0], scan_en};
      scan_en_last <= scan_en_sync[1];
      remaining    <= remaining_next;
      gate_enable  <= (remaining_next != 2'd0);
    end
  end

  // ==========================================================================
  // Enable latch
  // ==========================================================================

  // The enable is forced on outside test mode. The latch is transparent while
  // clk_func is low, so the enable only moves while the root gate is closed.
  assign enable_in = ~test_mode | gate_enable;

  DLLx1_ASAP7_75t_SL u_enable_latch (
    .CLK (clk_func),
    .D   (enable_in),
    .Q   (enable_latched)
  );

  // ==========================================================================
  // Root gate
  // ==========================================================================

  // The functional clock and the capture pulses cross the same cell, and
  // scan_clk enters on the other term in shift only.
  assign shift   = test_mode & scan_en;
  assign shift_n = ~shift;

  AO32x1_ASAP7_75t_SL u_root_gate (
    .A1 (clk_func),
    .A2 (enable_latched),
    .A3 (shift_n),
    .B1 (scan_clk),
    .B2 (shift),
    .Y  (clk_out)
  );

endmodule
