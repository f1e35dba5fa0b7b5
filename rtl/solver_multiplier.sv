// ============================================================================
// solver_multiplier.sv : 64 x 64 product modulo 2^64 in three passes
// ============================================================================

module solver_multiplier
  import imc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        issue,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  input  logic        exact,
  output logic        ready,
  output logic        result_valid,
  output logic [63:0] result
);

  localparam int PRODUCT_W = 64;

  logic [63:0]          held_a;
  logic [63:0]          held_b;
  logic                 held_exact;
  logic                 active;
  logic [1:0]           pass;
  logic [32:0]          half_a;
  logic [33:0]          half_b;
  logic [16:0]          digit_one;
  logic [16:0]          digit_two;
  logic [16:0]          digit_neg;
  logic [PRODUCT_W-1:0] tree_sum;
  logic [PRODUCT_W-1:0] tree_carry;
  logic [PRODUCT_W-1:0] pass_sum;
  logic [PRODUCT_W-1:0] pass_carry;
  logic                 pass_shift;
  logic                 pass_first;
  logic                 pass_last;
  logic                 pass_valid;
  logic                 pass_exact;
  logic [PRODUCT_W-1:0] shifted_sum;
  logic [PRODUCT_W-1:0] shifted_carry;
  logic [PRODUCT_W-1:0] partial_sum;
  logic [PRODUCT_W-1:0] partial_carry;
  logic [PRODUCT_W-1:0] merged_sum;
  logic [PRODUCT_W-1:0] merged_carry;
  logic                 product_valid;
  logic                 product_exact;
  logic [PRODUCT_W-1:0] product;
  logic                 unused_carry;

  assign ready = ~active | (pass == 2'd2);

  // ==========================================================================
  // Operands and passes
  // ==========================================================================

  // Pass order: low x low, low x high, high x low. High x high only reaches
  // bits 64 and up.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pass   <= 2'd0;
    end else if (issue) begin
      active <= 1'b1;
      pass   <= 2'd0;
    end else if (active) begin
      pass   <= pass + 2'd1;
      active <= (pass != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      held_a     <= operand_a;
      held_b     <= operand_b;
      held_exact <= exact;
    end
  end

  // Low halves are unsigned, high halves carry the sign
  assign half_a = pass[1] ? {held_a[63], held_a[63:32]} : {1'b0, held_a[31:0]};
  assign half_b = pass[0] ? {{2{held_b[63]}}, held_b[63:32]} : {2'b00, held_b[31:0]};

  booth_encoder #(
    .WIDTH (34)
  ) u_encoder (
    .operand   (half_b),
    .digit_one (digit_one),
    .digit_two (digit_two),
    .digit_neg (digit_neg)
  );

  booth_tree #(
    .WIDTH  (33),
    .DIGITS (17),
    .SUM_W  (PRODUCT_W)
  ) u_tree (
    .multiplicand (half_a),
    .digit_one    (digit_one),
    .digit_two    (digit_two),
    .digit_neg    (digit_neg),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    pass_sum   <= tree_sum;
    pass_carry <= tree_carry;
    pass_shift <= pass[0] | pass[1];
    pass_first <= (pass == 2'd0);
    pass_last  <= (pass == 2'd2);
    pass_exact <= held_exact;
  end

  // ==========================================================================
  // Pass accumulation in carry-save form
  // ==========================================================================

  assign shifted_sum   = pass_shift ? {pass_sum[31:0], 32'd0} : pass_sum;
  assign shifted_carry = pass_shift ? {pass_carry[31:0], 32'd0} : pass_carry;

  always_comb begin
    logic [PRODUCT_W-1:0] upper;
    logic [PRODUCT_W-1:0] lower;
    upper         = partial_sum ^ partial_carry ^ shifted_sum;
    lower         = ((partial_sum & partial_carry) | (partial_sum & shifted_sum) | (partial_carry & shifted_sum)) << 1;
    merged_sum    = upper ^ lower ^ shifted_carry;
    merged_carry  = ((upper & lower) | (upper & shifted_carry) | (lower & shifted_carry)) << 1;
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      partial_sum   <= pass_first ? shifted_sum : merged_sum;
      partial_carry <= pass_first ? shifted_carry : merged_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pass_valid & pass_last;
    end
  end

  always_ff @(posedge clk) begin
    product_exact <= pass_exact;
  end

  // ==========================================================================
  // Carry-propagate add and output window
  // A shifted product is the wrapped 64-bit product shifted right by 24.
  // ==========================================================================

  prefix_adder #(
    .WIDTH (PRODUCT_W)
  ) u_resolve (
    .a         (partial_sum),
    .b         (partial_carry),
    .carry_in  (1'b0),
    .sum       (product),
    .carry_out (unused_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      result <= product_exact ? product[63:0] : 64'(signed'(product[63:24]));
    end
  end

endmodule
