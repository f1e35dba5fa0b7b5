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

  // Products are added out to their exact width in the product rank, so
  // every sum takes one sign-extended addend.
  localparam int SQUARE_W = 2 * PAIR_SAMPLE_W;
  localparam int CROSS_W  = REF_W + PAIR_SAMPLE_W;

  // ==========================================================================
  // Product sharing
  // ==========================================================================

  // Every pair comes twice in a row, the second copy rotated by one tap
  // (x_i taken as x_(i+1)), so a tree wired for x_i * x_j forms
  // x_(i+1) * x_(j+1) from it. Trees are built only for the products at an
  // even step along their rotation orbit, and each feeds the odd step after.

  // Step of {i, j} from its orbit's start (a, a + d), d <= TAPS / 2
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
  logic [NACC-1:0][ACC_W-1:0]           addend;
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

  // Second copy rotated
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

  // Digits are registered because each one drives several trees.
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
        logic [SQUARE_W-1:0] tree_sum;
        logic [SQUARE_W-1:0] tree_carry;
        logic [SQUARE_W-1:0] product;
        logic                first_take;
        logic                second_take;

        booth_tree #(
          .WIDTH  (PAIR_SAMPLE_W),
          .DIGITS (PAIR_SAMPLE_W / 2),
          .SUM_W  (SQUARE_W)
        ) u_tree (
          .multiplicand (sample_digits[i]),
          .digit_one    (digit_one[j]),
          .digit_two    (digit_two[j]),
          .digit_neg    (digit_neg[j]),
          .sum          (tree_sum),
          .carry        (tree_carry)
        );

        always_ff @(posedge clk) begin
          product     <= tree_sum + tree_carry;
          first_take  <= take_first;
          second_take <= take_second;
        end

        assign addend[s_index(i, j)] = ACC_W'(signed'(product & {SQUARE_W{first_take}}));

        if (second_feed(i, j)) begin : g_rotated
          assign addend[rotated_index(i, j)] = ACC_W'(signed'(product & {SQUARE_W{second_take}}));
        end
      end
    end
  end

  // Reference products, B[i] and B[i + 1] from one tree
  for (genvar i = 0; i < TAPS; i += 2) begin : g_cross
    logic [CROSS_W-1:0] tree_sum;
    logic [CROSS_W-1:0] tree_carry;
    logic [CROSS_W-1:0] product;
    logic               first_take;
    logic               second_take;

    booth_tree #(
      .WIDTH  (REF_W),
      .DIGITS (PAIR_SAMPLE_W / 2),
      .SUM_W  (CROSS_W)
    ) u_cross (
      .multiplicand (reference_digits),
      .digit_one    (digit_one[i]),
      .digit_two    (digit_two[i]),
      .digit_neg    (digit_neg[i]),
      .sum          (tree_sum),
      .carry        (tree_carry)
    );

    always_ff @(posedge clk) begin
      product     <= tree_sum + tree_carry;
      first_take  <= take_first;
      second_take <= take_second;
    end

    assign addend[NS + i] = ACC_W'(signed'(product & {CROSS_W{first_take}}));

    if (i + 1 < TAPS) begin : g_rotated
      assign addend[NS + i + 1] = ACC_W'(signed'(product & {CROSS_W{second_take}}));
    end
  end

  // Offset column sums, pair count and reference sum
  // These take the digit rank of the first copy, a cycle ahead of the
  // products. A clear in that cycle empties the slices anyway.
  assign linear_take = accept_digits & ~second_digits;

  for (genvar i = 0; i < TAPS; i++) begin : g_linear
    assign addend[s_index(i, TAPS)] = ACC_W'(signed'(sample_digits[i] & {PAIR_SAMPLE_W{linear_take}}));
  end

  assign addend[s_index(TAPS, TAPS)] = ACC_W'(linear_take);
  assign addend[NS + TAPS]           = ACC_W'(signed'(reference_digits & {REF_W{linear_take}}));

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  for (genvar n = 0; n < NACC; n++) begin : g_sum
    slice_accumulator #(
      .WIDTH   (ACC_W),
      .SLICE_W (SLICE_W)
    ) u_sum (
      .clk     (clk),
      .clear   (restart),
      .addend  (addend[n]),
      .total   (sums[n])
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
