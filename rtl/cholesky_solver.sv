// ============================================================================
// cholesky_solver.sv : ridge LDL-transpose solve of one phase's taps
// ============================================================================

module cholesky_solver
  import imc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       start,
  input  logic [NACC-1:0][ACC_W-1:0] sums,
  input  logic [WORD_W-1:0]          current_set,
  input  logic                       reject,
  input  logic [8:0]                 count_floor,
  input  logic [15:0]                var_floor,
  input  logic [3:0]                 pivot_shift,
  input  logic [3:0]                 ridge_shift,

  output logic                       done,
  output logic                       write,
  output logic                       floor_hit,
  output logic [WORD_W-1:0]          solved_set
);

  function automatic int index_width(input int entries);
    int width;
    width = 1;
    while ((1 << width) < entries) begin
      width++;
    end
    return width;
  endfunction

  localparam int F       = 24;
  localparam int LOWER   = NSYS * (NSYS - 1) / 2;
  localparam int INDEX_W = 3;
  localparam int SUM_W   = index_width(NACC);
  localparam int LOWER_W = index_width(LOWER);

  typedef enum logic [3:0] {
    IDLE,
    EXPONENT,
    VARIANCE,
    RIDGE,
    ROW,
    FORWARD,
    SCALE,
    BACKWARD,
    CONVERT,
    FINISH
  } phase_t;

  typedef enum logic [3:0] {
    FETCH_BASE,
    FETCH,
    LOAD,
    ISSUE,
    DRAIN,
    STORE,
    MAGNITUDE,
    DIVIDE,
    PLACE
  } step_t;

  phase_t                    phase;
  step_t                     step;
  logic [INDEX_W-1:0]        i;
  logic [INDEX_W-1:0]        j;
  logic [INDEX_W-1:0]        m;
  logic [INDEX_W-1:0]        products;
  logic [1:0]                variance_step;
  logic [3:0]                outstanding;

  logic [3:0]                exponent [NSYS];
  logic [63:0]               lower_factor [LOWER];
  logic [63:0]               row_value [NSYS-1];
  logic [63:0]               pivot [NSYS];
  logic [63:0]               vector [NSYS];
  logic [63:0]               total;
  logic [63:0]               fetched;
  logic [63:0]               ridge_base;
  logic [63:0]               variance_left;
  logic [63:0]               variance_right;

  logic                      issue;
  logic                      negative;
  logic [63:0]               numerator;
  logic [63:0]               scaled;
  logic [4:0]                tap_shift;
  logic                      tap_outside;

  logic                      count_hit;
  logic                      variance_hit;
  logic                      pivot_hit;
  logic                      range_hit;

  // ==========================================================================
  // Index helpers
  // ==========================================================================

  function automatic logic [SUM_W-1:0] sum_index(input logic [INDEX_W-1:0] row, input logic [INDEX_W-1:0] column);
    int leading;
    leading = int'(row) * NSYS - (int'(row) * (int'(row) - 1)) / 2;
    return SUM_W'(leading + int'(column) - int'(row));
  endfunction

  function automatic logic [LOWER_W-1:0] lower_index(input logic [INDEX_W-1:0] row, input logic [INDEX_W-1:0] column);
    return LOWER_W'((int'(row) * (int'(row) - 1)) / 2 + int'(column));
  endfunction

  function automatic logic [63:0] extend_sum(input logic [ACC_W-1:0] value);
    return 64'(signed'(value));
  endfunction

  // ==========================================================================
  // Sum fetch and exponent shift
  // ==========================================================================

  logic [SUM_W-1:0] fetch_index;
  logic [4:0]       fetch_shift;
  logic [SUM_W-1:0] fetch_index_held;
  logic [4:0]       fetch_shift_held;
  logic [ACC_W-1:0] fetch_raw;
  logic [63:0]      fetch_value;
  logic [1:0]       fetch_wait;
  logic             fetch_ready;

  always_comb begin
    fetch_index = sum_index(i, i);
    fetch_shift = 5'(exponent[i]) + 5'(exponent[i]);
    case (phase)
      RIDGE: begin
        if (step == FETCH) begin
          fetch_index = SUM_W'(NS) + SUM_W'(i);
          fetch_shift = 5'(exponent[i]);
        end
      end
      ROW: begin
        fetch_index = sum_index(j, i);
        fetch_shift = 5'(exponent[i]) + 5'(exponent[j]);
      end
      default: begin
      end
    endcase
  end

  // Index, selection and shift take a cycle each, so a fetch is captured
  // in its third cycle.
  always_ff @(posedge clk) begin
    fetch_index_held <= fetch_index;
    fetch_shift_held <= fetch_shift;
    fetch_raw        <= sums[fetch_index_held];
  end

  assign fetch_value = signed'(extend_sum(fetch_raw)) >>> fetch_shift_held;
  assign fetch_ready = (fetch_wait == 2'd2);

  always_ff @(posedge clk) begin
    if (rst || phase == IDLE) begin
      fetch_wait <= 2'd0;
    end else if ((step == FETCH || step == FETCH_BASE) && !fetch_ready) begin
      fetch_wait <= fetch_wait + 2'd1;
    end else begin
      fetch_wait <= 2'd0;
    end
  end

  // Exponents of the diagonal sums from their bit lengths, zero for a sum
  // that is not positive
  logic [3:0] diagonal_exponent [NSYS];

  for (genvar d = 0; d < NSYS; d++) begin : g_exponent
    localparam int DIAGONAL = s_index(d, d);

    logic [5:0] bit_length;

    always_comb begin
      bit_length = '0;
      for (int b = 0; b < ACC_W; b++) begin
        if (sums[DIAGONAL][b] && !sums[DIAGONAL][ACC_W-1]) begin
          bit_length = 6'(b + 1);
        end
      end
      diagonal_exponent[d] = (bit_length > 6'd29) ? 4'((bit_length - 6'd29) >> 1) : 4'd0;
    end
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  localparam int COUNT_INDEX  = s_index(TAPS, TAPS);
  localparam int CENTER_INDEX = s_index(CENTER, CENTER);
  localparam int MEAN_INDEX   = s_index(CENTER, TAPS);

  logic [63:0]        count_value;
  logic [63:0]        operand_x;
  logic [63:0]        operand_y;
  logic               exact;
  logic               subtract;
  logic [INDEX_W-1:0] k;
  logic [63:0]        ridge;
  logic [4:0]         ridge_scale;
  logic [63:0]        operand_x_held;
  logic [63:0]        operand_y_held;
  logic               exact_held;
  logic               subtract_held;
  logic               settled;
  logic [63:0]        current_value;

  assign count_value = extend_sum(sums[COUNT_INDEX]);

  always_comb begin
    current_value = 64'(signed'(current_set[COEF_W*i +: COEF_W]));
    ridge_scale   = (i < INDEX_W'(TAPS)) ? 5'd11 + 5'(exponent[i]) : 5'd24;
  end

  always_ff @(posedge clk) begin
    ridge <= (signed'(ridge_base) >>> ridge_shift) << ridge_scale;
  end

  always_comb begin
    k         = (phase == BACKWARD) ? i + 3'd1 + m : m;
    operand_x = lower_factor[lower_index(j, m)];
    operand_y = row_value[m];
    exact     = 1'b0;
    subtract  = 1'b1;
    case (phase)
      VARIANCE: begin
        exact = 1'b1;
        case (variance_step)
          2'd0: begin
            operand_x = (m == '0) ? count_value : extend_sum(sums[MEAN_INDEX]);
            operand_y = (m == '0) ? extend_sum(sums[CENTER_INDEX]) : extend_sum(sums[MEAN_INDEX]);
            subtract  = (m != '0);
          end
          2'd1: begin
            operand_x = 64'(var_floor);
            operand_y = count_value;
            subtract  = 1'b0;
          end
          default: begin
            operand_x = variance_right;
            operand_y = count_value;
            subtract  = 1'b0;
          end
        endcase
      end
      RIDGE: begin
        operand_x = ridge;
        operand_y = current_value;
        subtract  = 1'b0;
      end
      FORWARD: begin
        operand_x = lower_factor[lower_index(i, m)];
        operand_y = vector[m];
      end
      BACKWARD: begin
        operand_x = lower_factor[lower_index(k, i)];
        operand_y = vector[k];
      end
      default: begin
      end
    endcase
  end

  // Operands are registered, so an issue waits one cycle after m moves
  always_ff @(posedge clk) begin
    operand_x_held <= operand_x;
    operand_y_held <= operand_y;
    exact_held     <= exact;
    subtract_held  <= subtract;
    settled        <= (step == ISSUE) && !issue;
  end

  // ==========================================================================
  // Multiplier, running total and divider
  // ==========================================================================

  logic        multiplier_ready;
  logic        result_valid;
  logic [63:0] result;
  logic        subtract_result;
  logic [63:0] adder_a;
  logic [63:0] adder_b;
  logic        adder_carry;
  logic [63:0] adder_sum;
  logic        unused_carry;
  logic        divide_start;
  logic        divider_done;
  logic [63:0] quotient;
  logic [30:0] divisor;

  assign issue = (phase != IDLE) && (step == ISSUE) && settled && (m != products) && multiplier_ready;

  solver_multiplier u_multiplier (
    .clk          (clk),
    .rst          (rst),
    .issue        (issue),
    .operand_a    (operand_x_held),
    .operand_b    (operand_y_held),
    .exact        (exact_held),
    .ready        (multiplier_ready),
    .result_valid (result_valid),
    .result       (result)
  );

  // Each product's sign travels beside it, matching the multiplier latency
  localparam int LATENCY = 6;

  logic [LATENCY-1:0] sign_delay;
  logic [63:0]        load_value;

  always_ff @(posedge clk) begin
    sign_delay <= {sign_delay[LATENCY-2:0], subtract_held};
  end

  assign subtract_result = sign_delay[LATENCY-1];

  always_comb begin
    case (phase)
      VARIANCE: load_value = '0;
      FORWARD:  load_value = vector[i];
      SCALE:    load_value = vector[i];
      BACKWARD: load_value = vector[i];
      default:  load_value = fetched;
    endcase
  end

  always_comb begin
    adder_a     = total;
    adder_b     = '0;
    adder_carry = 1'b0;
    if (phase == CONVERT) begin
      adder_a = vector[i];
      adder_b = 64'(1) << (tap_shift - 5'd1);
    end else if (step == LOAD) begin
      adder_a = load_value;
      if (phase == ROW && j == i) begin
        adder_b = signed'(fetched) >>> ridge_shift;
      end
    end else if (step == MAGNITUDE) begin
      adder_a     = numerator[63] ? '0 : numerator;
      adder_b     = numerator[63] ? ~numerator : '0;
      adder_carry = numerator[63];
    end else if (step == DIVIDE) begin
      adder_a     = negative ? '0 : quotient;
      adder_b     = negative ? ~quotient : '0;
      adder_carry = negative;
    end else if (result_valid) begin
      adder_b     = subtract_result ? ~result : result;
      adder_carry = subtract_result;
    end
  end

  prefix_adder #(
    .WIDTH (64)
  ) u_total (
    .a         (adder_a),
    .b         (adder_b),
    .carry_in  (adder_carry),
    .sum       (adder_sum),
    .carry_out (unused_carry)
  );

  assign divisor   = pivot[(phase == ROW) ? j : i][30:0];
  assign numerator = {total[39:0], 24'd0};

  sequential_divider u_divider (
    .clk       (clk),
    .rst       (rst),
    .start     (divide_start),
    .magnitude (total),
    .divisor   (divisor),
    .done      (divider_done),
    .quotient  (quotient)
  );

  // ==========================================================================
  // Tap conversion
  // ==========================================================================


  // The rounding add runs on the total adder, and the shift and range check
  // follow in the next cycle.
  always_comb begin
    tap_shift   = (i < INDEX_W'(TAPS)) ? 5'(F - 13) + 5'(exponent[i]) : 5'(F);
    scaled      = signed'(total) >>> tap_shift;
    tap_outside = (scaled[63:COEF_W-1] != '0) && (scaled[63:COEF_W-1] != '1);
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_comb begin
    case (phase)
      VARIANCE: products = (variance_step == 2'd0) ? 3'd2 : 3'd1;
      RIDGE:    products = 3'd1;
      ROW:      products = j;
      FORWARD:  products = i;
      BACKWARD: products = INDEX_W'(NSYS - 1) - i;
      default:  products = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= IDLE;
      step         <= FETCH;
      done         <= 1'b0;
      write        <= 1'b0;
      floor_hit    <= 1'b0;
      outstanding  <= '0;
      divide_start <= 1'b0;
    end else begin
      done         <= 1'b0;
      divide_start <= 1'b0;

      if (issue && !result_valid) begin
        outstanding <= outstanding + 4'd1;
      end else if (!issue && result_valid) begin
        outstanding <= outstanding - 4'd1;
      end

      if (phase == CONVERT && step == FETCH) begin
        total <= adder_sum;
      end else if (step == LOAD || step == MAGNITUDE) begin
        total <= adder_sum;
      end else if (step == DIVIDE && divider_done) begin
        total <= adder_sum;
      end else if (result_valid) begin
        total <= adder_sum;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase         <= EXPONENT;
            write         <= 1'b0;
            floor_hit     <= 1'b0;
            i             <= '0;
            j             <= '0;
            variance_step <= '0;
            count_hit     <= signed'(extend_sum(sums[COUNT_INDEX])) < signed'(64'(count_floor));
            variance_hit  <= 1'b0;
            pivot_hit     <= 1'b0;
            range_hit     <= 1'b0;
            solved_set    <= '0;
          end
        end

        EXPONENT: begin
          for (int d = 0; d < NSYS; d++) begin
            exponent[d] <= diagonal_exponent[d];
          end
          phase    <= VARIANCE;
          step     <= LOAD;
        end

        FINISH: begin
          phase     <= IDLE;
          done      <= 1'b1;
          write     <= ~(count_hit | variance_hit | pivot_hit | range_hit | reject);
          floor_hit <= count_hit | variance_hit | pivot_hit | range_hit | reject;
        end

        CONVERT: begin
          if (step == FETCH) begin
            step <= STORE;
          end else begin
            for (int field = 0; field < NSYS; field++) begin
              if (i == INDEX_W'(field)) begin
                solved_set[COEF_W*field +: COEF_W] <= scaled[COEF_W-1:0];
              end
            end
            step                           <= FETCH;
            if (tap_outside) begin
              range_hit <= 1'b1;
            end
            if (i == INDEX_W'(NSYS - 1)) begin
              phase <= FINISH;
            end else begin
              i <= i + 3'd1;
            end
          end
        end

        default: begin
          case (step)
            FETCH_BASE: begin
              if (fetch_ready) begin
                ridge_base <= fetch_value;
                step       <= FETCH;
              end
            end

            FETCH: begin
              if (fetch_ready) begin
                fetched <= fetch_value;
                step    <= LOAD;
              end
            end

            LOAD: begin
              m    <= '0;
              step <= ISSUE;
            end

            ISSUE: begin
              if (issue) begin
                m <= m + 3'd1;
              end
              if (m == products) begin
                step <= DRAIN;
              end
            end

            DRAIN: begin
              if (outstanding == '0 && !result_valid) begin
                step <= STORE;
              end
            end

            STORE: begin
              step <= FETCH;
              case (phase)
                VARIANCE: begin
                  variance_step <= variance_step + 2'd1;
                  step          <= LOAD;
                  if (variance_step == 2'd0) begin
                    variance_left <= total;
                  end else if (variance_step == 2'd1) begin
                    variance_right <= total;
                  end else begin
                    variance_hit <= signed'(variance_left) < signed'(total);
                    phase        <= RIDGE;
                    step         <= FETCH_BASE;
                  end
                end

                RIDGE: begin
                  vector[i] <= total;
                  step      <= FETCH_BASE;
                  if (i == INDEX_W'(NSYS - 1)) begin
                    phase <= ROW;
                    step  <= FETCH;
                    i     <= '0;
                    j     <= '0;
                  end else begin
                    i <= i + 3'd1;
                  end
                end

                ROW: begin
                  if (j == i) begin
                    pivot[i] <= total;
                    // A pivot of zero fails even when its floor is zero, to avoid a
                    // division by zero. A pivot of 2^31 or more can only follow a
                    // wrap, because the ridged diagonal is below 2^31. It fails as
                    // well, which keeps the divisor within 31 bits.
                    if (signed'(total) <= 0 || total[63:31] != '0 || signed'(total) < signed'(signed'(fetched) >>> pivot_shift)) begin
                      pivot_hit <= 1'b1;
                      phase     <= FINISH;
                    end else if (i == INDEX_W'(NSYS - 1)) begin
                      phase <= FORWARD;
                      step  <= LOAD;
                      i     <= '0;
                    end else begin
                      i <= i + 3'd1;
                      j <= '0;
                    end
                  end else begin
                    row_value[j] <= total;
                    step         <= MAGNITUDE;
                  end
                end

                FORWARD: begin
                  vector[i] <= total;
                  step      <= LOAD;
                  if (i == INDEX_W'(NSYS - 1)) begin
                    phase <= SCALE;
                    i     <= '0;
                  end else begin
                    i <= i + 3'd1;
                  end
                end

                SCALE: begin
                  step <= MAGNITUDE;
                end

                BACKWARD: begin
                  vector[i] <= total;
                  step      <= LOAD;
                  if (i == '0) begin
                    phase <= CONVERT;
                    step  <= FETCH;
                  end else begin
                    i <= i - 3'd1;
                  end
                end

                default: begin
                end
              endcase
            end

            // The divider works on magnitudes, and the total adder removes
            // and restores the sign around it. The numerator is the total
            // shifted left by 24 and wrapped to 64 bits.
            MAGNITUDE: begin
              negative     <= numerator[63];
              divide_start <= 1'b1;
              step         <= DIVIDE;
            end

            DIVIDE: begin
              if (divider_done) begin
                step <= PLACE;
              end
            end

            PLACE: begin
              if (phase == ROW) begin
                lower_factor[lower_index(i, j)] <= total;
                j    <= j + 3'd1;
                step <= FETCH;
              end else begin
                vector[i] <= total;
                step      <= LOAD;
                if (i == INDEX_W'(NSYS - 1)) begin
                  phase <= BACKWARD;
                end else begin
                  i <= i + 3'd1;
                end
              end
            end

            default: begin
              step <= FETCH;
            end
          endcase
        end
      endcase
    end
  end

endmodule
