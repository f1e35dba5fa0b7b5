// ============================================================================
// phase_start.sv : shadow of the sequencer phase, start ignored in IDLE
// ============================================================================

module phase_start_check (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] state,
  input  logic       start,
  input  logic       phase_end,
  input  logic [1:0] phase
);

  localparam logic [3:0] IDLE = 4'd0;

  logic       started = 1'b0;
  logic [1:0] shadow;

  // The mutant keeps phase when IDLE sees start, and advances it as before
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      shadow <= '0;
    end else if (phase_end) begin
      shadow <= shadow + 1'b1;
    end
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // Phase is 0 whenever the sequencer is idle, so the reset at start is
  // never seen
  always_comb begin
    if (started && !rst) begin
`ifdef CONTROL
      assert (!(state == IDLE && start) || phase != 2'd0);
`else
      assert (state != IDLE || phase == 2'd0);
      assert (shadow == phase);
`endif
    end
  end

endmodule

bind solve_sequencer phase_start_check u_phase_start_check (
  .clk       (clk),
  .rst       (rst),
  .state     (state),
  .start     (start),
  .phase_end (phase_end),
  .phase     (phase)
);
