// ============================================================================
// tap_row.sv : one output phase, window to saturated sample
// ============================================================================

module tap_row
  import imc_pkg::*;
(
  input  logic                        clk,
  input  logic [TAPS-1:0][WIN_W-1:0]  samples,     // x[4n+p-C] .. x[4n+p+TAPS-1-C], taken into rank 3
  input  logic                        sample_ovr,  // adc_ovr of x[4n+p], taken into rank 3
  input  logic [TAPS-1:0][COEF_W-1:0] taps,        // active taps, applied to the rank-3 window
  input  logic [COEF_W-1:0]           offset,      // active offset, delayed here to meet its window
  output logic [OUT_W-1:0]            out_data,    // rank 9
  output logic                        out_ovr      // rank 9
);

  localparam int SUM_W        = WIN_W + COEF_W + $clog2(TAPS + 1);
  localparam int OFFSET_SHIFT = 10;
  localparam int OUT_SHIFT    = 15;
  localparam int RESULT_W     = SUM_W - OUT_SHIFT;
  localparam int GUARD_W      = RESULT_W - OUT_W + 1;
  localparam int PARTIAL_ROWS = 5;

  // The offset row has its sign bit inverted to avoid sign extension. Its
  // -2^27 and the rounding half are added as a constant in the tap-0 tree.
  localparam logic [SUM_W-1:0] ROUND_HALF  = SUM_W'(1) << (OUT_SHIFT - 1);
  localparam logic [SUM_W-1:0] OFFSET_BASE = SUM_W'(1) << (OFFSET_SHIFT + COEF_W - 1);
  localparam logic [SUM_W-1:0] ROW_BIAS    = ROUND_HALF - OFFSET_BASE;

  // ==========================================================================
  // Rank 3: window
  // ==========================================================================

  logic [TAPS-1:0][WIN_W-1:0] window;
  logic [9:3]                 ovr;

  always_ff @(posedge clk) begin
    window <= samples;
    ovr[3] <= sample_ovr;
  end

  // ==========================================================================
  // Ranks 4 and 5: partial products, three rows per product
  // ==========================================================================

  logic [3*TAPS-1:0][SUM_W-1:0] product_rows;

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    booth_multiplier #(
      .MULTIPLIER_W   (WIN_W),
      .MULTIPLICAND_W (COEF_W),
      .SUM_W          (SUM_W),
      .BIAS           ((tap == 0) ? ROW_BIAS : SUM_W'(0))
    ) product (
      .clk          (clk),
      .multiplier   (window[tap]),
      .multiplicand (taps[tap]),
      .negate       (1'b0),
      .product_rows (product_rows[3*tap +: 3])
    );
  end

  // ==========================================================================
  // Rank 6: products merged in carry-save form
  // ==========================================================================

  logic [PARTIAL_ROWS-1:0][SUM_W-1:0] partial_next;
  logic [PARTIAL_ROWS-1:0][SUM_W-1:0] partial_rows;

  carry_save_tree #(
    .INPUTS  (3 * TAPS),
    .OUTPUTS (PARTIAL_ROWS),
    .WIDTH   (SUM_W)
  ) product_tree (
    .rows    (product_rows),
    .reduced (partial_next)
  );

  always_ff @(posedge clk) begin
    partial_rows <= partial_next;
  end

  // ==========================================================================
  // Rank 7: row sum and offset to two operands
  // ==========================================================================

  // Three stages so that the offset meets the products of its own window
  logic [3:1][COEF_W-1:0] offset_stage;

  always_ff @(posedge clk) begin
    offset_stage[1] <= offset;
    offset_stage[2] <= offset_stage[1];
    offset_stage[3] <= offset_stage[2];
  end

  logic [PARTIAL_ROWS:0][SUM_W-1:0] row_inputs;
  logic [1:0][SUM_W-1:0]            row_next;
  logic [1:0][SUM_W-1:0]            row_sum;

  assign row_inputs = {SUM_W'({~offset_stage[3][COEF_W-1], offset_stage[3][COEF_W-2:0]}) << OFFSET_SHIFT, partial_rows};

  carry_save_tree #(
    .INPUTS  (PARTIAL_ROWS + 1),
    .OUTPUTS (2),
    .WIDTH   (SUM_W)
  ) row_tree (
    .rows    (row_inputs),
    .reduced (row_next)
  );

  always_ff @(posedge clk) begin
    row_sum <= row_next;
  end

  // ==========================================================================
  // Rank 8: carry-propagate add
  // ==========================================================================

  logic [RESULT_W-1:0] high_sum;
  logic [RESULT_W-1:0] high_propagate;
  logic                low_carry;
  logic [RESULT_W-1:0] held_sum;
  logic [RESULT_W-1:0] held_propagate;
  logic                held_carry;

  split_adder #(
    .WIDTH          (SUM_W),
    .LOW_W          (OUT_SHIFT)
  ) adder (
    .first          (row_sum[0]),
    .second         (row_sum[1]),
    .low_sum        (),
    .low_carry      (low_carry),
    .high_sum       (high_sum),
    .high_propagate (high_propagate)
  );

  always_ff @(posedge clk) begin
    held_sum       <= high_sum;
    held_propagate <= high_propagate;
    held_carry     <= low_carry;
  end

  // ==========================================================================
  // Rank 9: late carry and saturation
  // ==========================================================================

  logic [RESULT_W-1:0] result;
  logic                fits;
  logic [OUT_W-1:0]    clamped;

  assign result  = held_sum ^ (held_propagate & {RESULT_W{held_carry}});
  assign fits    = (result[RESULT_W-1 -: GUARD_W] == '0) || (result[RESULT_W-1 -: GUARD_W] == '1);
  assign clamped = fits ? result[OUT_W-1:0] : {result[RESULT_W-1], {(OUT_W-1){~result[RESULT_W-1]}}};

  always_ff @(posedge clk) begin
    out_data <= clamped;
  end

  // ==========================================================================
  // Over-range flag
  // ==========================================================================

  always_ff @(posedge clk) begin
    ovr[9:4] <= ovr[8:3];
  end

  assign out_ovr = ovr[9];

endmodule
