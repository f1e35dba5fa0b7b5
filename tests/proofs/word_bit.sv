// ============================================================================
// word_bit.sv : shadow of the inverted word bit 4
// ============================================================================

module word_bit_check
  import imc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             accept,
  input  logic             send_group,
  input  logic [REF_W-1:0] group_word,
  input  logic [REF_W-1:0] word
);

  logic started = 1'b0;
  logic mutant_bit;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    mutant_bit <= ~(accept ? group_word[4] : mutant_bit);
  end

  // Start from a reset with the shadow equal to the stored bit
  always_comb begin
    if (!started) begin
      assume (rst);
      assume (mutant_bit == word[4]);
    end
  end

  // The payload is loaded only with send_group. The control asks for a send
  // after the reset, where the initial state has no say.
  always_comb begin
`ifdef CONTROL
    if (send_group && !rst) assert (mutant_bit != word[4]);
`else
    if (send_group) assert (mutant_bit == word[4]);
`endif
  end

endmodule

bind block_controller word_bit_check u_word_bit_check (.*);
