// ============================================================================
// slice_carry.sv : accumulator under cal control, slice carry shadow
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

  (* anyseq *) logic [SUM_W-1:0] free_sum;
  (* anyseq *) logic [SUM_W-1:0] free_carry;

  assign sum   = free_sum;
  assign carry = free_carry;

endmodule

module slice_shadow #(
  parameter int WIDTH   = 48,
  parameter int SLICE_W = 12
)
(
  input  logic                                       clk,
  input  logic                                       clear,
  input  logic [WIDTH-1:0]                           addend,
  input  logic [WIDTH/SLICE_W-1:0][SLICE_W-1:0]      part,
  input  logic [WIDTH/SLICE_W-2:0]                   carry_out
);

  localparam int SLICES = WIDTH / SLICE_W;

  logic                           started = 1'b0;
  logic [SLICES-1:0][SLICE_W-1:0] part_mutant;
  logic [SLICES-2:0]              carry_mutant;
  logic [SLICES-1:0][SLICE_W:0]   next;

  always_comb begin
    next[0] = (SLICE_W + 1)'(part_mutant[0]) + (SLICE_W + 1)'(addend[SLICE_W-1:0]);
    for (int s = 1; s < SLICES; s++) begin
      next[s] = (SLICE_W + 1)'(part_mutant[s])
              + (SLICE_W + 1)'(addend[s*SLICE_W +: SLICE_W])
              + (SLICE_W + 1)'(carry_mutant[s-1]);
    end
  end

  // Mutant: the carries ignore clear
  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      part_mutant[s] <= clear ? '0 : SLICE_W'(next[s]);
    end
    for (int s = 0; s < SLICES - 1; s++) begin
      carry_mutant[s] <= next[s][SLICE_W];
    end
  end

  always_comb begin
    if (!started) begin
      assume (part_mutant == part);
      assume (carry_mutant == carry_out);
    end
    assert (part_mutant == part);
  end

endmodule

module slice_carry_top
  import imc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [2*PHASES-1:0][127:0] pair_rdata,
  input  logic                       solver_done,
  input  logic                       solver_write,
  input  logic                       solver_floor_hit,
  input  logic [WORD_W-1:0]          solver_solved_set,
  input  logic                       group_req,
  input  logic [GROUP_W-1:0]         group_data,
  input  logic                       lock_req,
  input  logic [POINT_W-1:0]         lock_data,
  input  logic                       announce_ack,
  input  logic                       settings_cal_req,
  input  logic [CAL_SETTINGS_W-1:0]  settings_cal_data,
  input  logic                       access_cal_req,
  input  logic [ACCESS_W-1:0]        access_cal_data
);

  logic                        acc_clear;
  logic                        acc_pair_valid;
  logic [PAIR_POINT_LSB-1:0]   acc_pair;
  logic                        acc_over_range;
  logic                        acc_finish;
  logic                        acc_ready;
  logic [NACC-1:0][ACC_W-1:0]  sums;

  // Reset
  // rst_cal comes from a reset synchronizer, so every reset covers two
  // clk_cal edges or more. The control run drops that rule.
  logic       started = 1'b0;
  logic [1:0] reset_run = 2'd0;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    reset_run <= rst ? ((reset_run == 2'd2) ? 2'd2 : reset_run + 2'd1) : 2'd0;
  end

  always_comb begin
    if (!started) assume (rst);
`ifndef CONTROL
    if (reset_run == 2'd1) assume (rst);
`endif
  end

  // Reach run: a clear out of reset
`ifdef REACH
  always_comb begin
    if (!rst) assert (!acc_clear);
  end
`endif

  cal_control u_cal_control (
    .clk                  (clk),
    .rst                  (rst),
    .pair_ce              (),
    .pair_we              (),
    .pair_addr            (),
    .pair_wdata           (),
    .pair_rdata           (pair_rdata),
    .tap_we               (),
    .tap_waddr            (),
    .tap_wdata            (),
    .acc_clear            (acc_clear),
    .acc_pair_valid       (acc_pair_valid),
    .acc_pair             (acc_pair),
    .acc_over_range       (acc_over_range),
    .acc_finish           (acc_finish),
    .acc_ready            (acc_ready),
    .solver_start         (),
    .solver_current_set   (),
    .solver_reject        (),
    .solver_count_floor   (),
    .solver_var_floor     (),
    .solver_pivot_shift   (),
    .solver_ridge_shift   (),
    .solver_done          (solver_done),
    .solver_write         (solver_write),
    .solver_floor_hit     (solver_floor_hit),
    .solver_solved_set    (solver_solved_set),
    .group_req            (group_req),
    .group_data           (group_data),
    .group_ack            (),
    .lock_req             (lock_req),
    .lock_data            (lock_data),
    .lock_ack             (),
    .lock_aborted         (),
    .lock_response        (),
    .announce_req         (),
    .announce_ack         (announce_ack),
    .settings_cal_req     (settings_cal_req),
    .settings_cal_data    (settings_cal_data),
    .settings_cal_ack     (),
    .settings_cal_aborted (),
    .settings_cal_want    (),
    .access_cal_req       (access_cal_req),
    .access_cal_data      (access_cal_data),
    .access_cal_ack       (),
    .access_cal_aborted   (),
    .access_cal_response  ()
  );

  // Tag bits tied as in bloemhof_imc
  ls_accumulator u_ls_accumulator (
    .clk        (clk),
    .rst        (rst),
    .clear      (acc_clear),
    .pair_valid (acc_pair_valid),
    .pair       ({3'b000, acc_over_range, {POINT_W{1'b0}}, acc_pair}),
    .finish     (acc_finish),
    .ready      (acc_ready),
    .sums       (sums)
  );

endmodule

bind slice_carry_top.u_ls_accumulator.g_sum[12].u_sum slice_shadow #(
  .WIDTH   (WIDTH),
  .SLICE_W (SLICE_W)
) u_shadow (
  .clk       (clk),
  .clear     (clear),
  .addend    (addend),
  .part      (part),
  .carry_out (carry_out)
);
