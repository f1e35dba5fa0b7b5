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

  logic                                 accept_input;
  logic                                 accept_digits;
  logic                                 take;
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
  logic [NACC-1:0][ACC_W-1:0]           product_sum;
  logic [NACC-1:0][ACC_W-1:0]           product_carry;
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
    end else begin
      accept_input  <= pair_valid & ~pair[PAIR_OVR_BIT];
      accept_digits <= accept_input;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      sample_input[i] <= pair[PAIR_SAMPLE_W*i +: PAIR_SAMPLE_W];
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

  for (genvar i = 0; i < TAPS; i++) begin : g_row
    for (genvar j = i; j < TAPS; j++) begin : g_square
      booth_tree #(
        .WIDTH  (PAIR_SAMPLE_W),
        .DIGITS (PAIR_SAMPLE_W / 2),
        .SUM_W  (ACC_W)
      ) u_tree (
        .multiplicand (sample_digits[i]),
        .digit_one    (digit_one[j]),
        .digit_two    (digit_two[j]),
        .digit_neg    (digit_neg[j]),
        .sum          (product_sum[s_index(i, j)]),
        .carry        (product_carry[s_index(i, j)])
      );
    end

    booth_tree #(
      .WIDTH  (REF_W),
      .DIGITS (PAIR_SAMPLE_W / 2),
      .SUM_W  (ACC_W)
    ) u_cross (
      .multiplicand (reference_digits),
      .digit_one    (digit_one[i]),
      .digit_two    (digit_two[i]),
      .digit_neg    (digit_neg[i]),
      .sum          (product_sum[NS + i]),
      .carry        (product_carry[NS + i])
    );
  end

  // Offset column sums and pair count
  for (genvar i = 0; i < TAPS; i++) begin : g_linear
    assign product_sum[s_index(i, TAPS)]   = ACC_W'(signed'(sample_digits[i]));
    assign product_carry[s_index(i, TAPS)] = '0;
  end

  assign product_sum[s_index(TAPS, TAPS)]   = ACC_W'(1);
  assign product_carry[s_index(TAPS, TAPS)] = '0;
  assign product_sum[NS + TAPS]             = ACC_W'(signed'(reference_digits));
  assign product_carry[NS + TAPS]           = '0;

  // Skipped pairs enter as zero addends, to keep the enable out of the loops
  assign take = accept_digits & ~restart;

  always_ff @(posedge clk) begin
    for (int n = 0; n < NACC; n++) begin
      addend_sum[n]   <= take ? product_sum[n] : '0;
      addend_carry[n] <= take ? product_carry[n] : '0;
    end
  end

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
