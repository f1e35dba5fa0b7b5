// ============================================================================
// latency_change_tb.sv : resampler groups across setting changes
// ============================================================================

module latency_change_tb;
  import imc_pkg::*;

  localparam int HISTORY   = 18;
  localparam int STROBES   = 7;
  localparam int FIRST_RUN = 3;
  localparam int LEAD      = 10;

  // A larger rise of ref_latency brings two snapshots closer than a group
  // takes, and the second strobe must then be out of lock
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

  int cases;
  int failures;
  int failed_cases;
  int offset_base;
  bit calibrated;
  int out_of_lock;

  // One case. Strobes come FIRST_RUN times every first_period from cycle
  // LEAD, then every second_period. The settings move from the first to the
  // second values in loop step change. A strobe is judged, and its snapshot
  // timed, by the settings held at the strobe before it.
  task automatic play(input int first_period, input int second_period, input int first_latency,
                      input int second_latency, input int change);
    int     driven_at [STROBES];
    int     strobe_cycle [STROBES];
    int     held_period [STROBES];
    int     held_latency [STROBES];
    bit     expect_locked [STROBES];
    bit     collision_allowed [STROBES];
    int     grouped [STROBES];
    bit     lost_at [STROBES];
    int     last_strobe;
    int     expected;
    int     groups;
    int     lost_count;
    int     seen_distance;
    int     index;
    string  name;
    int     failures_before;

    failures_before = failures;
    name = $sformatf("period %0d to %0d latency %0d to %0d at %0d", first_period, second_period,
                     first_latency, second_latency, change);
    driven_at[0] = LEAD;
    for (int k = 1; k < STROBES; k++) begin
      driven_at[k] = driven_at[k - 1] + ((k < FIRST_RUN) ? first_period : second_period);
    end

    // A setting driven in step c is first seen by a strobe driven in step c + 1
    for (int k = 0; k < STROBES; k++) begin
      held_period[k]  = (change < driven_at[k]) ? second_period : first_period;
      held_latency[k] = (change < driven_at[k]) ? second_latency : first_latency;
      grouped[k]      = 0;
      lost_at[k]      = 1'b0;
    end
    expect_locked[0]     = 1'b0;
    collision_allowed[0] = 1'b0;
    for (int k = 1; k < STROBES; k++) begin
      expect_locked[k]     = (driven_at[k] - driven_at[k - 1] == held_period[k - 1]);
      collision_allowed[k] = expect_locked[k] && k >= 2 && expect_locked[k - 1] &&
                             held_latency[k - 1] - held_latency[k - 2] > held_period[k - 1] - GROUP_CYCLES;
    end

    rst         = 1'b1;
    enable      = 1'b0;
    strobe      = 1'b0;
    strobe_word = '0;
    ref_period  = 8'(first_period);
    ref_latency = 7'(first_latency);
    repeat (3) @(negedge clk);
    rst    = 1'b0;
    enable = 1'b1;
    groups      = 0;
    last_strobe = -1;

    // Inputs change at the falling edge, and outputs are read there before
    // the change. A lock loss is flagged in the cycle after the strobe that
    // caused it.
    for (int c = 0; c < driven_at[STROBES - 1] + 200; c++) begin
      @(negedge clk);
      if (lock_lost && last_strobe >= 0) begin
        lost_at[last_strobe] = 1'b1;
      end

      if (group_valid) begin
        groups++;
        index = int'(group_word);
        seen_distance = distance(strobe_cycle[index], instant_of(group_samples));
        if (!calibrated) begin
          offset_base = seen_distance - held_latency[index - 1];
          calibrated  = 1'b1;
        end
        grouped[index]++;
        if (!expect_locked[index] || grouped[index] > 1) begin
          failures++;
          $display("FAIL %s: group %0d for strobe %0d, which is out of lock or already grouped",
                   name, grouped[index], index);
        end else if (seen_distance != ((offset_base + held_latency[index - 1]) & 12'hfff)) begin
          failures++;
          $display("FAIL %s: strobe %0d sampled %0d cycles before it, expected %0d", name, index,
                   seen_distance, (offset_base + held_latency[index - 1]) & 12'hfff);
        end
      end

      // Strobes and settings
      cycle = cycle + 1;
      index = -1;
      foreach (driven_at[k]) begin
        if (driven_at[k] == c) begin
          index = k;
        end
      end
      last_strobe = index;
      strobe      = (index >= 0);
      if (index >= 0) begin
        strobe_word         = REF_W'(index);
        strobe_cycle[index] = cycle;
      end
      if (c == change) begin
        ref_period  = 8'(second_period);
        ref_latency = 7'(second_latency);
      end
    end

    // Every strobe locked by the rule has its group, unless its snapshot
    // came while the previous group was held; it is then out of lock
    expected   = 0;
    lost_count = 0;
    for (int k = 1; k < STROBES; k++) begin
      if (!expect_locked[k]) begin
        continue;
      end
      expected++;
      if (grouped[k] == 0 && collision_allowed[k] && lost_at[k]) begin
        lost_count++;
        out_of_lock++;
      end else if (grouped[k] == 0) begin
        failures++;
        $display("FAIL %s: locked strobe %0d has no group%s", name, k,
                 lost_at[k] ? " and lost lock" : "");
      end else if (lost_at[k]) begin
        failures++;
        $display("FAIL %s: strobe %0d has its group but lost lock", name, k);
      end
    end
    if (lost_count != ((second_latency - first_latency > second_period - GROUP_CYCLES &&
                        first_period == second_period) ? 1 : 0)) begin
      failures++;
      $display("FAIL %s: %0d strobes out of lock at a snapshot collision", name, lost_count);
    end
    if (groups + lost_count != expected) begin
      failures++;
      $display("FAIL %s: %0d groups and %0d collisions for %0d locked strobes", name, groups,
               lost_count, expected);
    end
    if (failures != failures_before) begin
      failed_cases++;
    end
    cases++;
  endtask

  int periods [3]   = '{73, 100, 196};
  int latencies [12] = '{0, 5, 6, 8, 9, 10, 12, 20, 50, 81, 90, 99};
  int moves [4]     = '{73, 100, 157, 211};
  int fixed [5]     = '{0, 9, 12, 48, 81};
  int start;
  int stop;

  initial begin
    cycle        = 0;
    cases        = 0;
    failures     = 0;
    failed_cases = 0;
    offset_base  = 0;
    calibrated   = 1'b0;
    out_of_lock  = 0;

    // ref_latency changes under lock, taken at every cycle of the period
    // after the third strobe
    foreach (periods[i]) begin
      foreach (latencies[a]) begin
        foreach (latencies[b]) begin
          if (a == b || latencies[a] > periods[i] + 8 || latencies[b] > periods[i] + 8) begin
            continue;
          end
          for (int change = 0; change < periods[i]; change++) begin
            play(periods[i], periods[i], latencies[a], latencies[b], LEAD + 2 * periods[i] + change);
          end
        end
      end
    end
    $display("ref_latency changes: %0d cases, %0d strobes out of lock at a collision", cases,
             out_of_lock);

    // The strobe spacing moves from one period to another, and ref_period
    // follows it at every cycle from the second strobe to the fifth
    start = cases;
    foreach (moves[a]) begin
      foreach (moves[b]) begin
        foreach (fixed[l]) begin
          if (a == b || fixed[l] > moves[a] + 8 || fixed[l] > moves[b] + 8) begin
            continue;
          end
          stop = LEAD + (FIRST_RUN - 1) * moves[a] + 2 * moves[b];
          for (int change = LEAD + moves[a]; change <= stop; change++) begin
            play(moves[a], moves[b], fixed[l], fixed[l], change);
          end
        end
      end
    end
    $display("ref_period changes: %0d cases", cases - start);

    if (failures == 0 && cases > 0) begin
      $display("SWEEP PASS %0d cases", cases);
    end else begin
      $display("SWEEP FAIL %0d of %0d cases, %0d failed checks", failed_cases, cases, failures);
    end
    $finish;
  end

endmodule
