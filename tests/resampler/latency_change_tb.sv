// ============================================================================
// latency_change_tb.sv : resampler groups across ref_latency changes
// ============================================================================

module latency_change_tb;
  import imc_pkg::*;

  localparam int HISTORY = 18;
  localparam int STROBES = 6;
  localparam int LEAD    = 10;

  // A larger rise brings two snapshots closer than a group takes
  localparam int GROUP_CYCLES = 13 * TAPS + 11;

  logic                                      clk = 1'b0;
  logic                                      rst;
  logic                                      enable;
  logic                                      strobe;
  logic [REF_W-1:0]                          strobe_word;
  logic [7:0]                                ref_period;
  logic [6:0]                                ref_latency;
  logic [HISTORY-2:0][PHASES-1:0][WIN_W-1:0] history;
  logic [PHASES-1:PHASES-CENTER][WIN_W-1:0]  history_oldest;
  logic                                      group_valid;
  logic                                      group_formed;
  logic                                      group_pending;
  logic [PHASES-1:0][PAIR_SAMPLE_W*TAPS-1:0] group_samples;
  logic [REF_W-1:0]                          group_word;
  logic                                      group_ovr;
  logic [29:0]                               group_h2;
  logic [25:0]                               group_x2;
  logic                                      locked;
  logic                                      lock_lost;

  resampler dut (
    .clk            (clk),
    .rst            (rst),
    .history        (history),
    .history_oldest (history_oldest),
    .history_ovr    ('0),
    .strobe         (strobe),
    .strobe_word    (strobe_word),
    .enable         (enable),
    .ref_period     (ref_period),
    .ref_latency    (ref_latency),
    .group_valid    (group_valid),
    .group_formed   (group_formed),
    .group_pending  (group_pending),
    .group_samples  (group_samples),
    .group_word     (group_word),
    .group_ovr      (group_ovr),
    .group_h2       (group_h2),
    .group_x2       (group_x2),
    .locked         (locked),
    .lock_lost      (lock_lost)
  );

  always #1 clk = ~clk;

  // History holds the cycle number in every entry
  int cycle;

  always_comb begin
    for (int age = 0; age < HISTORY - 1; age++) begin
      for (int p = 0; p < PHASES; p++) begin
        history[age][p] = WIN_W'((cycle - age) & 12'hfff);
      end
    end
    for (int p = PHASES - CENTER; p < PHASES; p++) begin
      history_oldest[p] = WIN_W'((cycle - HISTORY + 1) & 12'hfff);
    end
  end

  // Phase 0 passes its centre sample unfiltered, scaled by 8
  function automatic int instant_of(input logic [PHASES-1:0][PAIR_SAMPLE_W*TAPS-1:0] samples);
    return int'(samples[0][PAIR_SAMPLE_W*CENTER +: PAIR_SAMPLE_W]) / 8;
  endfunction

  // Distance from the strobe cycle to the decoded sample cycle, modulo 4096
  function automatic int distance(input int strobe_cycle, input int sample_cycle);
    return (strobe_cycle - sample_cycle) & 12'hfff;
  endfunction

  int strobe_cycle [STROBES];
  int groups;
  int cases;
  int failures;
  int offset_base;

  // One case: strobes every period from cycle LEAD, ref_latency changed
  // from first to second at cycle LEAD + 2 period + change
  task automatic play(input int period, input int first, input int second, input int change);
    int expected;
    int seen_distance;
    int steady;

    rst         = 1'b1;
    enable      = 1'b0;
    strobe      = 1'b0;
    strobe_word = '0;
    ref_period  = 8'(period);
    ref_latency = 7'(first);
    repeat (3) @(posedge clk);
    rst    <= 1'b0;
    enable <= 1'b1;
    groups = 0;
    steady = -1;

    for (int c = 0; c < LEAD + STROBES * period + 120; c++) begin
      @(posedge clk);
      cycle <= cycle + 1;
      if (c >= LEAD && (c - LEAD) % period == 0 && (c - LEAD) / period < STROBES) begin
        strobe      <= 1'b1;
        strobe_word <= REF_W'((c - LEAD) / period);
        strobe_cycle[(c - LEAD) / period] = cycle + 1;
      end else begin
        strobe <= 1'b0;
      end
      if (c == LEAD + 2 * period + change) begin
        ref_latency <= 7'(second);
      end

      if (group_valid) begin
        groups++;
        seen_distance = distance(strobe_cycle[int'(group_word)], instant_of(group_samples));
        if (int'(group_word) == 1) begin
          steady = seen_distance - first;
          offset_base = steady;
        end
        if (seen_distance != offset_base + first && seen_distance != offset_base + second) begin
          failures++;
          $display("FAIL period %0d latency %0d to %0d at %0d: strobe %0d sampled %0d cycles before it",
                   period, first, second, change, group_word, seen_distance);
        end
      end
    end

    expected = (second - first > period - GROUP_CYCLES) ? STROBES - 2 : STROBES - 1;
    if (groups != expected) begin
      failures++;
      $display("FAIL period %0d latency %0d to %0d at %0d: %0d groups for %0d locked strobes, expected %0d",
               period, first, second, change, groups, STROBES - 1, expected);
    end
    cases++;
  endtask

  int periods [3] = '{73, 100, 196};
  int latencies [12] = '{0, 5, 6, 8, 9, 10, 12, 20, 50, 81, 90, 99};

  initial begin
    cycle       = 0;
    cases       = 0;
    failures    = 0;
    offset_base = 0;
    foreach (periods[i]) begin
      foreach (latencies[a]) begin
        foreach (latencies[b]) begin
          if (a == b || latencies[a] > periods[i] + 8 || latencies[b] > periods[i] + 8) begin
            continue;
          end
          for (int change = 0; change < periods[i]; change++) begin
            play(periods[i], latencies[a], latencies[b], change);
          end
        end
      end
    end
    if (failures == 0 && cases > 0) begin
      $display("SWEEP PASS %0d cases", cases);
    end else begin
      $display("SWEEP FAIL %0d of %0d checks", failures, cases);
    end
    $finish;
  end

endmodule
