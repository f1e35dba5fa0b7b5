// ============================================================================
// booth_tree.sv : radix-4 Booth product in carry-save form
// ============================================================================

module booth_tree
  import imc_pkg::*;
#(
  parameter int WIDTH  = PAIR_SAMPLE_W,
  parameter int DIGITS = PAIR_SAMPLE_W / 2,
  parameter int SUM_W  = ACC_W
)
(
  input  logic [WIDTH-1:0]  multiplicand,
  input  logic [DIGITS-1:0] digit_one,
  input  logic [DIGITS-1:0] digit_two,
  input  logic [DIGITS-1:0] digit_neg,
  output logic [SUM_W-1:0]  sum,
  output logic [SUM_W-1:0]  carry
);

  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int l = 0; l < levels; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Every row carries its inverted sign bit in place of a sign extension.
  // The constant row takes back 2^(WIDTH+2k) for each digit, modulo 2^SUM_W.
  function automatic logic [SUM_W-1:0] sign_constant();
    logic [SUM_W-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (SUM_W'(1) << (WIDTH + 2 * k));
    end
    return total;
  endfunction

  localparam logic [SUM_W-1:0] SIGN_CONSTANT = sign_constant();

  logic [WIDTH:0]    doubled;
  logic [WIDTH:0]    partial [DIGITS];
  logic [SUM_W-1:0]  stage [LEVELS+1][ROWS];

  // Partial products
  assign doubled = {multiplicand, 1'b0};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      partial[k] = (({(WIDTH + 1){digit_one[k]}} & {multiplicand[WIDTH-1], multiplicand})
                 | ({(WIDTH + 1){digit_two[k]}} & doubled))
                 ^ {(WIDTH + 1){digit_neg[k]}};
    end
  end

  // Rows, each negation bit tucked under the next row, then the 3:2 levels
  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        stage[l][r] = '0;
      end
    end

    for (int k = 0; k < DIGITS; k++) begin
      stage[0][k] = SUM_W'({~partial[k][WIDTH], partial[k][WIDTH-1:0]}) << (2 * k);
      if (k > 0) begin
        stage[0][k][2*k-2] = digit_neg[k-1];
      end
    end
    stage[0][DIGITS] = SIGN_CONSTANT;
    stage[0][DIGITS][2*DIGITS-2] = digit_neg[DIGITS-1];

    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_after(l) / 3) begin
          stage[l+1][2*g]   = stage[l][3*g] ^ stage[l][3*g+1] ^ stage[l][3*g+2];
          stage[l+1][2*g+1] = ((stage[l][3*g] & stage[l][3*g+1])
                            | (stage[l][3*g] & stage[l][3*g+2])
                            | (stage[l][3*g+1] & stage[l][3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < rows_after(l) % 3) begin
          stage[l+1][2*(rows_after(l)/3)+r] = stage[l][3*(rows_after(l)/3)+r];
        end
      end
    end
  end

  assign sum   = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
