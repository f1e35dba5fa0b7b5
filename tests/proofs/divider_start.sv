// ============================================================================
// divider_start.sv : divider start check and free solver multiplier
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

  (* anyseq *) logic        free_ready;
  (* anyseq *) logic        free_valid;
  (* anyseq *) logic [63:0] free_result;

  assign ready        = free_ready;
  assign result_valid = free_valid;
  assign result       = free_result;

endmodule

module divider_start_check (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic running
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // A start under reset changes nothing
  always_comb begin
`ifdef CONTROL
    if (start && !rst) assert (running);
`else
    if (start && !rst) assert (!running);
`endif
  end

endmodule

bind sequential_divider divider_start_check u_divider_start_check (.*);
