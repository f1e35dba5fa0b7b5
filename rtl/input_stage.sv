// ============================================================================
// input_stage.sv : port registers, offset removal and sample history
// ============================================================================

module input_stage
  import imc_pkg::*;
#(
  localparam int HISTORY     = 18,
  localparam int HISTORY_OVR = 18
) (
  input  logic                                       clk,
  input  logic [PHASES*ADC_W-1:0]                    adc_data,
  input  logic [PHASES-1:0]                          adc_ovr,
  input  logic [REF_W-1:0]                           ref_data,
  input  logic                                       ref_strobe,
  input  logic [PHASES-1:0][ADC_W-1:0]               input_offset,
  output logic [PHASES+TAPS-2:0][WIN_W-1:0]          window,         // x[4n-C+i], n = cycle in rank 2, for rank 3
  output logic [PHASES-1:0]                          window_ovr,     // adc_ovr of cycle n
  output logic [HISTORY-2:0][PHASES-1:0][WIN_W-1:0]  history,        // [k][p] = x[4(n-k)+p], k = 0 is rank 2
  output logic [PHASES-1:PHASES-CENTER][WIN_W-1:0]   history_oldest, // [p] = x[4(n-HISTORY+1)+p]
  output logic [HISTORY_OVR-1:0][PHASES-1:0]         history_ovr,    // [k][p] = adc_ovr of x[4(n-k)+p]
  output logic                                       strobe,         // rank 1, high while rank 2 holds cycle s-1
  output logic [REF_W-1:0]                           strobe_word     // rank 1
);

  // ==========================================================================
  // Rank 1: port registers
  // ==========================================================================

  logic [PHASES-1:0][ADC_W-1:0] adc_sample;
  logic [PHASES-1:0]            adc_flag;

  always_ff @(posedge clk) begin
    adc_sample  <= adc_data;
    adc_flag    <= adc_ovr;
    strobe      <= ref_strobe;
    strobe_word <= ref_data;
  end

  // ==========================================================================
  // Offset removal
  // ==========================================================================

  logic [PHASES-1:0][WIN_W-1:0] removed;

  for (genvar phase = 0; phase < PHASES; phase++) begin : gen_offset
    assign removed[phase] = WIN_W'($signed(adc_sample[phase])) - WIN_W'($signed(input_offset[phase]));
  end

  // ==========================================================================
  // Rank 2 and history
  // ==========================================================================

  // The interpolator reaches the oldest cycle only in the channels that a
  // tap left of the centre takes from the previous cycle, so only those are
  // kept there.
  always_ff @(posedge clk) begin
    history[0]     <= removed;
    history_ovr[0] <= adc_flag;
    for (int age = 1; age < HISTORY - 1; age++) begin
      history[age] <= history[age-1];
    end
    history_oldest <= history[HISTORY-2][PHASES-1:PHASES-CENTER];
    for (int age = 1; age < HISTORY_OVR; age++) begin
      history_ovr[age] <= history_ovr[age-1];
    end
  end

  // ==========================================================================
  // Window for rank 3
  // ==========================================================================

  // Samples of cycle n+1 come from the subtractors at rank 1, so the
  // look-ahead costs no extra rank.
  for (genvar index = 0; index < PHASES + TAPS - 1; index++) begin : gen_window
    localparam int POSITION = index - CENTER;

    if (POSITION < 0) begin : gen_previous
      assign window[index] = history[1][PHASES+POSITION];
    end else if (POSITION < PHASES) begin : gen_current
      assign window[index] = history[0][POSITION];
    end else begin : gen_next
      assign window[index] = removed[POSITION-PHASES];
    end
  end

  assign window_ovr = history_ovr[0];

endmodule
