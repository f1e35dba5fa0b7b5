// ============================================================================
// resampler.sv : strobe lock, history snapshot and pair group
// ============================================================================

module resampler
  import imc_pkg::*;
#(
  localparam int HISTORY     = 18,
  localparam int HISTORY_OVR = 18,
  localparam int SPAN_OVR    = (TAPS == 4) ? 17 : 18
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic [HISTORY-2:0][PHASES-1:0][WIN_W-1:0] history,        // from input_stage
  input  logic [PHASES-1:PHASES-CENTER][WIN_W-1:0]  history_oldest, // from input_stage
  input  logic [HISTORY_OVR-1:0][PHASES-1:0]        history_ovr,    // from input_stage
  input  logic                                      strobe,         // from input_stage, rank 1
  input  logic [REF_W-1:0]                          strobe_word,    // from input_stage, rank 1
  input  logic                                      enable,         // dp in service
  input  logic [7:0]                                ref_period,
  input  logic [6:0]                                ref_latency,
  output logic                                      group_valid,    // one cycle per locked strobe
  output logic                                      group_formed,   // the strobe's word is taken
  output logic                                      group_pending,  // word taken, group not yet out
  output logic [PHASES-1:0][PAIR_SAMPLE_W*TAPS-1:0] group_samples,  // pair samples, sample j at [16j+15:16j]
  output logic [REF_W-1:0]                          group_word,
  output logic                                      group_ovr,
  output logic [29:0]                               group_h2,       // h * h, unsigned
  output logic [25:0]                               group_x2,       // x[t] * x[t], unsigned
  output logic                                      locked,
  output logic                                      lock_lost       // one cycle, after the strobe cycle
);

  localparam int NEWEST_AFTER_INSTANT = 8;
  localparam int RANK2_BEHIND_STROBE  = 1;
  localparam int SNAPSHOT_LEAD        = NEWEST_AFTER_INSTANT + RANK2_BEHIND_STROBE;

  // ==========================================================================
  // Snapshot instant
  // ==========================================================================

  // An early snapshot is counted from the previous strobe. A latency above
  // ref_period + 8 would need it before that strobe, so none is taken.
  logic       setting_early;
  logic       setting_possible;
  logic       setting_at_strobe;
  logic [7:0] setting_period;
  logic [7:0] setting_count;
  logic [8:0] early_count;

  assign early_count = 9'(ref_period) + 9'(SNAPSHOT_LEAD) - 9'(ref_latency);

  always_ff @(posedge clk) begin
    setting_early     <= (ref_latency > 7'(SNAPSHOT_LEAD));
    setting_possible  <= (ref_latency <= 7'(SNAPSHOT_LEAD)) || (!early_count[8] && early_count != '0);
    setting_at_strobe <= (ref_latency == 7'(SNAPSHOT_LEAD));
    setting_period    <= ref_period;
    if (ref_latency > 7'(SNAPSHOT_LEAD)) begin
      setting_count <= early_count[7:0];
    end else begin
      setting_count <= 8'(SNAPSHOT_LEAD) - 8'(ref_latency);
    end
  end

  // The snapshot instant of a strobe and the period that judges its lock are
  // fixed together at the strobe before it, where its count starts. A new
  // setting taken between two strobes then can neither move the instant
  // behind a count already passed nor lock a strobe whose snapshot was timed
  // by another period.
  logic       snapshot_early;
  logic       snapshot_possible;
  logic       snapshot_at_strobe;
  logic [7:0] snapshot_period;
  logic [7:0] snapshot_period_next;
  logic [7:0] snapshot_count;
  logic [7:0] snapshot_count_next;

  assign snapshot_period_next = strobe ? setting_period : snapshot_period;
  assign snapshot_count_next  = strobe ? setting_count : snapshot_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_early     <= 1'b0;
      snapshot_possible  <= 1'b0;
      snapshot_at_strobe <= 1'b0;
      snapshot_period    <= '0;
      snapshot_count     <= '0;
    end else if (strobe) begin
      snapshot_early     <= setting_early;
      snapshot_possible  <= setting_possible;
      snapshot_at_strobe <= setting_at_strobe;
      snapshot_period    <= setting_period;
      snapshot_count     <= setting_count;
    end
  end

  // ==========================================================================
  // Strobe spacing
  // ==========================================================================

  // Both compares are made a cycle ahead on the next count, to keep them
  // off the snapshot enable.
  logic [7:0] count;
  logic [7:0] count_next;
  logic       period_reached;
  logic       snapshot_reached;
  logic       seen;
  logic       strobe_locked;
  logic       strobe_wrong;
  logic       strobe_late;
  logic       lost;
  logic       early_reached;
  logic       early_missed;
  logic       group_held;

  always_comb begin
    if (rst || !enable) begin
      count_next = '0;
    end else if (strobe) begin
      count_next = 8'd1;
    end else if (count != 8'hff) begin
      count_next = count + 8'd1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk) begin
    count            <= count_next;
    period_reached   <= (count_next == snapshot_period_next);
    snapshot_reached <= (count_next == snapshot_count_next);
  end

  assign strobe_locked = enable && strobe && seen && period_reached && !early_missed;
  assign strobe_wrong  = enable && strobe && seen && (!period_reached || early_missed);
  assign strobe_late   = enable && !strobe && seen && period_reached;
  assign lost          = strobe_wrong || strobe_late;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      seen <= 1'b0;
    end else if (strobe) begin
      seen <= 1'b1;
    end else if (strobe_late) begin
      seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      locked    <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      locked    <= strobe_locked || (locked && !lost);
      lock_lost <= lost;
    end
  end

  // A late snapshot is counted from its own locked strobe, so that a strobe
  // out of place before it cannot move or cancel it.
  logic [3:0] since_locked;
  logic [3:0] since_next;
  logic       since_reached;
  logic [3:0] late_count;
  logic [3:0] late_count_next;
  logic       late_waiting;
  logic       late_due;
  logic       early_due;
  logic       snapshot_due;

  always_comb begin
    if (rst || !enable) begin
      since_next = '0;
    end else if (strobe_locked) begin
      since_next = 4'd1;
    end else if (since_locked != 4'hf) begin
      since_next = since_locked + 4'd1;
    end else begin
      since_next = since_locked;
    end
  end

  assign late_count_next = strobe_locked ? snapshot_count[3:0] : late_count;

  always_ff @(posedge clk) begin
    since_locked  <= since_next;
    late_count    <= late_count_next;
    since_reached <= (since_next == late_count_next);
  end

  // An early snapshot that falls while the previous group is still held is
  // not taken, so that group is kept. Its strobe then has no group and is
  // handled as a strobe out of lock. Only a rise of ref_latency by more than
  // ref_period - (13 TAPS + 11) in one commit brings this about.
  assign early_reached = enable && seen && !strobe && snapshot_reached && snapshot_early && snapshot_possible;
  assign early_due     = early_reached && !group_held;

  always_ff @(posedge clk) begin
    if (rst || !enable || strobe) begin
      early_missed <= 1'b0;
    end else if (early_reached && group_held) begin
      early_missed <= 1'b1;
    end
  end

  assign late_due     = enable && since_reached && late_waiting;
  assign snapshot_due = early_due || late_due || (strobe_locked && snapshot_at_strobe);

  always_ff @(posedge clk) begin
    if (rst || !enable || late_due) begin
      late_waiting <= 1'b0;
    end else if (strobe_locked) begin
      late_waiting <= !snapshot_early && !snapshot_at_strobe;
    end
  end

  // ==========================================================================
  // Word and results of one group
  // ==========================================================================

  logic word_ready;
  logic snapshot_pending;
  logic results_ready;
  logic word_next;
  logic pending_next;
  logic results_next;
  logic take_word;
  logic start;
  logic abort;
  logic done;

  assign group_valid   = word_ready && results_ready;
  assign group_held    = (word_ready || snapshot_pending) && !group_valid;
  assign group_formed  = take_word;
  assign group_pending = word_ready;

  // An early snapshot waits for its strobe, a late one follows it. Anything
  // that does not fit that order drops the group rather than pair a word
  // with samples of another instant. Once the word of a locked strobe is
  // taken, a loss of lock no longer drops the group.
  always_comb begin
    word_next    = word_ready;
    pending_next = snapshot_pending;
    results_next = results_ready;
    take_word    = 1'b0;
    start        = 1'b0;
    abort        = 1'b0;

    if (group_valid) begin
      word_next    = 1'b0;
      pending_next = 1'b0;
      results_next = 1'b0;
    end

    if (early_due) begin
      start        = 1'b1;
      word_next    = 1'b0;
      pending_next = 1'b1;
      results_next = 1'b0;
    end

    if (strobe_locked && snapshot_early) begin
      if (word_next) begin
        abort        = 1'b1;
        word_next    = 1'b0;
        pending_next = 1'b0;
        results_next = 1'b0;
      end else if (pending_next) begin
        take_word = 1'b1;
        word_next = 1'b1;
      end
    end else if (strobe_locked) begin
      abort        = 1'b1;
      take_word    = 1'b1;
      word_next    = 1'b1;
      pending_next = 1'b0;
      results_next = 1'b0;
    end

    if (snapshot_due && !early_due && word_next && !pending_next) begin
      start        = 1'b1;
      pending_next = 1'b1;
    end

    if (done && !start && !abort && pending_next) begin
      results_next = 1'b1;
    end

    if (rst || !enable || (lost && !word_next)) begin
      take_word    = 1'b0;
      start        = 1'b0;
      abort        = 1'b1;
      word_next    = 1'b0;
      pending_next = 1'b0;
      results_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    word_ready       <= word_next;
    snapshot_pending <= pending_next;
    results_ready    <= results_next;
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      group_word <= strobe_word;
    end
    if (start) begin
      group_ovr <= |history_ovr[SPAN_OVR-1:0];
    end
  end

  // ==========================================================================
  // Interpolator
  // ==========================================================================

  // Channels below PHASES - CENTER have no oldest cycle. The interpolator
  // never reads them there, so they are filled with zeros.
  logic [HISTORY-1:0][PHASES-1:0][WIN_W-1:0] span;

  always_comb begin
    span                                    = '0;
    span[HISTORY-2:0]                       = history;
    span[HISTORY-1][PHASES-1:PHASES-CENTER] = history_oldest;
  end

  interpolator interpolate (
    .clk     (clk),
    .rst     (rst),
    .capture (snapshot_due),
    .start   (start),
    .abort   (abort),
    .history (span),
    .samples (group_samples),
    .h2      (group_h2),
    .x2      (group_x2),
    .done    (done)
  );

endmodule
