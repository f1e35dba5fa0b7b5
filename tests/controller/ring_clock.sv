// ============================================================================
// ring_clock.sv : clk_ring of the test procedure
// ============================================================================

`timescale 1ps/1fs

module ring_clock (
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_clk,
  input  logic [1:0] test_dp_pulses,
  input  logic [1:0] test_cal_pulses,
  output logic       clk_ring
);

  localparam int RING_HALF  = 10000;
  localparam int RING_START = 3730;
  localparam int PULSE_LAG  = 2500;

  // Free in functional mode, stopped low once test_mode is high
  initial begin
    clk_ring = 1'b0;
    #(RING_START);
    while (!test_mode || clk_ring) begin
      clk_ring = ~clk_ring;
      #(RING_HALF);
    end
  end

  // Capture pulse of a ring pattern
  always @(negedge scan_en) begin
    if (test_mode && test_dp_pulses == 2'd0 && test_cal_pulses == 2'd0) begin
      @(posedge scan_clk);
      #(PULSE_LAG);
      clk_ring = 1'b1;
      #(RING_HALF);
      clk_ring = 1'b0;
    end
  end

endmodule
