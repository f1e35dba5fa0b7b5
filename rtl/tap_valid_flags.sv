// ============================================================================
// tap_valid_flags.sv : valid flag per tap-set point and phase
// ============================================================================

module tap_valid_flags
  import imc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Set on a tap-set write
  input  logic               set,
  input  logic [POINT_W-1:0] set_point,
  input  logic [1:0]         set_phase,

  // Read ports
  input  logic [POINT_W-1:0] lock_point,
  output logic [PHASES-1:0]  lock_flags,
  input  logic [POINT_W-1:0] read_point,
  output logic [PHASES-1:0]  read_flags
);

  logic [POINTS-1:0][PHASES-1:0] flags;
  logic [PHASES-1:0]             phase_bit;

  assign phase_bit = PHASES'(1) << set_phase;

  always_ff @(posedge clk) begin
    for (int point = 0; point < POINTS; point++) begin
      if (rst) begin
        flags[point] <= '0;
      end else if (set & (set_point == POINT_W'(point))) begin
        flags[point] <= flags[point] | phase_bit;
      end
    end
  end

  assign lock_flags = flags[lock_point];
  assign read_flags = flags[read_point];

endmodule
