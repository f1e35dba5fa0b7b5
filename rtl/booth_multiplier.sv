// ============================================================================
// booth_multiplier.sv : radix-4 Booth product in carry-save form
// ============================================================================

module booth_multiplier
  import imc_pkg::*;
#(
  parameter int               MULTIPLIER_W   = WIN_W,
  parameter int               MULTIPLICAND_W = COEF_W,
  parameter int               SUM_W          = 34,
  parameter logic [SUM_W-1:0] BIAS           = '0
) (
  input  logic                      clk,
  input  logic [MULTIPLIER_W-1:0]   multiplier,    // signed, Booth encoded
  input  logic [MULTIPLICAND_W-1:0] multiplicand,  // signed
  input  logic                      negate,
  output logic [2:0][SUM_W-1:0]     product_rows   // two edges later, rows add to +/-product + BIAS
);

  localparam int DIGITS = (MULTIPLIER_W + 1) / 2;
  localparam int PART_W = MULTIPLICAND_W + 1;
  localparam int ROWS   = DIGITS + 2;

  // Each partial product has its top bit inverted, which moves it up by
  // 2^(PART_W-1) and removes the sign extension. The sum of those moves is
  // taken back here, together with the caller's bias, in one constant row.
  function automatic logic [SUM_W-1:0] correction();
    logic [SUM_W-1:0] value;
    value = BIAS;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (SUM_W'(1) << (PART_W - 1 + 2 * digit));
    end
    return value;
  endfunction

  // ==========================================================================
  // Booth digits and partial products
  // ==========================================================================

  logic [2*DIGITS:0]             padded;
  logic [DIGITS-1:0][PART_W-1:0] parts;
  logic [DIGITS-1:0]             negatives;

  assign padded = {(2*DIGITS)'($signed(multiplier)), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0]        bits;
    logic              one;
    logic              two;
    logic [PART_W-1:0] magnitude;

    assign bits      = padded[2*digit+2 -: 3];
    assign one       = bits[1] ^ bits[0];
    assign two       = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
    assign magnitude = ({PART_W{one}} & PART_W'($signed(multiplicand))) | ({PART_W{two}} & {multiplicand, 1'b0});

    assign negatives[digit] = bits[2] ^ negate;
    assign parts[digit]     = magnitude ^ {PART_W{negatives[digit]}};
  end

  // ==========================================================================
  // Rank 1: partial products
  // ==========================================================================

  logic [DIGITS-1:0][PART_W-1:0] parts_held;
  logic [DIGITS-1:0]             negatives_held;

  always_ff @(posedge clk) begin
    parts_held     <= parts;
    negatives_held <= negatives;
  end

  // ==========================================================================
  // Rank 2: reduction to three rows
  // ==========================================================================

  logic [ROWS-1:0][SUM_W-1:0] partial_rows;
  logic [SUM_W-1:0]           negative_row;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_row
    logic [PART_W-1:0] part;

    assign part                = parts_held[digit];
    assign partial_rows[digit] = SUM_W'({~part[PART_W-1], part[PART_W-2:0]}) << (2 * digit);
  end

  always_comb begin
    negative_row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_row[2*digit] = negatives_held[digit];
    end
  end

  assign partial_rows[DIGITS]   = negative_row;
  assign partial_rows[DIGITS+1] = correction();

  logic [2:0][SUM_W-1:0] reduced;

  carry_save_tree #(
    .INPUTS  (ROWS),
    .OUTPUTS (3),
    .WIDTH   (SUM_W)
  ) tree (
    .rows    (partial_rows),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    product_rows <= reduced;
  end

endmodule
