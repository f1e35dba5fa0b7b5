// ============================================================================
// imc_pkg.sv : sizes, formats and settings of the corrector
// ============================================================================

package imc_pkg;

  // Sizing
  parameter int TAPS        = 4;
  parameter int CENTER      = (TAPS - 1) / 2;
  parameter int PHASES      = 4;

  // Sample and coefficient widths
  parameter int ADC_W       = 12;
  parameter int WIN_W       = 13;
  parameter int OUT_W       = 14;
  parameter int REF_W       = 18;
  parameter int COEF_W      = 18;
  parameter int PAIR_SAMPLE_W = 16;
  parameter int ACC_W       = 48;

  // Memory words
  parameter int WORD_W      = 128;
  parameter int POINT_W     = 7;
  parameter int POINTS      = 128;
  parameter int PAIR_ADDR_W = 8;
  parameter int BLOCK_PAIRS = 256;

  // Tap set: tap j at [18j+17:18j], offset at [18*TAPS+17:18*TAPS]
  parameter int SET_W       = COEF_W * (TAPS + 1);
  parameter logic signed [COEF_W-1:0] UNITY_TAP = 18'sd65536;

  // Pair: samples, reference word, then the tag
  parameter int PAIR_REF_LSB    = PAIR_SAMPLE_W * TAPS;
  parameter int PAIR_POINT_LSB  = PAIR_REF_LSB + REF_W;
  parameter int PAIR_OVR_BIT    = PAIR_POINT_LSB + POINT_W;
  parameter int PAIR_FIRST_BIT  = PAIR_OVR_BIT + 1;
  parameter int PAIR_LAST_BIT   = PAIR_OVR_BIT + 2;
  parameter int PAIR_REJECT_BIT = PAIR_OVR_BIT + 3;
  parameter int PAIR_W          = PAIR_REJECT_BIT + 1;

  // Pair group crossing: kind 0 carries four pairs, kind 1 the four active sets
  parameter int GROUP_WORD_W = (PAIR_W > SET_W) ? PAIR_W : SET_W;
  parameter int GROUP_W      = 1 + PHASES * GROUP_WORD_W;

  // Normal equations: S[i][j] for i <= j <= TAPS, then B[i]
  parameter int NSYS        = TAPS + 1;
  parameter int NS          = NSYS * (NSYS + 1) / 2;
  parameter int NACC        = NS + NSYS;

  // Committed settings, dp's fields copied into dp and cal's into cal
  typedef struct packed {
    logic [POINT_W-1:0]           point;
    logic [7:0]                   ref_period;
    logic [6:0]                   ref_latency;
    logic [PHASES-1:0][ADC_W-1:0] input_offset;
    logic [7:0]                   hf_limit;
  } dp_settings_t;

  typedef struct packed {
    logic                         collect_enable;
    logic                         write_enable;
    logic [8:0]                   count_floor;
    logic [15:0]                  var_floor;
    logic [3:0]                   pivot_shift;
    logic [3:0]                   ridge_shift;
  } cal_settings_t;

  typedef struct packed {
    dp_settings_t                 dp;
    cal_settings_t                cal;
  } settings_t;

  parameter int DP_SETTINGS_W  = $bits(dp_settings_t);
  parameter int CAL_SETTINGS_W = $bits(cal_settings_t);

  // Field order as in the structs; a plain concatenation keeps Icarus happy
  parameter dp_settings_t DP_SETTINGS_DEFAULT = {
    7'd0,       // point
    8'd100,     // ref_period
    7'd0,       // ref_latency
    48'd0,      // input_offset
    8'd24       // hf_limit
  };

  parameter cal_settings_t CAL_SETTINGS_DEFAULT = {
    1'b1,       // collect_enable
    1'b1,       // write_enable
    9'd192,     // count_floor
    16'd256,    // var_floor
    4'd6,       // pivot_shift
    4'd8        // ridge_shift
  };

  parameter settings_t SETTINGS_DEFAULT = {DP_SETTINGS_DEFAULT, CAL_SETTINGS_DEFAULT};

  // Ring access, forwarded by the ring client to dp or cal
  // A memory write carries the whole 128-bit word, a register write bits 31:0
  typedef struct packed {
    logic         write;
    logic [15:0]  address;
    logic [127:0] data;
  } access_t;

  // dp answers register and tap-store reads only, so its copy has no data
  typedef struct packed {
    logic         write;
    logic [15:0]  address;
  } access_dp_t;

  typedef struct packed {
    logic        error;
    logic [31:0] data;
  } response_t;

  parameter int ACCESS_W    = $bits(access_t);
  parameter int ACCESS_DP_W = $bits(access_dp_t);
  parameter int RESPONSE_W  = $bits(response_t);

  // Index of S[i][j], i <= j, in the packed accumulator order (row by row)
  function automatic int s_index(input int i, input int j);
    int row;
    int index;
    index = 0;
    for (row = 0; row < i; row++) begin
      index = index + (NSYS - row);
    end
    return index + (j - i);
  endfunction

endpackage
