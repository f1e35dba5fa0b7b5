// ============================================================================
// equalizer.sv : per-phase tap rows with active and shadow sets
// ============================================================================

module equalizer
  import imc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [PHASES+TAPS-2:0][WIN_W-1:0] window,       // x[4n-C+i], n = cycle in rank 2
  input  logic [PHASES-1:0]                 window_ovr,   // adc_ovr of cycle n
  input  logic                              run,          // taken with the samples entering rank 1
  input  logic [PHASES-1:0][SET_W-1:0]      load_sets,
  input  logic                              load_shadow,
  input  logic                              load_active,
  input  logic                              boundary,
  output logic [PHASES-1:0][SET_W-1:0]      active_sets,
  output logic [PHASES*OUT_W-1:0]           out_data,
  output logic [PHASES-1:0]                 out_ovr,
  output logic                              out_valid
);

  localparam int RANKS = 9;

  // ==========================================================================
  // Shadow flag
  // ==========================================================================

  logic shadow_new;

  // A load_shadow in the same cycle as a boundary stays pending for the next
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_new <= 1'b0;
    end else if (load_shadow) begin
      shadow_new <= 1'b1;
    end else if (load_active || boundary) begin
      shadow_new <= 1'b0;
    end
  end

  // ==========================================================================
  // Tap sets and rows
  // ==========================================================================

  for (genvar phase = 0; phase < PHASES; phase++) begin : gen_row
    logic [SET_W-1:0] active_set;
    logic [SET_W-1:0] shadow_set;

    always_ff @(posedge clk) begin
      if (load_active) begin
        active_set <= load_sets[phase];
      end else if (boundary && shadow_new) begin
        active_set <= shadow_set;
      end
    end

    always_ff @(posedge clk) begin
      if (load_shadow) begin
        shadow_set <= load_sets[phase];
      end
    end

    assign active_sets[phase] = active_set;

    tap_row row (
      .clk        (clk),
      .samples    (window[phase+TAPS-1:phase]),
      .sample_ovr (window_ovr[phase]),
      .taps       (active_set[COEF_W*TAPS-1:0]),
      .offset     (active_set[SET_W-1 -: COEF_W]),
      .out_data   (out_data[phase*OUT_W +: OUT_W]),
      .out_ovr    (out_ovr[phase])
    );
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  logic [RANKS:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[RANKS-1:1], run};
    end
  end

  assign out_valid = valid[RANKS];

endmodule
