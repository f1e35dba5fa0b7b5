// ============================================================================
// ls_accumulator.sv : normal-equation sums from a block of pairs
// ============================================================================

module ls_accumulator
  import imc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       clear,
  input  logic                       pair_valid,
  input  logic [PAIR_W-1:0]          pair,
  input  logic                       finish,
  output logic                       ready,
  output logic [NACC-1:0][ACC_W-1:0] sums
);

  localparam int SLICE_W = 12;
  localparam int SLICES  = ACC_W / SLICE_W;

  // Last pair reaches the slices four edges after it is offered, and the
  // slice carries need SLICES - 1 more.
  localparam int DRAIN   = 4 + SLICES - 1;

  // ==========================================================================
  // Product sharing
  // ==========================================================================

  // Each pair is offered twice in a row, the second time with its samples
  // rotated by one place (x_i read as x_(i+1)). A tree wired for x_i * x_j
  // then forms x_(i+1) * x_(j+1) on the second copy. The pairs {i, j} fall
  // into rotation orbits, each listed from a start pair (a, a + d) with
  // d <= TAPS / 2, and only trees at an even step from the start are built.

  function automatic int rotation_step(input int i, input int j);
    int low;
    int high;
    low  = (i < j) ? i : j;
    high = (i < j) ? j : i;
    return (2 * (high - low) <= TAPS) ? low : high;
  endfunction

  function automatic int rotated_index(input int i, input int j);
    int low;
    int high;
    low  = ((i + 1) % TAPS < (j + 1) % TAPS) ? (i + 1) % TAPS : (j + 1) % TAPS;
    high = ((i + 1) % TAPS < (j + 1) % TAPS) ? (j + 1) % TAPS : (i + 1) % TAPS;
    return s_index(low, high);
  endfunction

  // A tree feeds its rotated sum only where that sum has no tree of its own
  function automatic bit second_feed(input int i, input int j);
    return rotation_step((i + 1) % TAPS, (j + 1) % TAPS) % 2 == 1;
  endfunction

  logic                                 accept_input;
  logic                                 accept_digits;
  logic                                 second;
  logic                                 second_input;
  logic                                 second_digits;
  logic                                 take_first;
  logic                                 take_second;
  logic [TAPS-1:0][PAIR_SAMPLE_W-1:0]   sample_input;
  logic [REF_W-1:0]                     reference_input;
  logic [TAPS-1:0][PAIR_SAMPLE_W-1:0]   sample_digits;
  logic [REF_W-1:0]                     reference_digits;
  logic [TAPS-1:0][PAIR_SAMPLE_W/2-1:0] encoded_one;
  logic [TAPS-1:0][PAIR_SAMPLE_W/2-1:0] encoded_two;
  logic [TAPS-1:0][PAIR_SAMPLE_W/2-1:0] encoded_neg;
  logic [TAPS-1:0][PAIR_SAMPLE_W/2-1:0] digit_one;
  logic [TAPS-1:0][PAIR_SAMPLE_W/2-1:0] digit_two;
  logic [TAPS-1:0][PAIR_SAMPLE_W/2-1:0] digit_neg;
  logic                                 linear_take;
  logic [TAPS-1:0][PAIR_SAMPLE_W-1:0]   linear_sample;
  logic [REF_W-1:0]                     linear_reference;
  logic [NACC-1:0][ACC_W-1:0]           addend_sum;
  logic [NACC-1:0][ACC_W-1:0]           addend_carry;
  logic [DRAIN-1:0]                     finish_delay;
  logic                                 restart;

  assign restart = rst | clear;

  // ==========================================================================
  // Input rank
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (restart) begin
      accept_input  <= 1'b0;
      accept_digits <= 1'b0;
      second        <= 1'b0;
      second_input  <= 1'b0;
      second_digits <= 1'b0;
    end else begin
      accept_input  <= pair_valid & ~pair[PAIR_OVR_BIT];
      accept_digits <= accept_input;
      second        <= second ^ pair_valid;
      second_input  <= second;
      second_digits <= second_input;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      sample_input[i] <= second ? pair[PAIR_SAMPLE_W*((i + 1) % TAPS) +: PAIR_SAMPLE_W]
                                : pair[PAIR_SAMPLE_W*i +: PAIR_SAMPLE_W];
    end
    reference_input <= pair[PAIR_REF_LSB +: REF_W];
  end

  // ==========================================================================
  // Booth digit rank
  // ==========================================================================

  // Digits are registered because each one drives up to five trees.
  for (genvar i = 0; i < TAPS; i++) begin : g_digits
    booth_encoder #(
      .WIDTH (PAIR_SAMPLE_W)
    ) u_encoder (
      .operand   (sample_input[i]),
      .digit_one (encoded_one[i]),
      .digit_two (encoded_two[i]),
      .digit_neg (encoded_neg[i])
    );
  end

  always_ff @(posedge clk) begin
    digit_one        <= encoded_one;
    digit_two        <= encoded_two;
    digit_neg        <= encoded_neg;
    sample_digits    <= sample_input;
    reference_digits <= reference_input;
  end

  // ==========================================================================
  // Product rank
  // ==========================================================================

  // Skipped pairs enter as zero addends, to keep the enable out of the loops
  assign take_first  = accept_digits & ~second_digits & ~restart;
  assign take_second = accept_digits & second_digits & ~restart;

  // Squares
  for (genvar i = 0; i < TAPS; i++) begin : g_row
    for (genvar j = i; j < TAPS; j++) begin : g_square
      if (rotation_step(i, j) % 2 == 0) begin : g_tree
        logic [ACC_W-1:0] tree_sum;
        logic [ACC_W-1:0] tree_carry;
        logic [ACC_W-1:0] product_sum;
        logic [ACC_W-1:0] product_carry;
        logic             first_take;
        logic             second_take;

        booth_tree #(
          .WIDTH  (PAIR_SAMPLE_W),
          .DIGITS (PAIR_SAMPLE_W / 2),
          .SUM_W  (ACC_W)
        ) u_tree (
          .multiplicand (sample_digits[i]),
          .digit_one    (digit_one[j]),
          .digit_two    (digit_two[j]),
          .digit_neg    (digit_neg[j]),
          .sum          (tree_sum),
          .carry        (tree_carry)
        );

        always_ff @(posedge clk) begin
          product_sum   <= tree_sum;
          product_carry <= tree_carry;
          first_take    <= take_first;
          second_take   <= take_second;
        end

        assign addend_sum[s_index(i, j)]   = product_sum & {ACC_W{first_take}};
        assign addend_carry[s_index(i, j)] = product_carry & {ACC_W{first_take}};

        if (second_feed(i, j)) begin : g_rotated
          assign addend_sum[rotated_index(i, j)]   = product_sum & {ACC_W{second_take}};
          assign addend_carry[rotated_index(i, j)] = product_carry & {ACC_W{second_take}};
        end
      end
    end
  end

  // Reference products, B[i] and B[i + 1] from one tree
  for (genvar i = 0; i < TAPS; i += 2) begin : g_cross
    logic [ACC_W-1:0] tree_sum;
    logic [ACC_W-1:0] tree_carry;
    logic [ACC_W-1:0] product_sum;
    logic [ACC_W-1:0] product_carry;
    logic             first_take;
    logic             second_take;

    booth_tree #(
      .WIDTH  (REF_W),
      .DIGITS (PAIR_SAMPLE_W / 2),
      .SUM_W  (ACC_W)
    ) u_cross (
      .multiplicand (reference_digits),
      .digit_one    (digit_one[i]),
      .digit_two    (digit_two[i]),
      .digit_neg    (digit_neg[i]),
      .sum          (tree_sum),
      .carry        (tree_carry)
    );

    always_ff @(posedge clk) begin
      product_sum   <= tree_sum;
      product_carry <= tree_carry;
      first_take    <= take_first;
      second_take   <= take_second;
    end

    assign addend_sum[NS + i]   = product_sum & {ACC_W{first_take}};
    assign addend_carry[NS + i] = product_carry & {ACC_W{first_take}};

    if (i + 1 < TAPS) begin : g_rotated
      assign addend_sum[NS + i + 1]   = product_sum & {ACC_W{second_take}};
      assign addend_carry[NS + i + 1] = product_carry & {ACC_W{second_take}};
    end
  end

  // Offset column sums, pair count and reference sum, from the first copy
  always_ff @(posedge clk) begin
    linear_take      <= take_first;
    linear_sample    <= sample_digits;
    linear_reference <= reference_digits;
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_linear
    assign addend_sum[s_index(i, TAPS)]   = ACC_W'(signed'(linear_sample[i])) & {ACC_W{linear_take}};
    assign addend_carry[s_index(i, TAPS)] = '0;
  end

  assign addend_sum[s_index(TAPS, TAPS)]   = ACC_W'(linear_take);
  assign addend_carry[s_index(TAPS, TAPS)] = '0;
  assign addend_sum[NS + TAPS]             = ACC_W'(signed'(linear_reference)) & {ACC_W{linear_take}};
  assign addend_carry[NS + TAPS]           = '0;

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  for (genvar n = 0; n < NACC; n++) begin : g_sum
    slice_accumulator #(
      .WIDTH   (ACC_W),
      .SLICE_W (SLICE_W)
    ) u_sum (
      .clk          (clk),
      .clear        (restart),
      .addend_sum   (addend_sum[n]),
      .addend_carry (addend_carry[n]),
      .total        (sums[n])
    );
  end

  // Ready once the carries have settled
  always_ff @(posedge clk) begin
    if (restart) begin
      finish_delay <= '0;
    end else begin
      finish_delay <= {finish_delay[DRAIN-2:0], finish};
    end
  end

  assign ready = finish_delay[DRAIN-1];

endmodule
