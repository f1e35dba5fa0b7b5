// ============================================================================
// solve_sequencer.sv : four-phase block solve and tap-set writes
// ============================================================================

module solve_sequencer
  import imc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Block swap
  input  logic                   start,
  input  logic                   write_enable,

  // Solve block reads
  output logic                   read_active,
  output logic [1:0]             phase,
  output logic [PAIR_ADDR_W-1:0] read_address,

  // Accumulator
  output logic                   acc_clear,
  output logic                   acc_pair_valid,
  output logic                   acc_finish,
  input  logic                   acc_ready,

  // Solver
  output logic                   solver_start,
  input  logic                   solver_done,
  input  logic                   solver_write,
  input  logic                   solver_floor_hit,

  // Tap-set write
  output logic                   write_request,
  input  logic                   write_grant,

  // Status
  output logic                   busy,
  output logic [PHASES-1:0]      floor_hit,
  output logic [PHASES-1:0]      written,
  output logic [15:0]            solve_cycles,
  output logic [15:0]            blocks_solved
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    READ,
    DRAIN,
    FINISH,
    ACCUMULATE,
    START,
    SOLVE,
    WRITE
  } state_t;

  state_t            state;
  logic              phase_end;
  logic [15:0]       phase_cycles;
  logic [15:0]       longest;
  logic [PHASES-1:0] floor_hit_next;
  logic [PHASES-1:0] written_next;
  logic              publish;

  // A phase ends at its tap-set write, or at done when nothing is written
  assign phase_end = ((state == SOLVE) & solver_done & ~(solver_write & write_enable))
                   | ((state == WRITE) & write_grant);

  // ==========================================================================
  // Phase sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      phase          <= '0;
      read_address   <= '0;
      acc_pair_valid <= 1'b0;
      floor_hit_next <= '0;
      written_next   <= '0;
    end else begin
      acc_pair_valid <= (state == READ);

      case (state)
        IDLE: begin
          if (start) begin
            phase          <= '0;
            floor_hit_next <= '0;
            written_next   <= '0;
            state          <= CLEAR;
          end
        end

        CLEAR: begin
          read_address <= '0;
          state        <= READ;
        end

        READ: begin
          read_address <= read_address + 1'b1;
          if (read_address == PAIR_ADDR_W'(BLOCK_PAIRS - 1)) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          state <= FINISH;
        end

        FINISH: begin
          state <= ACCUMULATE;
        end

        ACCUMULATE: begin
          if (acc_ready) begin
            state <= START;
          end
        end

        START: begin
          state <= SOLVE;
        end

        SOLVE: begin
          if (solver_done) begin
            floor_hit_next[phase] <= solver_floor_hit;
            if (solver_write & write_enable) begin
              state <= WRITE;
            end
          end
        end

        default: begin
          if (write_grant) begin
            written_next[phase] <= 1'b1;
          end
        end
      endcase

      if (phase_end) begin
        phase <= phase + 1'b1;
        if (phase == 2'd3) begin
          state <= IDLE;
        end else begin
          state <= CLEAR;
        end
      end
    end
  end

  assign read_active   = (state == READ);
  assign acc_clear     = (state == CLEAR);
  assign acc_finish    = (state == FINISH);
  assign solver_start  = (state == START);
  assign write_request = (state == WRITE);
  assign busy          = (state != IDLE) | publish;

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      publish       <= 1'b0;
      phase_cycles  <= '0;
      longest       <= '0;
      solve_cycles  <= '0;
      blocks_solved <= '0;
      floor_hit     <= '0;
      written       <= '0;
    end else begin
      publish <= phase_end & (phase == 2'd3);

      if (state == CLEAR) begin
        phase_cycles <= 16'd1;
      end else if (~&phase_cycles) begin
        phase_cycles <= phase_cycles + 16'd1;
      end

      if ((state == IDLE) & start) begin
        longest <= '0;
      end else if (phase_end & (phase_cycles > longest)) begin
        longest <= phase_cycles;
      end

      if (publish) begin
        solve_cycles  <= longest;
        blocks_solved <= blocks_solved + 16'd1;
        floor_hit     <= floor_hit_next;
        written       <= written_next;
      end
    end
  end

endmodule
