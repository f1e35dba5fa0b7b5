// ============================================================================
// ls_accumulator_tb.sv : RTL and netlist accumulator in lockstep
// ============================================================================

`timescale 1ns/1ps

module ls_accumulator_tb
  import imc_pkg::*;
;

  localparam int RESET_CYCLES = 4;
  localparam int CYCLES       = 2000;
  localparam int STATE_EVERY  = 250;

  logic              clk = 1'b0;
  logic              rst;
  logic              clear;
  logic              pair_valid;
  logic [PAIR_W-1:0] pair;
  logic              finish;

  logic                       rtl_ready;
  logic [NACC-1:0][ACC_W-1:0] rtl_sums;
  logic                       net_ready;
  logic [NACC*ACC_W-1:0]      net_sums;

  int unsigned seed;
  int unsigned state;
  int          cycle;
  int          checked;
  int          compared;
  int          mismatches;
  int          deposits;

  always #0.5 clk = ~clk;

  ls_accumulator rtl (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .pair_valid (pair_valid),
    .pair       (pair),
    .finish     (finish),
    .ready      (rtl_ready),
    .sums       (rtl_sums)
  );

  ls_accumulator_gates net (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .pair_valid (pair_valid),
    .pair       (pair),
    .finish     (finish),
    .ready      (net_ready),
    .sums       (net_sums)
  );

  // ==========================================================================
  // Register pairs
  // ==========================================================================

  // compare_registers and deposit_state are written by run.py from the
  // netlist's flip-flop names.
  `include "pairs.svh"

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [PAIR_W-1:0] random_pair();
    logic [PAIR_W-1:0] word = '0;
    for (int bit_index = 0; bit_index < PAIR_W; bit_index += 32) begin
      word = (word << 32) | PAIR_W'($urandom);
    end
    word[PAIR_OVR_BIT] = ($urandom % 16) == 0;
    return word;
  endfunction

  task automatic drive_inputs();
    clear      <= ($urandom % 400) == 0;
    pair_valid <= ($urandom % 8) != 0;
    pair       <= random_pair();
    finish     <= ($urandom % 64) == 0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed;
    void'($urandom(state));

    rst        = 1'b1;
    clear      = 1'b0;
    pair_valid = 1'b0;
    pair       = '0;
    finish     = 1'b0;
    checked    = 0;
    compared   = 0;
    mismatches = 0;
    deposits   = 0;

    // Both models start from one random accumulator state, not from X. A
    // cleared flop whose gates feed its own X back into its D can stay X in
    // the netlist, though both agree on every defined state. Every register
    // must be defined once the reset is over, and an X is counted as a
    // mismatch.
    #0.1;
    deposit_state();
    repeat (RESET_CYCLES) @(posedge clk);
    rst <= 1'b0;

    // Random pairs, with the accumulator state replaced now and then by
    // the same random state in both models
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      drive_inputs();
      @(posedge clk);
      #0.1;
      compare_registers();
      if (rtl_ready !== net_ready || rtl_sums !== net_sums) begin
        if (mismatches < 20) begin
          $display("DIFF %0d ports ready rtl %b net %b sums %s", cycle, rtl_ready, net_ready,
                   rtl_sums === net_sums ? "equal" : "differ");
        end
        mismatches++;
      end
      checked++;
      if (cycle % STATE_EVERY == STATE_EVERY - 1) begin
        deposit_state();
        deposits++;
      end
    end

    $display("LOCKSTEP %s seed %0d cycles %0d deposits %0d register compares %0d mismatches %0d",
             mismatches == 0 ? "PASS" : "FAIL", seed, checked, deposits, compared, mismatches);
    $finish;
  end

endmodule
