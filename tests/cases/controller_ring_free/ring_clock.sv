// ============================================================================
// ring_clock.sv : clk_ring running free through shift and capture
// ============================================================================

`timescale 1ps/1fs

// Bad input of the clock controller simulation. clk_ring keeps its 20 ns
// period in test mode, so it is high at some scan_en edges and moves in
// every capture window.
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

  initial begin
    clk_ring = 1'b0;
    #(RING_START);
    forever begin
      clk_ring = ~clk_ring;
      #(RING_HALF);
    end
  end

endmodule
