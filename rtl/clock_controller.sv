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
  logic       clk_gated;
  logic       clk_test;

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
  // Gate and muxes
  // ==========================================================================

  controller_gate u_gate (
    .clk       (clk_func),
    .enable    (gate_enable),
    .clk_gated (clk_gated)
  );

  clock_mux u_test_mux (
    .clk0    (clk_gated),
    .clk1    (scan_clk),
    .select  (scan_en),
    .clk_out (clk_test)
  );

  clock_mux u_mode_mux (
    .clk0    (clk_func),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
