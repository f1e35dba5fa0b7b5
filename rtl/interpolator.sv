// ============================================================================
// interpolator.sv : 16-point pair samples on four MAC lanes
// ============================================================================

module interpolator
  import imc_pkg::*;
#(
  localparam int HISTORY = 18
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      capture,    // take the snapshot
  input  logic                                      start,      // begin again on the snapshot
  input  logic                                      abort,      // drop the work in flight, start wins
  input  logic [HISTORY-1:0][PHASES-1:0][WIN_W-1:0] history,    // age 0 is cycle s-L+8 at capture
  output logic [PHASES-1:0][PAIR_SAMPLE_W*TAPS-1:0] samples,
  output logic [29:0]                               h2,
  output logic [25:0]                               x2,
  output logic                                      done        // last result written
);

  localparam int LANES       = 4;
  localparam int TERMS       = 16;
  localparam int FIRST_TERM  = -8;
  localparam int STEPS       = TERMS / LANES;
  localparam int NEWEST      = 8;
  localparam int SUM_W       = 30;
  localparam int LOW_W       = 15;
  localparam int ROUND_BIT   = 12;
  localparam int OUT_SHIFT   = 13;
  localparam int RESULT_W    = SUM_W - OUT_SHIFT;
  localparam int GUARD_W     = RESULT_W - PAIR_SAMPLE_W + 1;
  localparam int H2_TARGET   = PHASES * TAPS;
  localparam int X2_TARGET   = PHASES * TAPS + 1;
  localparam int TARGET_W    = $clog2(X2_TARGET + 1);
  localparam int INSTANT_AGE = NEWEST;

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_H2     = 2'd1;
  localparam logic [1:0] KIND_X2     = 2'd2;

  // ==========================================================================
  // Weights and operand reach
  // ==========================================================================

  // Row p in Q2.16, m = -8 first
  function automatic logic signed [COEF_W-1:0] weight(input int phase, input int term);
    logic [TERMS*COEF_W-1:0] row;
    case (phase)
      0:       row = {18'sd0,   18'sd0,    18'sd0,    18'sd0,    18'sd0,     18'sd0,    18'sd0,      18'sd0,
                      18'sd65536, 18'sd0,  18'sd0,    18'sd0,    18'sd0,     18'sd0,    18'sd0,      18'sd0};
      1:       row = {-18'sd28, 18'sd130,  -18'sd391, 18'sd937,  -18'sd1957, 18'sd3796, -18'sd7477,  18'sd19477,
                      18'sd58391, -18'sd10443, 18'sd4621, -18'sd2245, 18'sd1040, -18'sd424, 18'sd138, -18'sd29};
      2:       row = {-18'sd40, 18'sd189,  -18'sd573, 18'sd1389, -18'sd2946, 18'sd5872, -18'sd12277, 18'sd41154,
                      18'sd41154, -18'sd12277, 18'sd5872, -18'sd2946, 18'sd1389, -18'sd573, 18'sd189, -18'sd40};
      default: row = {-18'sd29, 18'sd138,  -18'sd424, 18'sd1040, -18'sd2245, 18'sd4621, -18'sd10443, 18'sd58391,
                      18'sd19477, -18'sd7477, 18'sd3796, -18'sd1957, 18'sd937, -18'sd391, 18'sd130, -18'sd28};
    endcase
    return row[COEF_W*(TERMS-1-(term-FIRST_TERM)) +: COEF_W];
  endfunction

  // Phase 0 has one non-zero weight, so its rows need fewer steps
  function automatic int row_steps(input int phase);
    int steps;
    steps = 1;
    for (int step = 0; step < STEPS; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (weight(phase, FIRST_TERM + STEPS * lane + step) != 0) begin
          steps = step + 1;
        end
      end
    end
    return steps;
  endfunction

  // Sample j of phase p reads channel q around cycle s-L+shift
  function automatic int channel_of(input int phase, input int tap);
    return (phase + tap - CENTER + PHASES) % PHASES;
  endfunction

  function automatic int shift_of(input int phase, input int tap);
    return (phase + tap - CENTER + PHASES) / PHASES - 1;
  endfunction

  function automatic int lowest_shift(input int channel);
    int lowest;
    lowest = 2;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (channel_of(phase, tap) == channel && shift_of(phase, tap) < lowest) begin
          lowest = shift_of(phase, tap);
        end
      end
    end
    return lowest;
  endfunction

  function automatic int reach(input int channel);
    int highest;
    highest = -2;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (channel_of(phase, tap) == channel && shift_of(phase, tap) > highest) begin
          highest = shift_of(phase, tap);
        end
      end
    end
    return STEPS + highest - lowest_shift(channel);
  endfunction

  function automatic int channel_base(input int channel);
    int base;
    base = 0;
    for (int lower = 0; lower < channel; lower++) begin
      base = base + reach(lower);
    end
    return base;
  endfunction

  localparam int CANDIDATES = channel_base(PHASES);
  localparam int SOURCE_W   = $clog2(CANDIDATES);
  localparam int ENTRIES    = PHASES * TAPS * STEPS;

  // Candidate index of every phase, tap and step, and the steps of each row
  function automatic logic [ENTRIES*SOURCE_W-1:0] source_table();
    logic [ENTRIES*SOURCE_W-1:0]      sources;
    int                               base [PHASES];
    int                               lowest [PHASES];
    int                               channel;
    for (int index = 0; index < PHASES; index++) begin
      base[index]   = channel_base(index);
      lowest[index] = lowest_shift(index);
    end
    for (int row = 0; row < PHASES; row++) begin
      for (int column = 0; column < TAPS; column++) begin
        channel = channel_of(row, column);
        for (int index = 0; index < STEPS; index++) begin
          sources[((row * TAPS + column) * STEPS + index) * SOURCE_W +: SOURCE_W] =
            SOURCE_W'(base[channel] + index + shift_of(row, column) - lowest[channel]);
        end
      end
    end
    return sources;
  endfunction

  function automatic logic [2*PHASES-1:0] step_table();
    logic [2*PHASES-1:0] last;
    for (int row = 0; row < PHASES; row++) begin
      last[2*row +: 2] = 2'(row_steps(row) - 1);
    end
    return last;
  endfunction

  localparam logic [ENTRIES*SOURCE_W-1:0] SOURCES    = source_table();
  localparam logic [2*PHASES-1:0]         LAST_STEPS = step_table();

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic [HISTORY-1:0][PHASES-1:0][WIN_W-1:0] snapshot;

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= history;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                issuing;
  logic [1:0]          kind;
  logic [1:0]          phase;
  logic [2:0]          tap;
  logic [1:0]          step;
  logic [TARGET_W-1:0] target;
  logic                last_step;

  assign last_step = (step == LAST_STEPS[2*phase +: 2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (abort || kind == KIND_X2) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      kind   <= KIND_SAMPLE;
      phase  <= '0;
      tap    <= '0;
      step   <= '0;
      target <= '0;
    end else if (kind != KIND_SAMPLE) begin
      kind   <= KIND_X2;
      target <= TARGET_W'(X2_TARGET);
    end else if (!last_step) begin
      step <= step + 1'b1;
    end else begin
      step   <= '0;
      target <= target + 1'b1;
      if (tap != 3'(TAPS - 1)) begin
        tap <= tap + 1'b1;
      end else begin
        tap <= '0;
        if (phase != 2'(PHASES - 1)) begin
          phase <= phase + 1'b1;
        end else begin
          kind <= KIND_H2;
        end
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [SOURCE_W-1:0] source_next;

  always_comb begin
    source_next = '0;
    for (int row = 0; row < PHASES; row++) begin
      for (int column = 0; column < TAPS; column++) begin
        for (int index = 0; index < STEPS; index++) begin
          if (phase == 2'(row) && tap == 3'(column) && step == 2'(index)) begin
            source_next = SOURCES[((row * TAPS + column) * STEPS + index) * SOURCE_W +: SOURCE_W];
          end
        end
      end
    end
  end

  logic [1:0]          kind_decode;
  logic [1:0]          phase_decode;
  logic [1:0]          step_decode;
  logic [SOURCE_W-1:0] source;

  always_ff @(posedge clk) begin
    kind_decode  <= kind;
    phase_decode <= phase;
    step_decode  <= step;
    source       <= source_next;
  end

  // ==========================================================================
  // Stage tags
  // ==========================================================================

  // Tags follow the operands: 0 decode, 1 operands, 3 product rows,
  // 4 reduced rows, 5 accumulator, 6 adder.
  localparam int STAGES = 7;
  localparam int REDUCE = 4;
  localparam int ADD    = 6;

  logic [STAGES-1:0]               stage_valid;
  logic [STAGES-1:0]               stage_first;
  logic [STAGES-1:0]               stage_last;
  logic [STAGES-1:0]               stage_round;
  logic [STAGES-1:0][TARGET_W-1:0] stage_target;

  // A start drops the slots of the previous snapshot still in flight
  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    stage_first  <= {stage_first[STAGES-2:0], step == '0};
    stage_last   <= {stage_last[STAGES-2:0], last_step || kind != KIND_SAMPLE};
    stage_round  <= {stage_round[STAGES-2:0], kind == KIND_SAMPLE};
    stage_target <= {stage_target[STAGES-2:0], target};
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // h * h = a*h + c*h - b*2h with a = x[t-1], b = x[t], c = x[t+1], so the
  // square runs on three lanes in one slot with 13-bit samples only.
  logic signed [WIN_W-1:0]  before_instant;
  logic signed [WIN_W-1:0]  at_instant;
  logic signed [WIN_W-1:0]  after_instant;
  logic signed [WIN_W+2:0]  second_difference;
  logic signed [COEF_W-1:0] doubled_difference;

  assign before_instant = snapshot[INSTANT_AGE+1][PHASES-1];
  assign at_instant     = snapshot[INSTANT_AGE][0];
  assign after_instant  = snapshot[INSTANT_AGE][1];

  // h takes three ranks (carry-save, split add, merge) to stay off the
  // operand registers. The square slot comes long after the snapshot, so
  // the ranks need no enable.
  localparam int DIFFERENCE_W = WIN_W + 3;

  logic [3:0][DIFFERENCE_W-1:0] difference_terms;
  logic [1:0][DIFFERENCE_W-1:0] difference_next;
  logic [1:0][DIFFERENCE_W-1:0] difference_rows;
  logic [7:0]                   difference_low;
  logic                         difference_carry;
  logic [DIFFERENCE_W-9:0]      difference_high;
  logic [DIFFERENCE_W-9:0]      difference_propagate;
  logic [7:0]                   held_difference_low;
  logic                         held_difference_carry;
  logic [DIFFERENCE_W-9:0]      held_difference_high;
  logic [DIFFERENCE_W-9:0]      held_difference_propagate;

  // -2b is written as ~(2b) + 1
  assign difference_terms[0] = DIFFERENCE_W'(before_instant);
  assign difference_terms[1] = DIFFERENCE_W'(after_instant);
  assign difference_terms[2] = ~(DIFFERENCE_W'(at_instant) <<< 1);
  assign difference_terms[3] = DIFFERENCE_W'(1);

  carry_save_tree #(
    .INPUTS  (4),
    .OUTPUTS (2),
    .WIDTH   (DIFFERENCE_W)
  ) difference_tree (
    .rows    (difference_terms),
    .reduced (difference_next)
  );

  always_ff @(posedge clk) begin
    difference_rows <= difference_next;
  end

  split_adder #(
    .WIDTH          (DIFFERENCE_W),
    .LOW_W          (8)
  ) difference_adder (
    .first          (difference_rows[0]),
    .second         (difference_rows[1]),
    .low_sum        (difference_low),
    .low_carry      (difference_carry),
    .high_sum       (difference_high),
    .high_propagate (difference_propagate)
  );

  always_ff @(posedge clk) begin
    held_difference_low       <= difference_low;
    held_difference_carry     <= difference_carry;
    held_difference_high      <= difference_high;
    held_difference_propagate <= difference_propagate;
    second_difference         <= {held_difference_high ^ (held_difference_propagate & {(DIFFERENCE_W-8){held_difference_carry}}),
                                  held_difference_low};
  end

  assign doubled_difference = COEF_W'(second_difference) <<< 1;

  logic [LANES-1:0][WIN_W-1:0]  operand_sample;
  logic [LANES-1:0][COEF_W-1:0] operand_weight;
  logic [LANES-1:0]             operand_negate;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_operand
    logic [CANDIDATES-1:0][WIN_W-1:0] candidates;
    logic [COEF_W-1:0]                row_weight;
    logic [WIN_W-1:0]                 sample_next;
    logic [COEF_W-1:0]                weight_next;
    logic                             negate_next;

    for (genvar channel = 0; channel < PHASES; channel++) begin : gen_channel
      for (genvar offset = 0; offset < reach(channel); offset++) begin : gen_offset
        localparam int AGE = NEWEST - FIRST_TERM - STEPS * lane - offset - lowest_shift(channel);

        assign candidates[channel_base(channel) + offset] = snapshot[AGE][channel];
      end
    end

    always_comb begin
      row_weight = '0;
      for (int row = 0; row < PHASES; row++) begin
        for (int index = 0; index < STEPS; index++) begin
          if (phase_decode == 2'(row) && step_decode == 2'(index)) begin
            row_weight = weight(row, FIRST_TERM + STEPS * lane + index);
          end
        end
      end
    end

    always_comb begin
      sample_next = candidates[source];
      weight_next = row_weight;
      negate_next = 1'b0;
      if (kind_decode == KIND_H2) begin
        case (lane)
          0: begin
            sample_next = at_instant;
            weight_next = doubled_difference;
            negate_next = 1'b1;
          end
          1: begin
            sample_next = before_instant;
            weight_next = COEF_W'(second_difference);
          end
          2: begin
            sample_next = after_instant;
            weight_next = COEF_W'(second_difference);
          end
          default: begin
            weight_next = '0;
          end
        endcase
      end else if (kind_decode == KIND_X2) begin
        sample_next = at_instant;
        weight_next = (lane == 0) ? COEF_W'(at_instant) : '0;
      end
    end

    always_ff @(posedge clk) begin
      operand_sample[lane] <= sample_next;
      operand_weight[lane] <= weight_next;
      operand_negate[lane] <= negate_next;
    end
  end

  // ==========================================================================
  // Products, two stages
  // ==========================================================================

  logic [3*LANES-1:0][SUM_W-1:0] product_rows;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    booth_multiplier #(
      .MULTIPLIER_W   (WIN_W),
      .MULTIPLICAND_W (COEF_W),
      .SUM_W          (SUM_W)
    ) product (
      .clk          (clk),
      .multiplier   (operand_sample[lane]),
      .multiplicand (operand_weight[lane]),
      .negate       (operand_negate[lane]),
      .product_rows (product_rows[3*lane +: 3])
    );
  end

  // ==========================================================================
  // Lane sum
  // ==========================================================================

  logic [3:0][SUM_W-1:0] reduced_next;
  logic [3:0][SUM_W-1:0] reduced_rows;

  carry_save_tree #(
    .INPUTS  (3 * LANES),
    .OUTPUTS (4),
    .WIDTH   (SUM_W)
  ) lane_tree (
    .rows    (product_rows),
    .reduced (reduced_next)
  );

  always_ff @(posedge clk) begin
    reduced_rows <= reduced_next;
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // The first step of a pair sample replaces the feedback with the rounding
  // half, which the squares do not take.
  logic [5:0][SUM_W-1:0] accumulate_rows;
  logic [1:0][SUM_W-1:0] accumulate_next;
  logic [1:0][SUM_W-1:0] accumulator;

  always_comb begin
    accumulate_rows[3:0] = reduced_rows;
    if (stage_first[REDUCE]) begin
      accumulate_rows[4] = SUM_W'(stage_round[REDUCE]) << ROUND_BIT;
      accumulate_rows[5] = '0;
    end else begin
      accumulate_rows[4] = accumulator[0];
      accumulate_rows[5] = accumulator[1];
    end
  end

  carry_save_tree #(
    .INPUTS  (6),
    .OUTPUTS (2),
    .WIDTH   (SUM_W)
  ) accumulate_tree (
    .rows    (accumulate_rows),
    .reduced (accumulate_next)
  );

  always_ff @(posedge clk) begin
    accumulator <= accumulate_next;
  end

  // ==========================================================================
  // Carry-propagate add
  // ==========================================================================

  logic [LOW_W-1:0]       low_sum;
  logic                   low_carry;
  logic [SUM_W-LOW_W-1:0] high_sum;
  logic [SUM_W-LOW_W-1:0] high_propagate;
  logic [LOW_W-1:0]       held_low;
  logic                   held_carry;
  logic [SUM_W-LOW_W-1:0] held_high;
  logic [SUM_W-LOW_W-1:0] held_propagate;

  split_adder #(
    .WIDTH          (SUM_W),
    .LOW_W          (LOW_W)
  ) adder (
    .first          (accumulator[0]),
    .second         (accumulator[1]),
    .low_sum        (low_sum),
    .low_carry      (low_carry),
    .high_sum       (high_sum),
    .high_propagate (high_propagate)
  );

  always_ff @(posedge clk) begin
    held_low       <= low_sum;
    held_carry     <= low_carry;
    held_high      <= high_sum;
    held_propagate <= high_propagate;
  end

  // ==========================================================================
  // Round, saturate and write
  // ==========================================================================

  logic [SUM_W-1:0]         value;
  logic [RESULT_W-1:0]      shifted;
  logic                     fits;
  logic [PAIR_SAMPLE_W-1:0] clamped;
  logic                     write;
  logic [TARGET_W-1:0]      write_target;

  assign value   = {held_high ^ (held_propagate & {(SUM_W-LOW_W){held_carry}}), held_low};
  assign shifted = value[SUM_W-1:OUT_SHIFT];
  assign fits    = (shifted[RESULT_W-1 -: GUARD_W] == '0) || (shifted[RESULT_W-1 -: GUARD_W] == '1);
  assign clamped = fits ? shifted[PAIR_SAMPLE_W-1:0] : {shifted[RESULT_W-1], {(PAIR_SAMPLE_W-1){~shifted[RESULT_W-1]}}};

  assign write        = stage_valid[ADD] && stage_last[ADD];
  assign write_target = stage_target[ADD];

  for (genvar row = 0; row < PHASES; row++) begin : gen_phase
    for (genvar column = 0; column < TAPS; column++) begin : gen_tap
      always_ff @(posedge clk) begin
        if (write && write_target == TARGET_W'(row * TAPS + column)) begin
          samples[row][PAIR_SAMPLE_W*column +: PAIR_SAMPLE_W] <= clamped;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && write_target == TARGET_W'(H2_TARGET)) begin
      h2 <= value;
    end
    if (write && write_target == TARGET_W'(X2_TARGET)) begin
      x2 <= value[25:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      done <= 1'b0;
    end else begin
      done <= write && write_target == TARGET_W'(X2_TARGET);
    end
  end

endmodule
