// ============================================================================
// bloemhof_imc_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module bloemhof_imc_tb;

  import imc_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_CONTROL         = 16'h0001;
  localparam logic [15:0] REG_POINT           = 16'h0002;
  localparam logic [15:0] REG_REF_PERIOD      = 16'h0003;
  localparam logic [15:0] REG_REF_LATENCY     = 16'h0004;
  localparam logic [15:0] REG_INPUT_OFFSET    = 16'h0005;
  localparam logic [15:0] REG_HF_LIMIT        = 16'h0009;
  localparam logic [15:0] REG_COUNT_FLOOR     = 16'h000A;
  localparam logic [15:0] REG_VAR_FLOOR       = 16'h000B;
  localparam logic [15:0] REG_PIVOT_SHIFT     = 16'h000C;
  localparam logic [15:0] REG_RIDGE_SHIFT     = 16'h000D;
  localparam logic [15:0] REG_COMMIT          = 16'h0010;
  localparam logic [15:0] REG_CAL_STATUS      = 16'h0100;
  localparam logic [15:0] REG_BLOCKS_SOLVED   = 16'h0101;
  localparam logic [15:0] REG_BLOCKS_DROPPED  = 16'h0102;
  localparam logic [15:0] REG_SOLVE_CYCLES    = 16'h0103;
  localparam logic [15:0] REG_GROUPS_RECEIVED = 16'h0104;
  localparam logic [15:0] REG_TAP_VALID       = 16'h0180;
  localparam logic [15:0] REG_DP_STATUS       = 16'h0200;
  localparam logic [15:0] REG_GROUPS_SENT     = 16'h0201;
  localparam logic [15:0] REG_GROUPS_DROPPED  = 16'h0202;
  localparam logic [15:0] PAIR_BASE           = 16'h4000;
  localparam logic [15:0] TAP_BASE            = 16'h8000;

  localparam logic [7:0]  CMD_READ            = 8'h01;
  localparam logic [7:0]  CMD_WRITE           = 8'h02;

  localparam int          SETTINGS_TOP        = 16;
  localparam int          MAX_ROWS            = 131072;
  localparam int          MAX_BLOCKS          = 8;
  localparam int          STROBE_SPACING      = 100;
  localparam int          SOLVE_PHASE_MAX     = 3000;
  localparam int          SOLVE_SPREAD        = 16;
  localparam int          SOLVE_WAIT_CYCLES   = 16000;
  localparam int          REPORT_LIMIT        = 20;
  localparam real         SOLVED_WITHIN_NS    = 25600.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_dp          = 1'b0;
  logic        clk_cal         = 1'b0;
  logic        clk_ring        = 1'b0;
  logic        scan_clk        = 1'b0;
  logic        rst_dp_n        = 1'b0;
  logic        rst_cal_n       = 1'b0;
  logic        rst_ring_n      = 1'b0;
  logic        scan_en         = 1'b0;
  logic        test_mode       = 1'b0;
  logic [1:0]  test_dp_pulses  = 2'd0;
  logic [1:0]  test_cal_pulses = 2'd0;
  logic [15:0] scan_in         = 16'h0;
  logic [47:0] adc_data        = 48'h0;
  logic [3:0]  adc_ovr         = 4'h0;
  logic [17:0] ref_data        = 18'h0;
  logic        ref_strobe      = 1'b0;

  logic [55:0] out_data;
  logic [3:0]  out_ovr;
  logic        out_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [15:0] scan_out;

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  bloemhof_imc dut (
    .clk_dp          (clk_dp),
    .adc_data        (adc_data),
    .adc_ovr         (adc_ovr),
    .ref_data        (ref_data),
    .ref_strobe      (ref_strobe),
    .out_data        (out_data),
    .out_ovr         (out_ovr),
    .out_valid       (out_valid),
    .clk_cal         (clk_cal),
    .clk_ring        (clk_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .rst_dp_n        (rst_dp_n),
    .rst_cal_n       (rst_cal_n),
    .rst_ring_n      (rst_ring_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_dp_pulses  (test_dp_pulses),
    .test_cal_pulses (test_cal_pulses),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ring_master ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  sample_checker samples (
    .clk_dp    (clk_dp),
    .rst_dp_n  (rst_dp_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .adc_data  (adc_data),
    .adc_ovr   (adc_ovr),
    .out_data  (out_data),
    .out_ovr   (out_ovr),
    .out_valid (out_valid)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name   = "";
  string       case_name   = "";
  real         dp_period   = 1.0;
  int unsigned random_state = 32'h1234_5678;
  int          errors      = 0;
  bit          finished    = 1'b0;

  // Figures
  int          solve_cycles_max   = -1;
  real         block_solve_ns_max = -1.0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR dp cycle %0d: %s", samples.edge_count, message);
    end
  endtask

  task automatic note(input string message);
    $display("NOTE  dp cycle %0d: %s", samples.edge_count, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every clock but clk_dp is detuned by a few ps per run and every clock
  // starts at its own phase, so the domains slide against each other.
  real dp_half;
  real cal_half;
  real ring_half;
  real scan_half;

  // scan_held keeps scan_clk low from its next edge on, without moving the
  // edges that follow its release
  bit  scan_held = 1'b0;

  initial begin
    real dp_start;
    real cal_start;
    real ring_start;
    real scan_start;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", dp_period)) begin
      dp_period = 1.0;
    end
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 31 + int'(test_name[i]);
    end
    void'(next_random());

    dp_half    = dp_period / 2.0;
    cal_half   = 0.625 + real'(random_range(-3, 3)) / 1000.0;
    ring_half  = 10.0 + real'(random_range(-40, 40)) / 1000.0;
    scan_half  = 5.0 + real'(random_range(-20, 20)) / 1000.0;
    dp_start   = real'(random_range(200, 600)) / 1000.0;
    cal_start  = real'(random_range(50, 1200)) / 1000.0;
    ring_start = real'(random_range(1000, 19000)) / 1000.0;
    scan_start = real'(random_range(100, 9000)) / 1000.0;

    fork
      begin
        #(dp_start);
        forever #(dp_half) clk_dp = ~clk_dp;
      end
      begin
        #(cal_start);
        forever #(cal_half) clk_cal = ~clk_cal;
      end
      begin
        #(ring_start);
        forever #(ring_half) clk_ring = ~clk_ring;
      end
      begin
        #(scan_start);
        forever #(scan_half) scan_clk = ~scan_clk & ~scan_held;
      end
    join_none
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [75:0]  stimulus      [MAX_ROWS];
  logic [511:0] sets_file     [4];
  logic [143:0] store_file    [512];
  logic [127:0] pairs_file    [8192];
  logic [79:0]  settings_file [256];
  logic [31:0]  summary       [16];

  int           stimulus_rows = 0;
  int           settings_lines = 0;
  int           store_lines   = 0;
  int           model_gens    = 1;
  int           complete_blocks = 0;
  logic [7:0]   block_status [MAX_BLOCKS];
  bit           status_known [MAX_BLOCKS];
  logic [7:0]   final_status  = 8'h0;

  // Blocks as the stimulus forms them
  int           block_first_row [MAX_BLOCKS];
  int           block_last_row  [MAX_BLOCKS];
  int           derived_blocks  = 0;

  task automatic load_case(input string name);
    string folder;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++) begin
      summary[i] = 32'h0;
    end
    for (int i = 0; i < 256; i++) begin
      settings_file[i] = '0;
    end
    $readmemh({folder, "summary.hex"}, summary);
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "sets.hex"}, sets_file);
    $readmemh({folder, "settings.hex"}, settings_file);
    if (summary[5] != 0) begin
      $readmemh({folder, "store.hex"}, store_file);
    end
    if (summary[6] != 0) begin
      $readmemh({folder, "pairs.hex"}, pairs_file);
    end
    samples.load_expected({folder, "expected.hex"}, int'(summary[0]), int'(summary[1]));

    stimulus_rows   = int'(summary[0]);
    model_gens      = int'(summary[1]);
    settings_lines  = int'(summary[4]);
    store_lines     = int'(summary[5]);
    complete_blocks = int'(summary[6]);
    final_status    = summary[8][7:0];
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      status_known[b] = b >= 1 && b <= 3 && b <= complete_blocks;
      block_status[b] = status_known[b] ? summary[11 + b][7:0] : 8'h0;
    end
    if (complete_blocks >= 1 && complete_blocks < MAX_BLOCKS) begin
      status_known[complete_blocks] = 1'b1;
      block_status[complete_blocks] = final_status;
    end

    if (summary[3] != TAPS) begin
      fail($sformatf("case %s was written for TAPS = %0d, the design has %0d", name, summary[3],
                     TAPS));
    end
    if (stimulus_rows <= 0 || stimulus_rows > MAX_ROWS || model_gens < 1 || model_gens > 4) begin
      fail($sformatf("case %s: summary.hex is not usable (rows %0d, generations %0d)", name,
                     stimulus_rows, model_gens));
      stimulus_rows = 0;
    end
    derive_blocks();
    note($sformatf("case %s: %0d rows, %0d generations, %0d complete blocks", name, stimulus_rows,
                   model_gens, complete_blocks));
  endtask

  // Locked strobes counted as the dp block controller counts them. A new
  // POINT aborts the block under capture.
  task automatic derive_blocks();
    int          previous;
    int          groups;
    bit          in_block;
    int          next_setting;
    logic [31:0] point;
    previous       = -1;
    groups         = 0;
    in_block       = 1'b0;
    derived_blocks = 0;
    next_setting   = 0;
    point          = 32'h0;
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      block_first_row[i] = 0;
      block_last_row[i]  = 0;
    end
    for (int r = 0; r < stimulus_rows; r++) begin
      while (next_setting < settings_lines && int'(settings_file[next_setting][79:48]) <= r) begin
        if (settings_file[next_setting][47:32] == REG_POINT) begin
          if (settings_file[next_setting][79:48] != 0 && settings_file[next_setting][31:0] != point) begin
            in_block = 1'b0;
          end
          point = settings_file[next_setting][31:0];
        end
        next_setting++;
      end
      if (!stimulus[r][20]) begin
        continue;
      end
      if (previous >= 0 && r - previous == case_period(r)) begin
        if (in_block) begin
          groups++;
          if (groups == BLOCK_PAIRS) begin
            in_block = 1'b0;
            derived_blocks++;
            if (derived_blocks < MAX_BLOCKS) begin
              block_last_row[derived_blocks] = r;
            end
          end
        end else begin
          in_block = 1'b1;
          groups   = 1;
          if (derived_blocks + 1 < MAX_BLOCKS) begin
            block_first_row[derived_blocks + 1] = r;
          end
        end
      end else begin
        in_block = 1'b0;
      end
      previous = r;
    end
    if (derived_blocks != complete_blocks) begin
      note($sformatf("the stimulus forms %0d complete blocks, summary.hex gives %0d", derived_blocks,
                     complete_blocks));
    end
  endtask

  function automatic logic [127:0] model_set(input int k, input int phase);
    return sets_file[k][128 * phase +: 128];
  endfunction

  // Values a run writes in place of the case's own, by row and address
  int          override_count = 0;
  int          override_row     [8];
  logic [15:0] override_address [8];
  logic [31:0] override_data    [8];

  task automatic override_setting(input int row, input logic [15:0] address, input logic [31:0] data);
    if (override_count >= 8) begin
      fail("too many settings overrides");
      return;
    end
    override_row[override_count]     = row;
    override_address[override_count] = address;
    override_data[override_count]    = data;
    override_count++;
  endtask

  function automatic logic [31:0] case_data(input int line);
    for (int i = 0; i < override_count; i++) begin
      if (int'(settings_file[line][79:48]) == override_row[i] &&
          settings_file[line][47:32] == override_address[i]) begin
        return override_data[i];
      end
    end
    return settings_file[line][31:0];
  endfunction

  // ==========================================================================
  // Stimulus driver
  // ==========================================================================

  bit     streaming     = 1'b0;
  longint rows_driven   = 0;
  longint pass_edge     = 0;
  int     passes        = 0;
  bit     model_on_pass = 1'b1;
  real    block_last_time [MAX_BLOCKS];
  longint last_strobe_edge = 0;

  initial begin
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      block_last_time[i] = 0.0;
    end
  end

  // Rows of the bench's own making, for runs that go beyond a case. Samples
  // stay within +-1600 LSB, so an identity set never saturates the output.
  bit          synthetic        = 1'b0;
  bit          synthetic_strobe = 1'b0;
  int unsigned pattern_state    = 32'h2545_F491;
  longint      synthetic_rows   = 0;
  int          strobe_countdown = 0;
  int          strobe_spacing   = STROBE_SPACING;
  int          strobes_driven   = 0;
  int          strobes_stop     = -1;
  logic [17:0] strobe_word [4];

  // Rows and strobes of the bench, kept long enough for pair reads
  localparam int LOG_DEPTH = 65536;

  logic [47:0] row_log      [LOG_DEPTH];
  longint      row_log_edge [LOG_DEPTH];
  logic [17:0] word_log     [LOG_DEPTH];
  longint      strobe_log   [$];

  task automatic synthetic_row();
    for (int p = 0; p < PHASES; p++) begin
      pattern_state ^= pattern_state << 13;
      pattern_state ^= pattern_state >> 17;
      pattern_state ^= pattern_state << 5;
      adc_data[ADC_W * p +: ADC_W] = ADC_W'(int'(pattern_state % 3201) - 1600);
    end
    adc_ovr    = 4'h0;
    ref_strobe = 1'b0;
    ref_data   = 18'h0;
    if (synthetic_strobe) begin
      if (strobe_countdown == 0) begin
        ref_strobe       = 1'b1;
        ref_data         = 18'(pattern_state);
        strobe_countdown = strobe_spacing;
        last_strobe_edge = samples.edge_count + 1;
        if (strobes_driven < 4) begin
          strobe_word[strobes_driven] = ref_data;
        end
        strobes_driven++;
        if (strobes_driven == strobes_stop) begin
          synthetic_strobe = 1'b0;
        end
        strobe_log.push_back(last_strobe_edge);
        word_log[int'(last_strobe_edge % LOG_DEPTH)] = ref_data;
      end
      strobe_countdown--;
    end
    row_log[int'((samples.edge_count + 1) % LOG_DEPTH)]      = adc_data;
    row_log_edge[int'((samples.edge_count + 1) % LOG_DEPTH)] = samples.edge_count + 1;
    synthetic_rows++;
  endtask

  // Rows change on the falling edge and are captured by the next rising edge
  always @(negedge clk_dp) begin
    logic [75:0] word;
    if (streaming) begin
      if (rows_driven == 0) begin
        pass_edge = samples.edge_count + 1;
        start_model_pass(pass_edge);
      end
      word       = stimulus[int'(rows_driven)];
      adc_ovr    = word[75:72];
      adc_data   = word[71:24];
      ref_strobe = word[20];
      ref_data   = word[17:0];
      if (ref_strobe) begin
        last_strobe_edge = samples.edge_count + 1;
      end
      for (int b = 1; b < MAX_BLOCKS; b++) begin
        if (b <= derived_blocks && rows_driven == block_last_row[b]) begin
          block_last_time[b] = $realtime + dp_half;
        end
      end
      rows_driven++;
      if (rows_driven >= stimulus_rows) begin
        streaming = 1'b0;
      end
    end else if (synthetic) begin
      synthetic_row();
    end else begin
      adc_ovr    = 4'h0;
      adc_data   = 48'h0;
      ref_strobe = 1'b0;
      ref_data   = 18'h0;
    end
  end

  // Model generations of a pass, placed at the switch rows of summary.hex
  task automatic start_model_pass(input longint first_edge);
    logic [127:0] sets [PHASES];
    longint       switch_row;
    if (!model_on_pass) begin
      return;
    end
    samples.row_edge      = first_edge;
    samples.expected_rows = stimulus_rows;
    samples.model_gens    = model_gens;
    samples.gen_count     = 1;
    samples.generation    = 0;
    for (int p = 0; p < PHASES; p++) begin
      samples.gen_sets[0][p] = model_set(0, p);
    end
    for (int k = 1; k < model_gens; k++) begin
      for (int p = 0; p < PHASES; p++) begin
        sets[p] = model_set(k, p);
      end
      switch_row = longint'(summary[8 + k]);
      samples.next_generation(sets, first_edge + switch_row - 8, first_edge + switch_row + 128);
    end
  endtask

  task automatic play_pass();
    rows_driven = 0;
    streaming   = 1'b1;
    passes++;
    wait (!streaming);
  endtask

  task automatic wait_row(input longint target);
    while (streaming && rows_driven < target) begin
      @(negedge clk_dp);
    end
  endtask

  task automatic wait_dp(input int cycles);
    repeat (cycles) @(negedge clk_dp);
  endtask

  // The model's values stop here; later rows are judged by the reference
  // equalizer with the sets the bench expects.
  task automatic leave_model();
    if (samples.row_edge + samples.expected_rows > samples.edge_count) begin
      samples.expected_rows = int'(samples.edge_count - samples.row_edge);
    end
    if (samples.expected_rows < 0) begin
      samples.expected_rows = 0;
    end
  endtask

  // ==========================================================================
  // Settings and tap-store mirror
  // ==========================================================================

  logic [31:0]  setting_mask    [SETTINGS_TOP + 1];
  logic [31:0]  setting_default [SETTINGS_TOP + 1];
  logic [31:0]  staged          [SETTINGS_TOP + 1];
  logic [31:0]  committed       [SETTINGS_TOP + 1];
  logic [31:0]  dp_copy         [SETTINGS_TOP + 1];
  int           commit_count  = 0;

  logic [127:0] store_set   [POINTS][PHASES];
  logic [3:0]   store_valid [POINTS];
  logic [127:0] word_held;

  initial begin
    for (int a = 0; a <= SETTINGS_TOP; a++) begin
      setting_mask[a]    = 32'h0;
      setting_default[a] = 32'h0;
    end
    setting_mask[REG_CONTROL]     = 32'h3;
    setting_mask[REG_POINT]       = 32'h7F;
    setting_mask[REG_REF_PERIOD]  = 32'hFF;
    setting_mask[REG_REF_LATENCY] = 32'h7F;
    for (int p = 0; p < PHASES; p++) begin
      setting_mask[REG_INPUT_OFFSET + p] = 32'hFFF;
    end
    setting_mask[REG_HF_LIMIT]    = 32'hFF;
    setting_mask[REG_COUNT_FLOOR] = 32'h1FF;
    setting_mask[REG_VAR_FLOOR]   = 32'hFFFF;
    setting_mask[REG_PIVOT_SHIFT] = 32'hF;
    setting_mask[REG_RIDGE_SHIFT] = 32'hF;

    setting_default[REG_CONTROL]     = 32'h3;
    setting_default[REG_REF_PERIOD]  = 32'd100;
    setting_default[REG_HF_LIMIT]    = 32'd24;
    setting_default[REG_COUNT_FLOOR] = 32'd192;
    setting_default[REG_VAR_FLOOR]   = 32'd256;
    setting_default[REG_PIVOT_SHIFT] = 32'd6;
    setting_default[REG_RIDGE_SHIFT] = 32'd8;

    for (int a = 0; a <= SETTINGS_TOP; a++) begin
      staged[a]    = setting_default[a];
      committed[a] = setting_default[a];
      dp_copy[a]   = setting_default[a];
    end
    for (int point = 0; point < POINTS; point++) begin
      store_valid[point] = 4'h0;
      for (int p = 0; p < PHASES; p++) begin
        store_set[point][p] = samples.identity_set();
      end
    end
    word_held = '0;
  end

  function automatic bit is_setting(input logic [15:0] address);
    return address <= SETTINGS_TOP && setting_mask[address] != 0;
  endfunction

  function automatic logic [ADC_W-1:0] copy_offset(input int phase);
    return dp_copy[REG_INPUT_OFFSET + phase][ADC_W-1:0];
  endfunction

  // Sets that dp loads for a point: identity where the valid flag is clear
  function automatic logic [127:0] point_set(input int point, input int phase);
    if (store_valid[point][phase]) begin
      return store_set[point][phase];
    end
    return samples.identity_set();
  endfunction

  task automatic mirror_write(input logic [15:0] address, input logic [31:0] data);
    int point;
    int phase;
    if (is_setting(address)) begin
      staged[address] = data & setting_mask[address];
    end else if (address == REG_COMMIT) begin
      for (int a = 0; a <= SETTINGS_TOP; a++) begin
        committed[a] = staged[a];
      end
      commit_count++;
    end else if (address >= TAP_BASE && address < TAP_BASE + 16'h0800) begin
      word_held[32 * address[1:0] +: 32] = data;
      if (address[1:0] == 2'd3) begin
        phase = int'(address[10:9]);
        point = int'(address[8:2]);
        store_set[point][phase]   = word_held;
        store_valid[point][phase] = 1'b1;
      end
    end else if (address >= PAIR_BASE && address < PAIR_BASE + 16'h2000) begin
      word_held[32 * address[1:0] +: 32] = data;
    end
  endtask

  // dp takes the committed settings; the output is left unchecked while
  // the copy may be in flight
  task automatic dp_takes_copy(input longint first, input longint last);
    logic [ADC_W-1:0] offsets [PHASES];
    for (int a = 0; a <= SETTINGS_TOP; a++) begin
      dp_copy[a] = committed[a];
    end
    for (int p = 0; p < PHASES; p++) begin
      offsets[p] = copy_offset(p);
    end
    samples.set_offsets(offsets, first, last);
  endtask

  task automatic ring_reset_mirror();
    for (int a = 0; a <= SETTINGS_TOP; a++) begin
      staged[a]    = setting_default[a];
      committed[a] = setting_default[a];
    end
    commit_count = 0;
  endtask

  // ==========================================================================
  // Ring accesses with the mirror
  // ==========================================================================

  // Writes until the client accepts, for accesses that a domain may refuse
  // while it takes its settings copy
  task automatic write_retry(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] read_data;
    bit          done;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring.access(CMD_WRITE, address, data, status, read_data, done);
      if (done && status == 8'h82) begin
        mirror_write(address, data);
        if (attempt > 2) begin
          note($sformatf("write of %04h accepted after %0d refusals", address, attempt));
        end
        return;
      end
      if (done && status != 8'hC2) begin
        fail($sformatf("write of %04h gave status %02h", address, status));
        return;
      end
    end
    fail($sformatf("write of %04h refused 20 times", address));
  endtask

  task automatic write_tracked(input logic [15:0] address, input logic [31:0] data);
    ring.write(address, data);
    mirror_write(address, data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    ring.read(address, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    ring.read_expect(address, expected, mask, name);
  endtask

  // Commit, with dp taking its copy somewhere between the request and a
  // margin after the response
  task automatic commit_tracked();
    longint first;
    first = samples.edge_count;
    open_blackout(first);
    write_tracked(REG_COMMIT, 32'h0);
    dp_takes_copy(first, samples.edge_count + 200);
  endtask

  // dp may take the copy before the response arrives, so the output goes
  // unchecked from the request on
  task automatic open_blackout(input longint first);
    logic [ADC_W-1:0] offsets [PHASES];
    for (int p = 0; p < PHASES; p++) begin
      offsets[p] = copy_offset(p);
    end
    samples.set_offsets(offsets, first, first + 64'd1_000_000_000);
  endtask

  task automatic read_set(input int point, input int phase, output logic [127:0] set);
    ring.read_word(TAP_BASE + 16'(phase << 9) + 16'(point << 2), set);
  endtask

  task automatic write_set(input int point, input int phase, input logic [127:0] set);
    for (int i = 0; i < 4; i++) begin
      write_tracked(TAP_BASE + 16'(phase << 9) + 16'(point << 2) + 16'(i), set[32 * i +: 32]);
    end
  endtask

  function automatic logic [15:0] pair_address(input int phase, input int sram, input int index,
                                               input int word);
    return PAIR_BASE + 16'(phase << 11) + 16'(sram << 10) + 16'(index << 2) + 16'(word);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic drive_reset(input int domain, input logic level);
    case (domain)
      0:       rst_dp_n   = level;
      1:       rst_cal_n  = level;
      default: rst_ring_n = level;
    endcase
  endtask

  // Assert and release away from any clock edge pattern, each at a random
  // fraction of a nanosecond
  task automatic assert_reset(input int domain);
    #(real'(random_range(1, 997)) / 1000.0);
    drive_reset(domain, 1'b0);
    if (domain == 2) begin
      ring_reset_mirror();
    end
  endtask

  task automatic release_reset(input int domain);
    #(real'(random_range(1, 997)) / 1000.0);
    drive_reset(domain, 1'b1);
  endtask

  task automatic pulse_reset(input int domain, input real hold_ns);
    assert_reset(domain);
    #(hold_ns);
    release_reset(domain);
  endtask

  // ==========================================================================
  // Start of a case
  // ==========================================================================

  task automatic bring_up();
    #(40.0);
    samples.armed = 1'b1;
    #(real'(random_range(1, 19000)) / 1000.0);
    rst_ring_n = 1'b1;
    #(real'(random_range(1, 40000)) / 1000.0);
    rst_cal_n = 1'b1;
    ring.idle(3);
    enter_case();
  endtask

  // Initial settings of the case, then dp enters service with them
  task automatic enter_case();
    logic [ADC_W-1:0] offsets [PHASES];
    logic [127:0]     sets [PHASES];
    int               point;

    for (int i = 0; i < settings_lines; i++) begin
      if (settings_file[i][79:48] == 0) begin
        write_retry(settings_file[i][47:32], case_data(i));
      end
    end
    for (int a = 0; a <= SETTINGS_TOP; a++) begin
      dp_copy[a] = committed[a];
    end
    for (int p = 0; p < PHASES; p++) begin
      offsets[p] = copy_offset(p);
    end
    samples.set_offsets(offsets, 0, -1);

    point = int'(dp_copy[REG_POINT]);
    for (int p = 0; p < PHASES; p++) begin
      sets[p] = point_set(point, p);
      if (stimulus_rows > 0 && sets[p] != model_set(0, p)) begin
        fail($sformatf("generation 0 of phase %0d differs from the sets of point %0d written", p,
                       point));
      end
    end

    #(real'(random_range(1, 3000)) / 1000.0);
    rst_dp_n = 1'b1;
    wait_service(20000);
    @(negedge clk_dp);
  endtask

  // A second case in the same run. dp and cal are reset, so no set is valid
  // and dp enters service on identity with the new case's settings.
  task automatic restart_case(input string name);
    logic [127:0] sets [PHASES];

    assert_reset(0);
    assert_reset(1);
    override_count = 0;
    load_case(name);

    // Until the new pass starts, the output is judged by the bench's own
    // equalizer, because the model rows now belong to the new case
    samples.expected_rows = 0;
    clear_valid_mirror();
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_sram[b] = -1;
    end
    for (int p = 0; p < PHASES; p++) begin
      sets[p] = samples.identity_set();
    end
    samples.jump_generation(sets);

    wait_dp(20);
    release_reset(1);
    ring.idle(3);
    enter_case();
  endtask

  task automatic wait_service(input int limit);
    int waited;
    waited = 0;
    while (!samples.valid_seen && waited < limit) begin
      @(negedge clk_dp);
      waited++;
    end
    if (!samples.valid_seen) begin
      fail($sformatf("out_valid did not rise within %0d cycles", limit));
    end
  endtask

  // ==========================================================================
  // Out-of-band sums
  // ==========================================================================

  // Value of a setting after the case's lines up to a row
  function automatic logic [31:0] case_setting_at(input int row, input logic [15:0] address);
    logic [31:0] value;
    value = setting_default[address];
    for (int i = 0; i < settings_lines; i++) begin
      if (int'(settings_file[i][79:48]) <= row && settings_file[i][47:32] == address) begin
        value = case_data(i);
      end
    end
    return value;
  endfunction

  function automatic int case_period(input int row);
    return int'(case_setting_at(row, REG_REF_PERIOD));
  endfunction

  // Offset-removed full-rate sample of the stimulus; inputs are low outside its rows
  function automatic longint case_x(input longint index, input int row);
    longint                  cycle;
    int                      phase;
    logic signed [ADC_W-1:0] adc;
    logic signed [ADC_W-1:0] removed;
    cycle   = index >>> 2;
    phase   = int'(index & 3);
    adc     = '0;
    if (cycle >= 0 && cycle < stimulus_rows) begin
      adc = stimulus[int'(cycle)][24 + ADC_W * phase +: ADC_W];
    end
    removed = ADC_W'(case_setting_at(row, REG_INPUT_OFFSET + 16'(phase)));
    return longint'(adc) - longint'(removed);
  endfunction

  // H and E of complete block b over its 256 groups
  task automatic block_band(input int block, output longint high, output longint energy);
    int     row;
    longint instant;
    longint centre;
    longint second;
    high   = 0;
    energy = 0;
    for (int g = 0; g < BLOCK_PAIRS; g++) begin
      row = block_first_row[block] + case_period(block_first_row[block]) * g;
      if (!stimulus[row][20]) begin
        fail($sformatf("block %0d has no strobe at row %0d", block, row));
      end
      instant = 4 * longint'(row - int'(case_setting_at(row, REG_REF_LATENCY)));
      centre  = case_x(instant, row);
      second  = case_x(instant - 1, row) - 2 * centre + case_x(instant + 1, row);
      high   += second * second;
      energy += centre * centre;
    end
  endtask

  // HF_LIMIT one step above the block's own ratio H * 256 / E, which
  // passes it, or one step below, which rejects it
  task automatic band_limit(input int block, input bit accept, output logic [31:0] limit);
    longint high;
    longint energy;
    longint ratio;
    block_band(block, high, energy);
    if (energy == 0) begin
      fail($sformatf("block %0d: E is 0", block));
      limit = 32'd0;
      return;
    end
    ratio = (high * 256) / energy;
    note($sformatf("block %0d: H * 256 / E = %0.3f", block, real'(high * 256) / real'(energy)));
    if (ratio < 1 || ratio > 254 || (high * 256) % energy == 0) begin
      fail($sformatf("block %0d: no HF_LIMIT lies next to its ratio %0d", block, ratio));
    end
    limit = 32'(accept ? ratio + 1 : ratio);
  endtask

  // ==========================================================================
  // Solves
  // ==========================================================================

  // Polls BLOCKS_SOLVED until it reaches the target; returns the time at
  // which the poll that showed it completed
  task automatic poll_solved(input int target, input int limit, output real seen_at,
                             output bit reached);
    logic [31:0] data;
    reached = 1'b0;
    seen_at = 0.0;
    for (int i = 0; i < limit; i++) begin
      read_register(REG_BLOCKS_SOLVED, data);
      if (int'(data[15:0]) >= target) begin
        reached = 1'b1;
        seen_at = $realtime;
        if (int'(data[15:0]) > blocks_ended()) begin
          fail($sformatf("BLOCKS_SOLVED is %0d, but only %0d blocks have ended", data[15:0],
                         blocks_ended()));
        end
        return;
      end
    end
  endtask

  function automatic int blocks_ended();
    int count;
    count = 0;
    for (int b = 1; b <= derived_blocks && b < MAX_BLOCKS; b++) begin
      if (!streaming || rows_driven > longint'(block_last_row[b])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_idle_solver(input int limit);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      read_register(REG_CAL_STATUS, data);
      if (!data[8]) begin
        return;
      end
    end
    fail("CAL_STATUS reports the solver busy for too long");
  endtask

  // Polls BLOCKS_SOLVED until it counts the block. The poll that shows it
  // must end within the limit after the capture edge of the block's last
  // strobe, so the limit holds with the polling delay included.
  task automatic solved_within(input int block, input real limit_ns);
    logic [31:0] data;
    real         deadline;
    deadline = block_last_time[block] + limit_ns;
    do begin
      read_register(REG_BLOCKS_SOLVED, data);
    end while (int'(data[15:0]) < block && $realtime < deadline);
    if (int'(data[15:0]) < block || $realtime > deadline) begin
      fail($sformatf("BLOCKS_SOLVED %0d read %0.0f ns after the last strobe of block %0d, expected %0d within %0.0f ns",
                     data[15:0], $realtime - block_last_time[block], block, block, limit_ns));
    end else begin
      note($sformatf("block %0d counted by BLOCKS_SOLVED %0.0f ns after its last strobe", block,
                     $realtime - block_last_time[block]));
    end
  endtask

  // GROUPS_SENT against the locked strobes of the pass. dp samples the
  // counter between request and response, and a group leaves less than 100
  // cycles after its strobe, so strobes captured less than 200 cycles before
  // the request may or may not be counted.
  task automatic expect_groups_sent(input string name);
    logic [31:0] data;
    longint      issued;
    int          fewest;
    int          most;
    issued = samples.edge_count;
    read_register(REG_GROUPS_SENT, data);
    fewest = locked_strobes_after(0, issued - 200);
    most   = locked_strobes_after(0, samples.edge_count);
    if (int'(data[15:0]) < fewest || int'(data[15:0]) > most) begin
      if (fewest == most) begin
        fail($sformatf("%s is %0d, expected %0d", name, data[15:0], fewest));
      end else begin
        fail($sformatf("%s is %0d, expected %0d to %0d", name, data[15:0], fewest, most));
      end
    end
  endtask

  // A solve that writes all four phases takes the same number of cycles
  // whatever the data. Runs in which nothing but the solver touches the tap
  // store during a solve set solve_exact; elsewhere ring writes and point
  // changes add lock traffic.
  int first_full_solve = -1;
  bit solve_exact      = 1'b0;

  task automatic read_solve_cycles(output int cycles, output bit full);
    logic [31:0] data;
    read_register(REG_CAL_STATUS, data);
    full = data[7:4] == 4'hF && !data[8];
    read_register(REG_SOLVE_CYCLES, data);
    cycles = int'(data[15:0]);
    if (cycles > solve_cycles_max) begin
      solve_cycles_max = cycles;
    end
    if (cycles == 0 || cycles > SOLVE_PHASE_MAX) begin
      fail($sformatf("SOLVE_CYCLES is %0d, expected 1 to %0d", cycles, SOLVE_PHASE_MAX));
    end
    if (!full) begin
      return;
    end
    if (first_full_solve < 0) begin
      first_full_solve = cycles;
    end else if (solve_exact && cycles != first_full_solve) begin
      fail($sformatf("SOLVE_CYCLES is %0d after a full solve, %0d after the first one", cycles,
                     first_full_solve));
    end else if (cycles > first_full_solve + SOLVE_SPREAD || cycles < first_full_solve - SOLVE_SPREAD) begin
      fail($sformatf("SOLVE_CYCLES is %0d after a full solve, %0d after the first one", cycles,
                     first_full_solve));
    end
  endtask

  // ==========================================================================
  // Pair store
  // ==========================================================================

  int block_sram [MAX_BLOCKS];

  initial begin
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_sram[b] = -1;
    end
  end

  function automatic logic [127:0] pair_mask(input logic [127:0] pair);
    logic [127:0] mask;
    mask = '1;
    if (!pair[PAIR_LAST_BIT]) begin
      mask[PAIR_REJECT_BIT] = 1'b0;
    end
    return mask;
  endfunction

  // Reads one pair of complete block b (from 1) and compares it with the
  // model. The first read of a block finds its SRAM, and the next block must
  // sit in the other one.
  task automatic check_pair(input int block, input int phase, input int index);
    logic [127:0] expected;
    logic [127:0] word;
    logic [127:0] mask;
    int           sram;
    int           line;

    line     = 1024 * (block - 1) + 256 * phase + index;
    expected = pairs_file[line];
    mask     = pair_mask(expected);

    // A block leaves its SRAM when the block after the next one starts. The
    // margin covers the four ring reads of one word, about 2,000 dp cycles.
    if (block + 1 <= derived_blocks && streaming &&
        rows_driven + 3000 > longint'(block_last_row[block + 1])) begin
      note($sformatf("pair %0d of phase %0d, block %0d, not read: its SRAM is about to be reused",
                     index, phase, block));
      return;
    end

    if (block_sram[block] < 0) begin
      for (int s = 0; s < 2; s++) begin
        ring.read_word(pair_address(phase, s, index, 0), word);
        if (((word ^ expected) & mask) == 0) begin
          block_sram[block] = s;
          break;
        end
      end
      if (block_sram[block] < 0) begin
        fail($sformatf("pair %0d of phase %0d, block %0d, is in neither SRAM (expected %032h, last read %032h)",
                       index, phase, block, expected, word));
        return;
      end
      if (block_sram[block] != (block - 1) % 2) begin
        fail($sformatf("block %0d is in pair SRAM %0d, expected %0d counting from block A after the cal reset",
                       block, block_sram[block], (block - 1) % 2));
      end
      return;
    end
    sram = block_sram[block];
    ring.read_word(pair_address(phase, sram, index, 0), word);
    if (((word ^ expected) & mask) != 0) begin
      fail($sformatf("pair %0d of phase %0d, block %0d (SRAM %0d): read %032h, expected %032h",
                     index, phase, block, sram, word, expected));
    end
  endtask

  // The 32-bit word of a pair that holds over_range (pair bit 16 TAPS + 25),
  // read from the SRAM that complete block b takes after a cal reset
  task automatic check_over_range_word(input int block, input int phase, input int index);
    logic [127:0] expected;
    logic [127:0] mask;
    logic [31:0]  data;
    int           word;

    expected = pairs_file[1024 * (block - 1) + 256 * phase + index];
    mask     = pair_mask(expected);
    word     = PAIR_OVR_BIT / 32;
    ring.read(pair_address(phase, (block - 1) % 2, index, word), data);
    if (data[PAIR_OVR_BIT % 32] !== expected[PAIR_OVR_BIT]) begin
      fail($sformatf("over_range %b in pair %0d of phase %0d, block %0d, expected %b",
                     data[PAIR_OVR_BIT % 32], index, phase, block, expected[PAIR_OVR_BIT]));
    end else if (((data ^ expected[32 * word +: 32]) & mask[32 * word +: 32]) != 0) begin
      fail($sformatf("word %0d of pair %0d of phase %0d, block %0d: read %08h, expected %08h",
                     word, index, phase, block, data, expected[32 * word +: 32]));
    end
  endtask

  // ==========================================================================
  // End of a case
  // ==========================================================================

  task automatic hold_until_solved();
    real seen_at;
    bit  reached;
    wait (!streaming);
    if (complete_blocks > 0) begin
      poll_solved(complete_blocks, SOLVE_WAIT_CYCLES / 300 + 20, seen_at, reached);
      if (!reached) begin
        fail($sformatf("BLOCKS_SOLVED did not reach %0d after the last row", complete_blocks));
      end
    end
    wait_idle_solver(60);
  endtask

  // Status, counters, flags and stores against summary.hex and store.hex
  task automatic check_final(input bit all_points, input logic [3:0] valid_expected [POINTS],
                             input bit check_dropped);
    logic [31:0]  data;
    logic [127:0] set;
    logic [143:0] entry;
    int           point;
    int           phase;
    int           cycles;
    bit           full;

    expect_register(REG_CAL_STATUS, {24'h0, final_status}, 32'h1FF, "CAL_STATUS at the end");
    expect_register(REG_BLOCKS_SOLVED, summary[6], 32'hFFFF, "BLOCKS_SOLVED at the end");
    if (check_dropped) begin
      expect_register(REG_BLOCKS_DROPPED, summary[7], 32'hFFFF, "BLOCKS_DROPPED at the end");
    end
    if (dp_copy[REG_POINT] != summary[15]) begin
      fail($sformatf("the bench ends at point %0d, summary.hex at %0d", dp_copy[REG_POINT],
                     summary[15]));
    end
    if (complete_blocks > 0) begin
      read_solve_cycles(cycles, full);
    end

    for (int i = 0; i < store_lines; i++) begin
      entry = store_file[i];
      point = int'(entry[134:128]);
      phase = int'(entry[137:136]);
      if (!valid_expected[point][phase]) begin
        continue;
      end
      read_set(point, phase, set);
      if (set[SET_W-1:0] != entry[SET_W-1:0]) begin
        fail($sformatf("TAP_STORE point %0d phase %0d: read %032h, expected %032h", point, phase,
                       set, entry[127:0]));
      end
    end

    for (int q = 0; q < POINTS; q++) begin
      if ((all_points && !valid_scanned[q]) || valid_expected[q] != 0 || q < 2 ||
          q == POINTS - 1 || q == int'(summary[15])) begin
        expect_register(REG_TAP_VALID + 16'(q), {28'h0, valid_expected[q]}, 32'hF,
                        $sformatf("TAP_VALID[%0d]", q));
      end
    end

    if (samples.generation != int'(summary[2]) && samples.model_gens == model_gens) begin
      fail($sformatf("generation %0d active at the end, expected %0d", samples.generation,
                     summary[2]));
    end
  endtask

  // Valid flags that store.hex implies
  task automatic model_valid(output logic [3:0] flags [POINTS]);
    logic [143:0] entry;
    for (int q = 0; q < POINTS; q++) begin
      flags[q] = 4'h0;
    end
    for (int i = 0; i < store_lines; i++) begin
      entry = store_file[i];
      flags[int'(entry[134:128])][int'(entry[137:136])] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Ring activity during a case
  // ==========================================================================

  int scan_point = 0;
  bit valid_scanned [POINTS];

  initial begin
    for (int q = 0; q < POINTS; q++) begin
      valid_scanned[q] = 1'b0;
    end
  end

  // Settings groups at their rows, a poll of every complete block for its
  // solve time and status, and pair reads of that block while it is solved
  task automatic case_ring_activity(input bit read_pairs);
    int          line;
    int          block;
    logic [31:0] data;
    real         seen_at;
    bit          reached;
    bit          polling;
    longint      group_row;
    int          cycles;
    bit          full;

    line  = 0;
    block = 1;
    while (line < settings_lines && settings_file[line][79:48] == 0) begin
      line++;
    end

    while (streaming || block <= derived_blocks) begin
      // Settings due
      if (line < settings_lines && streaming && rows_driven >= longint'(settings_file[line][79:48])) begin
        group_row = longint'(settings_file[line][79:48]);
        while (line < settings_lines && longint'(settings_file[line][79:48]) == group_row) begin
          // Writes that leave a staged value unchanged are skipped. A full
          // group of fourteen writes takes about 5,300 rows of ring time,
          // and the group must take effect within 2,000.
          if (!is_setting(settings_file[line][47:32]) ||
              staged[settings_file[line][47:32]] !=
              (case_data(line) & setting_mask[settings_file[line][47:32]])) begin
            write_tracked(settings_file[line][47:32], case_data(line));
          end
          if (settings_file[line][47:32] == REG_COMMIT) begin
            dp_takes_copy(0, -1);
          end
          line++;
        end
        continue;
      end

      // Solve of the next complete block
      polling = block <= derived_blocks &&
                (!streaming || rows_driven > longint'(block_last_row[block]));
      if (polling && !(line < settings_lines && streaming &&
                       longint'(settings_file[line][79:48]) < rows_driven + 2500)) begin
        if (read_pairs && block >= 2) begin
          for (int p = PHASES - 1; p >= 0; p--) begin
            check_pair(block, p, BLOCK_PAIRS - 1);
          end
        end
        poll_solved(block, 100, seen_at, reached);
        if (!reached) begin
          fail($sformatf("block %0d not solved within 100 polls", block));
        end else if (!(read_pairs && block >= 2)) begin
          if (seen_at - block_last_time[block] > block_solve_ns_max) begin
            block_solve_ns_max = seen_at - block_last_time[block];
          end
        end
        wait_idle_solver(60);
        if (block < MAX_BLOCKS && status_known[block]) begin
          expect_register(REG_CAL_STATUS, {24'h0, block_status[block]}, 32'h1FF,
                          $sformatf("CAL_STATUS after block %0d", block));
        end
        read_solve_cycles(cycles, full);

        // Full solve against the measured block time
        if (full && !(read_pairs && block >= 2) &&
            4.0 * real'(cycles) * 2.0 * cal_half > seen_at - block_last_time[block]) begin
          fail($sformatf("SOLVE_CYCLES %0d: four phases take longer than the %0.0f ns block %0d took to solve",
                         cycles, seen_at - block_last_time[block], block));
        end

        // The next block under capture, then this one until the next completes
        if (read_pairs && block < derived_blocks) begin
          for (int p = 0; p < PHASES; p++) begin
            check_pair(block + 1, p, 5 + p);
          end
          for (int p = 0; p < PHASES; p++) begin
            check_pair(block, p, (block == 1) ? 0 : 1 + (37 * block + 11 * p) % (BLOCK_PAIRS - 2));
          end
        end
        block++;
        continue;
      end

      if (!streaming && block > derived_blocks) begin
        break;
      end

      // Points that no entry of store.hex names, read while the ring is idle
      if (scan_point < POINTS && !(line < settings_lines && streaming &&
                                   longint'(settings_file[line][79:48]) < rows_driven + 2500)) begin
        scan_valid(scan_point);
        continue;
      end
      ring.idle(1);
    end
  endtask

  // Reads TAP_VALID of the next point that must stay clear
  task automatic scan_valid(inout int point);
    logic [3:0] flags [POINTS];
    model_valid(flags);
    while (point < POINTS && flags[point] != 0) begin
      point++;
    end
    if (point < POINTS) begin
      expect_register(REG_TAP_VALID + 16'(point), 32'h0, 32'hF, $sformatf("TAP_VALID[%0d]", point));
      valid_scanned[point] = 1'b1;
      point++;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Model cases without intervention
  // --------------------------------------------------------------------------

  task automatic play_case();
    logic [3:0] flags [POINTS];
    bring_up();
    fork
      play_pass();
      case_ring_activity(1'b0);
    join
    hold_until_solved();
    model_valid(flags);
    check_final(1'b0, flags, 1'b1);
  endtask

  task automatic run_case_plain(input string name);
    load_case(name);
    play_case();
  endtask

  task automatic run_tone();
    load_case("tone");
    solve_exact = 1'b1;
    play_case();
  endtask

  task automatic run_overrange();
    run_case_plain("overrange");
    run_overrange_span();
  endtask

  // adc_ovr of phase 0 is set only in the cycle before the span of each
  // locked strobe, so no pair may carry over_range and the block is solved
  // from all 256 pairs as the model
  task automatic run_overrange_span();
    logic [3:0] flags [POINTS];
    int         indices [6];

    restart_case("overrange_span");
    if (complete_blocks != 1 || final_status != 8'hF0) begin
      fail("the overrange_span case no longer has one block that writes every phase");
    end
    fork
      play_pass();
      case_ring_activity(1'b0);
    join
    hold_until_solved();

    indices = '{0, 1, 85, 170, 254, 255};
    for (int p = 0; p < PHASES; p++) begin
      foreach (indices[i]) begin
        check_over_range_word(1, p, indices[i]);
      end
    end
    model_valid(flags);
    check_final(1'b0, flags, 1'b1);
  endtask

  // The case sets HF_LIMIT one step above the ratio of block 4, whose
  // weak channel 3 saturates phase 3 while phases 0 to 2 are written
  task automatic run_floors();
    logic [127:0] sets [PHASES];
    logic [31:0]  limit;
    int           point;
    load_case("floors");
    if (complete_blocks != 4) begin
      fail($sformatf("the floors case has %0d complete blocks, expected 4", complete_blocks));
    end else begin
      band_limit(4, 1'b1, limit);
      if (case_setting_at(0, REG_HF_LIMIT) != limit) begin
        fail($sformatf("the floors case sets HF_LIMIT %0d, one step above block 4 is %0d",
                       case_setting_at(0, REG_HF_LIMIT), limit));
      end
    end
    play_case();

    // A dp reset reloads the point under the read lock: the sets of block 4
    // for phases 0 to 2, identity for phase 3
    mirror_from_model();
    point = int'(dp_copy[REG_POINT]);
    for (int p = 0; p < PHASES; p++) begin
      sets[p] = point_set(point, p);
    end
    synthetic = 1'b1;
    assert_reset(0);
    wait_dp(20);
    samples.jump_generation(sets);
    release_reset(0);
    wait_service(20000);
    wait_dp(2000);
    synthetic = 1'b0;
    expect_register(REG_TAP_VALID + 16'(point), {28'h0, store_valid[point]}, 32'hF,
                    $sformatf("TAP_VALID[%0d] after the dp reset", point));
  endtask

  // HF_LIMIT passes block 1 by one step and rejects block 2 by one step.
  // Block 2 ends the case, so the store keeps the sets of block 1.
  task automatic run_latency();
    logic [31:0] limit;
    int          later;

    load_case("latency");
    solve_exact = 1'b1;
    later = -1;
    for (int i = 0; i < settings_lines && later < 0; i++) begin
      if (settings_file[i][79:48] != 0) begin
        later = int'(settings_file[i][79:48]);
      end
    end
    if (later < 0 || complete_blocks != 2 || model_gens != 2 || final_status != 8'hF0) begin
      fail("the latency case no longer has two written blocks and a later settings group");
    end
    band_limit(1, 1'b1, limit);
    override_setting(0, REG_HF_LIMIT, limit);
    band_limit(2, 1'b0, limit);
    override_setting(later, REG_HF_LIMIT, limit);
    block_status[2] = 8'h0F;
    final_status    = 8'h0F;
    for (int i = 0; i < store_lines; i++) begin
      store_file[i][127:0] = model_set(1, int'(store_file[i][137:136]));
    end

    play_case();
    run_period();
    latency_changes();
    setting_changes();
  endtask

  // Blocks at REF_PERIOD 13 TAPS + 21. A group leaves later than the next
  // strobe is due, so the strobe that is missing after block 1 and the
  // early one after block 2 must not cost the block its last group. The
  // early strobe before block 3 aborts a block of 24 groups, and block 3
  // must then be counted from its own first group.
  task automatic run_period();
    logic [3:0] flags [POINTS];

    restart_case("period");
    if (complete_blocks != 3 || model_gens != 3 || case_period(0) != 13 * TAPS + 21) begin
      fail("the period case no longer has three complete blocks at REF_PERIOD 13 TAPS + 21");
    end
    fork
      play_pass();
      period_checks();
    join
    hold_until_solved();
    expect_groups_sent("GROUPS_SENT at the end of the period case");
    model_valid(flags);
    check_final(1'b0, flags, 1'b1);
  endtask

  task automatic period_checks();
    logic [127:0] set;
    logic [127:0] expected;
    int           point;
    int           cycles;
    bit           full;

    point = int'(dp_copy[REG_POINT]);
    for (int block = 1; block <= derived_blocks && block < MAX_BLOCKS; block++) begin
      wait_row(longint'(block_last_row[block]) + 300);
      expect_groups_sent($sformatf("GROUPS_SENT after block %0d", block));

      // The group with last, read before the next block can take its SRAM
      for (int p = 0; p < PHASES; p++) begin
        check_pair(block, p, BLOCK_PAIRS - 1);
      end

      solved_within(block, SOLVED_WITHIN_NS);
      wait_idle_solver(60);
      if (status_known[block]) begin
        expect_register(REG_CAL_STATUS, {24'h0, block_status[block]}, 32'h1FF,
                        $sformatf("CAL_STATUS after block %0d", block));
      end
      read_solve_cycles(cycles, full);

      // Block 1's sets are generation 1 of the model
      if (block == 1) begin
        for (int p = 0; p < PHASES; p++) begin
          expected = model_set(1, p);
          read_set(point, p, set);
          if (set[SET_W-1:0] != expected[SET_W-1:0]) begin
            fail($sformatf("TAP_STORE point %0d phase %0d holds %032h after block 1, expected %032h",
                           point, p, set, expected));
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // REF_LATENCY changes under lock
  // --------------------------------------------------------------------------

  localparam int CHANGE_PERIOD = 196;
  localparam int CHANGE_SPREAD = 240;

  int commit_delay   = 0;
  int changes_made   = 0;
  int locked_driven  = 0;
  int change_strobes = 0;

  // A commit that moves INPUT_OFFSET[0]. The offset and ref_latency reach dp
  // in the same settings copy, so the first input cycle from which out_data
  // stays at the new offset marks the take. It is counted from the ring
  // edge after which the request is sent.
  task automatic timed_commit(output int delay);
    longint first;
    longint last;
    longint switched;

    @(negedge clk_ring);
    first = samples.edge_count;
    open_blackout(first);
    write_tracked(REG_COMMIT, 32'h0);
    dp_takes_copy(first, samples.edge_count + 200);
    wait_dp(20);

    last     = samples.edge_count - samples.lag - 2;
    switched = -1;
    for (longint c = last; c > first && switched < 0; c--) begin
      if (samples.seen[int'((c + samples.lag - 1) % 1024)] !== samples.equalize(c, samples.generation)) begin
        switched = c + 1;
      end
    end
    delay = int'(switched - first);
    if (switched < 0 || switched > last - 20) begin
      fail("out_data did not move to the committed INPUT_OFFSET[0]");
      delay = 0;
    end
  endtask

  // Waits for a ring edge from which a COMMIT would be taken at one of the
  // offsets still open, modulo the period, from the last strobe
  task automatic place_commit(input int period, input int targets [$], inout bit placed [$]);
    longint take;
    int     offset;

    for (int i = 0; i < 200; i++) begin
      @(negedge clk_ring);
      take   = samples.edge_count + commit_delay;
      offset = int'((take - last_strobe_edge) % period);
      foreach (targets[k]) begin
        if (!placed[k] && (offset - targets[k] + 2 * period) % period < 4) begin
          placed[k] = 1'b1;
          return;
        end
      end
    end
    fail("no ring edge reached an open strobe offset within 200 ring cycles");
  endtask

  task automatic latency_commit(input int value);
    write_tracked(REG_REF_LATENCY, 32'(value));
    write_tracked(REG_COMMIT, 32'h0);
    dp_takes_copy(0, -1);
    changes_made++;
  endtask

  // The first strobe after a gap is unlocked. No run of strobes may reach a
  // whole block, because a solve would change the sets under the output
  // check.
  task automatic strobes_on();
    strobe_spacing   = CHANGE_PERIOD;
    strobe_countdown = 0;
    change_strobes   = strobes_driven;
    synthetic_strobe = 1'b1;
    while (strobes_driven < change_strobes + 2) begin
      @(negedge clk_dp);
    end
  endtask

  task automatic strobes_off();
    wait_dp(commit_delay + 2 * CHANGE_PERIOD);
    synthetic_strobe = 1'b0;
    locked_driven += strobes_driven - change_strobes - 1;
    if (strobes_driven - change_strobes > CHANGE_SPREAD) begin
      fail($sformatf("%0d strobes in one run of REF_LATENCY changes, at most %0d planned",
                     strobes_driven - change_strobes, CHANGE_SPREAD));
    end
    wait_dp(CHANGE_PERIOD + 200);
  endtask

  // No strobe is within 200 cycles of the request, so the count is exact
  task automatic expect_locked_groups(input string name);
    logic [31:0] data;
    int          expected;
    expected = locked_strobes_after(0, samples.edge_count) + locked_driven;
    read_register(REG_GROUPS_SENT, data);
    if (int'(data[15:0]) != expected) begin
      fail($sformatf("GROUPS_SENT is %0d after %s, expected %0d", data[15:0], name, expected));
    end
  endtask

  // Takes spread over the span from the earlier to the later of the strobe
  // and its two snapshot instants (s - L + 9), 4 cycles wider on each side,
  // every 4 cycles near the strobe and every 12 cycles elsewhere
  task automatic latency_pair(input int base, input int value);
    int targets [$];
    bit placed [$];
    int low;
    int high;
    int made;

    low  = 9 - ((base > value) ? base : value) - 4;
    high = 9 - ((base < value) ? base : value) + 4;
    low  = (low > -4) ? -4 : low;
    high = (high < 4) ? 4 : high;
    for (int t = low; t <= high; t += (t >= -12 && t < 12) ? 4 : 12) begin
      targets.push_back(t);
      placed.push_back(1'b0);
    end

    made = changes_made;
    strobes_on();
    foreach (targets[k]) begin
      // Placed change
      write_tracked(REG_REF_LATENCY, 32'(value));
      place_commit(CHANGE_PERIOD, targets, placed);
      write_tracked(REG_COMMIT, 32'h0);
      dp_takes_copy(0, -1);
      changes_made++;

      // Back at once
      latency_commit(base);
    end
    strobes_off();

    note($sformatf("REF_LATENCY %0d to %0d and back: %0d changes, takes %0d to %0d cycles from a strobe, %0d groups expected",
                   base, value, changes_made - made, low, high,
                   locked_strobes_after(0, samples.edge_count) + locked_driven));
    expect_locked_groups($sformatf("the changes between REF_LATENCY %0d and %0d", base, value));
  endtask

  // REF_PERIOD 196 on the bench's rows, after the period case
  task automatic latency_changes();
    int delay;

    synthetic = 1'b1;
    write_tracked(REG_REF_PERIOD, CHANGE_PERIOD);
    write_tracked(REG_REF_LATENCY, 32'd12);
    write_tracked(REG_INPUT_OFFSET, 32'd64);
    timed_commit(commit_delay);
    write_tracked(REG_INPUT_OFFSET, 32'd0);
    timed_commit(delay);
    if (delay > commit_delay + 1 || delay < commit_delay - 1) begin
      fail($sformatf("dp took two commits %0d and %0d cycles after the ring edge", commit_delay,
                     delay));
    end
    note($sformatf("out_data takes a commit %0d cycles after the ring edge before its request",
                   commit_delay));

    latency_pair(12, 81);
    latency_commit(0);
    latency_pair(0, 6);
    latency_pair(0, 50);
    note($sformatf("%0d REF_LATENCY changes in all, %0d locked strobes on the bench's rows",
                   changes_made, locked_driven));
    expect_register(REG_GROUPS_DROPPED, 32'h0, 32'hFFFF, "GROUPS_DROPPED after the REF_LATENCY changes");
    synthetic = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // REF_PERIOD and REF_LATENCY changes between strobes
  // --------------------------------------------------------------------------

  localparam int RISE_MARGIN = 13 * TAPS + 11;

  // Interpolation rows 1 to 3, m from -8 to 7
  localparam int WEIGHT [3][16] = '{
    '{-28, 130, -391, 937, -1957, 3796, -7477, 19477,
      58391, -10443, 4621, -2245, 1040, -424, 138, -29},
    '{-40, 189, -573, 1389, -2946, 5872, -12277, 41154,
      41154, -12277, 5872, -2946, 1389, -573, 189, -40},
    '{-29, 138, -424, 1040, -2245, 4621, -10443, 58391,
      19477, -7477, 3796, -1957, 937, -391, 130, -28}
  };

  longint take_edge     [$];
  int     take_period   [$];
  int     take_latency  [$];
  bit     strobe_locked [$];
  int     status_delay  = 0;
  int     capture_sram  = 0;

  function automatic void held_setting(input longint cycle, output int period, output int latency);
    period  = take_period[0];
    latency = take_latency[0];
    foreach (take_edge[k]) begin
      if (take_edge[k] <= cycle) begin
        period  = take_period[k];
        latency = take_latency[k];
      end
    end
  endfunction

  // Commit from the ring edge just passed, take logged
  task automatic logged_commit();
    take_edge.push_back(samples.edge_count + commit_delay);
    take_period.push_back(int'(staged[REG_REF_PERIOD]));
    take_latency.push_back(int'(staged[REG_REF_LATENCY]));
    write_tracked(REG_COMMIT, 32'h0);
    dp_takes_copy(0, -1);
  endtask

  task automatic settings_commit(input int period, input int latency);
    write_tracked(REG_REF_PERIOD, 32'(period));
    write_tracked(REG_REF_LATENCY, 32'(latency));
    @(negedge clk_ring);
    logged_commit();
    wait_dp(period + 200);
  endtask

  // Locked strobes of the log from entry first on. A strobe is locked when
  // it follows the previous one by the REF_PERIOD that dp held at that one.
  // It is out of lock when the previous one was locked and the REF_LATENCY
  // it uses lies more than REF_PERIOD - (13 TAPS + 11) above the previous
  // one's, because its snapshot would meet that group.
  function automatic int judge_strobes(input int first);
    int period;
    int latency;
    int period_before;
    int latency_before;
    int locked;

    strobe_locked.delete();
    locked = 0;
    for (int i = 0; i < strobe_log.size(); i++) begin
      strobe_locked.push_back(1'b0);
      if (i <= first) begin
        continue;
      end
      held_setting(strobe_log[i - 1], period, latency);
      strobe_locked[i] = (strobe_log[i] - strobe_log[i - 1] == longint'(period));
      if (strobe_locked[i] && strobe_locked[i - 1] && i >= 2) begin
        held_setting(strobe_log[i - 2], period_before, latency_before);
        if (latency - latency_before > period - RISE_MARGIN) begin
          strobe_locked[i] = 1'b0;
        end
      end
      if (strobe_locked[i]) begin
        locked++;
      end
    end
    return locked;
  endfunction

  // Entry of the strobe whose group began the last block up to an edge
  function automatic int block_start(input int first, input longint cycle);
    int start;
    start = -1;
    for (int i = first + 1; i < strobe_log.size() && strobe_log[i] <= cycle; i++) begin
      if (strobe_locked[i] && !strobe_locked[i - 1]) begin
        start = i;
      end
    end
    return start;
  endfunction

  function automatic longint strobe_before(input longint cycle);
    longint found;
    found = -1;
    foreach (strobe_log[i]) begin
      if (strobe_log[i] <= cycle) begin
        found = strobe_log[i];
      end
    end
    return found;
  endfunction

  function automatic int locked_between(input int start, input longint cycle);
    int count;
    count = 0;
    for (int i = start; i >= 0 && i < strobe_log.size() && strobe_log[i] <= cycle; i++) begin
      if (strobe_locked[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Offset-removed full-rate sample of the logged rows
  function automatic longint logged_x(input longint index);
    longint                  cycle;
    int                      phase;
    logic signed [ADC_W-1:0] adc;
    logic signed [ADC_W-1:0] removed;
    cycle   = index >>> 2;
    phase   = int'(index & 3);
    adc     = row_log[int'(cycle % LOG_DEPTH)][ADC_W * phase +: ADC_W];
    removed = copy_offset(phase);
    return longint'(adc) - longint'(removed);
  endfunction

  // Pair of one phase at instant t = 4 (s - L)
  function automatic logic [127:0] expected_pair(input int phase, input longint strobe,
                                                 input int latency, input bit first);
    logic [127:0] pair;
    longint       instant;
    longint       centre;
    longint       sum;
    longint       value;
    int           channel;
    int           weight;

    pair    = '0;
    instant = 4 * (strobe - longint'(latency));
    for (int j = 0; j < TAPS; j++) begin
      channel = (phase + j - CENTER + PHASES) % PHASES;
      centre  = (instant + j - CENTER - channel + phase) >>> 2;
      sum     = 0;
      for (int m = -8; m < 8; m++) begin
        if (phase == 0) begin
          weight = (m == 0) ? 65536 : 0;
        end else begin
          weight = WEIGHT[phase - 1][m + 8];
        end
        sum += longint'(weight) * logged_x(4 * (centre + m) + channel);
      end
      value = (sum + 4096) >>> 13;
      value = (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
      pair[PAIR_SAMPLE_W * j +: PAIR_SAMPLE_W] = PAIR_SAMPLE_W'(value);
    end
    pair[PAIR_REF_LSB +: REF_W]     = word_log[int'(strobe % LOG_DEPTH)];
    pair[PAIR_POINT_LSB +: POINT_W] = dp_copy[REG_POINT][POINT_W-1:0];
    pair[PAIR_FIRST_BIT]            = first;
    return pair;
  endfunction

  // Pair of the new block against its own strobe
  task automatic check_block_pair(input string name, input int start, input int index,
                                  input int phase);
    logic [127:0] expected;
    logic [127:0] word;
    longint       strobe;
    longint       holder;
    int           entry;
    int           period;
    int           latency;

    entry = start;
    for (int n = 0; n < index; n++) begin
      entry++;
    end
    if (start < 1 || entry >= strobe_log.size() || !strobe_locked[entry]) begin
      fail($sformatf("%s: the new block has no locked strobe for pair %0d", name, index));
      return;
    end
    strobe = strobe_log[entry];
    held_setting(strobe_log[entry - 1], period, latency);
    if (row_log_edge[int'((strobe - latency - 9) % LOG_DEPTH)] != strobe - latency - 9 ||
        samples.edge_count - strobe > LOG_DEPTH - 200) begin
      fail($sformatf("%s: the rows of the strobe at edge %0d are no longer logged", name, strobe));
      return;
    end

    expected = expected_pair(phase, strobe, latency, index == 0);
    ring.read_word(pair_address(phase, capture_sram, index, 0), word);
    if (((word ^ expected) & pair_mask(expected)) != 0) begin
      holder = -1;
      foreach (strobe_log[i]) begin
        if (word_log[int'(strobe_log[i] % LOG_DEPTH)] == word[PAIR_REF_LSB +: REF_W] &&
            samples.edge_count - strobe_log[i] < LOG_DEPTH) begin
          holder = strobe_log[i];
        end
      end
      fail($sformatf("%s: pair %0d of phase %0d reads %032h, expected %032h for the strobe at edge %0d (REF_LATENCY %0d); its word is that of the strobe at edge %0d",
                     name, index, phase, word, expected, strobe, latency, holder));
    end
  endtask

  task automatic read_groups(output int sent, output int dropped);
    logic [31:0] data;
    read_register(REG_GROUPS_SENT, data);
    sent = int'(data[15:0]);
    read_register(REG_GROUPS_DROPPED, data);
    dropped = int'(data[15:0]);
  endtask

  // Read with the strobes stopped, so no group is in flight
  task automatic expect_case_groups(input string name, input int sent_before,
                                    input int dropped_before, input int locked);
    int sent;
    int dropped;
    read_groups(sent, dropped);
    locked_driven += locked;
    if (sent + dropped - dropped_before != sent_before + locked) begin
      fail($sformatf("GROUPS_SENT is %0d after %s, expected %0d (%0d before it, %0d strobes locked)",
                     sent, name, sent_before + locked - (dropped - dropped_before), sent_before,
                     locked));
    end
    if (dropped != dropped_before) begin
      fail($sformatf("GROUPS_DROPPED is %0d after %s, expected %0d", dropped, name, dropped_before));
    end
  endtask

  task automatic wait_strobes(input int count);
    int target;
    target = strobes_driven + count;
    while (strobes_driven < target) begin
      @(negedge clk_dp);
    end
  endtask

  // The first strobe of a train follows a gap, so it is unlocked
  task automatic train_on(input int spacing, input int count);
    strobe_spacing   = spacing;
    strobe_countdown = 0;
    synthetic_strobe = 1'b1;
    wait_strobes(count);
  endtask

  task automatic train_off(input int period);
    synthetic_strobe = 1'b0;
    wait_dp(period + 200);
  endtask

  // Cycles from the ring edge before a DP_STATUS request to the edge at
  // which dp samples it. The second of two strobes, the locked one, is moved
  // by halves until the lock bit of the response turns.
  task automatic timed_status(input int period, output int delay);
    logic [31:0] status;
    int          low;
    int          high;
    int          middle;

    low  = period + 1;
    high = 600;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      @(negedge clk_ring);
      strobes_stop     = strobes_driven + 2;
      strobe_spacing   = period;
      strobe_countdown = middle - period - 1;
      synthetic_strobe = 1'b1;
      read_register(REG_DP_STATUS, status);
      wait (!synthetic_strobe);
      if (status[1]) begin
        low = middle;
      end else begin
        high = middle;
      end
      wait_dp(period + 200);
    end
    delay = high;
    if (delay <= period + 1 || delay >= 600) begin
      fail($sformatf("no DP_STATUS sample delay found between %0d and 600 cycles", period + 1));
    end
  endtask

  // DP_STATUS against the groups of the block in progress when dp samples
  // the read. A group is counted within 80 cycles of its strobe. With placed
  // set, no strobe lies that near the sample, so a single count is right.
  task automatic expect_block_count(input string name, input int first, input int period,
                                    input bit placed);
    logic [31:0] status;
    longint      sample;
    int          start;
    int          fewest;
    int          most;

    do begin
      @(negedge clk_ring);
      sample = samples.edge_count + status_delay;
    end while (placed && ((sample - last_strobe_edge) % period < 85 ||
                          (sample - last_strobe_edge) % period > period - 10));
    read_register(REG_DP_STATUS, status);

    void'(judge_strobes(first));
    start  = block_start(first, sample);
    fewest = locked_between(start, sample - 80);
    most   = locked_between(start, sample + 5);
    if (status[1:0] != 2'b11 || int'(status[9:2]) < fewest || int'(status[9:2]) > most) begin
      fail($sformatf("%s: DP_STATUS is %08h (count %0d), expected lock and %0d to %0d groups of the block from edge %0d",
                     name, status, status[9:2], fewest, most, (start > 0) ? strobe_log[start] : -1));
    end
  endtask

  // REF_PERIOD change at an offset from strobe s0, the last before the take
  task automatic period_change(input int from, input int to, input int latency, input int offset);
    string name;
    int    targets [$];
    bit    placed  [$];
    int    sent;
    int    dropped;
    int    first;
    int    locked;
    int    start;

    name = $sformatf("REF_PERIOD %0d to %0d at REF_LATENCY %0d", from, to, latency);
    settings_commit(from, latency);
    read_groups(sent, dropped);
    first = strobe_log.size();
    train_on(from, 6);

    // Longer: the strobes are out of lock before the take
    if (to > from) begin
      strobe_spacing = to;
      wait_strobes(3);
    end

    write_tracked(REG_REF_PERIOD, 32'(to));
    targets.push_back(offset);
    placed.push_back(1'b0);
    place_commit((to > from) ? to : from, targets, placed);

    // Shorter: s0 is the next strobe and the ones after it come at the new
    // spacing
    if (to < from) begin
      if (samples.edge_count + commit_delay - last_strobe_edge >= 2 * from) begin
        fail($sformatf("%s: the take falls more than one strobe ahead", name));
      end
      strobe_spacing = to;
    end
    logged_commit();
    wait_strobes(4);
    expect_block_count(name, first, to, 1'b1);
    train_off(to);

    locked = judge_strobes(first);
    start  = block_start(first, samples.edge_count);
    note($sformatf("%s: take %0d cycles after a strobe, %0d of %0d strobes locked, new block from edge %0d",
                   name, take_edge[$] - strobe_before(take_edge[$]), locked,
                   strobe_log.size() - first, (start > 0) ? strobe_log[start] : -1));
    expect_case_groups(name, sent, dropped, locked);
    for (int index = 0; index < 2; index++) begin
      for (int p = 0; p < PHASES; p++) begin
        check_block_pair(name, start, index, p);
      end
    end
  endtask

  // REF_LATENCY rise at one offset per train, returned a few strobes later
  task automatic latency_rise(input int period, input int base, input int value,
                              input int offsets [$], input bit between);
    string       name;
    logic [31:0] status;
    int          targets [$];
    bit          placed  [$];
    int          sent;
    int          dropped;
    int          first;
    int          locked;
    int          start;
    longint      take;
    longint      outside;
    longint      reach;

    settings_commit(period, base);
    foreach (offsets[k]) begin
      name = $sformatf("REF_LATENCY %0d to %0d at REF_PERIOD %0d, take %0d cycles after a strobe",
                       base, value, period, offsets[k]);
      read_groups(sent, dropped);
      write_tracked(REG_REF_LATENCY, 32'(value));
      first = strobe_log.size();

      // The train is phased so that a ring edge after its fourth strobe can
      // take the commit at the wanted offset, because at REF_PERIOD 100 the
      // ring edges reach only every 20th offset of a train. That edge is
      // found from the clock periods, as the ring edges drift against clk_dp.
      @(negedge clk_ring);
      reach = samples.edge_count +
              longint'($floor(($realtime - dp_rise_time + real'(4 * period / 20 + 2) * 2.0 * ring_half) /
                              dp_period));
      strobe_spacing   = period;
      strobe_countdown = int'(((reach + commit_delay - offsets[k] - 2 - samples.edge_count) % period +
                               period) % period);
      synthetic_strobe = 1'b1;
      wait_strobes(4);

      // Rise
      targets.delete();
      placed.delete();
      targets.push_back(offsets[k]);
      placed.push_back(1'b0);
      place_commit(period, targets, placed);
      logged_commit();
      take = take_edge[$];

      if (between) begin
        // Read between the strobe out of lock and the next one
        outside = strobe_before(take) + 2 * period;
        do begin
          @(negedge clk_ring);
        end while (samples.edge_count + status_delay < outside + 20);
        if (samples.edge_count + status_delay > outside + period - 20) begin
          fail($sformatf("%s: no ring edge puts the DP_STATUS read between the strobes at edges %0d and %0d",
                         name, outside, outside + period));
        end else begin
          read_register(REG_DP_STATUS, status);
          if (status[9:0] != 10'h001) begin
            fail($sformatf("%s: DP_STATUS is %08h after the strobe at edge %0d, expected 00000001 (lock 0, count 0)",
                           name, status, outside));
          end
        end
      end else begin
        wait_dp(int'(take + 3 * period + 100 - samples.edge_count));
        expect_block_count(name, first, period, 1'b0);
      end

      // Fall back under lock
      write_tracked(REG_REF_LATENCY, 32'(base));
      @(negedge clk_ring);
      logged_commit();
      wait_strobes(3);
      train_off(period);

      locked = judge_strobes(first);
      start  = block_start(first, samples.edge_count);
      expect_case_groups(name, sent, dropped, locked);
      for (int p = 0; p < ((k == 0) ? PHASES : 1); p++) begin
        check_block_pair(name, start, 0, p);
      end
      check_block_pair(name, start, 1, 0);
    end
  endtask

  // After the REF_LATENCY changes, on the bench's rows
  task automatic setting_changes();
    int offsets [$];
    int made;

    synthetic = 1'b1;
    made      = take_edge.size();

    // The period case swapped each of its complete blocks after the cal
    // reset, and no block has completed since
    capture_sram = complete_blocks % 2;
    take_edge.push_back(0);
    take_period.push_back(int'(dp_copy[REG_REF_PERIOD]));
    take_latency.push_back(int'(dp_copy[REG_REF_LATENCY]));

    settings_commit(100, 12);
    timed_status(100, status_delay);
    note($sformatf("dp samples a DP_STATUS read %0d cycles after the ring edge before its request",
                   status_delay));

    // REF_PERIOD changes
    period_change(157, 211, 48, 63);
    period_change(211, 157, 48, 67);
    period_change(217, 145, 91, 70);
    period_change(145, 217, 91, 70);

    // REF_LATENCY rises beyond the limit and up to it
    offsets = {4, 15, 26, 37, 48, 59, 70, 81, 92};
    latency_rise(100, 12, 50, offsets, 1'b0);
    offsets = {10, 40, 70, 92};
    latency_rise(100, 0, 99, offsets, 1'b0);
    offsets = {4, 26, 48, 70, 92};
    latency_rise(100, 12, 12 + 100 - RISE_MARGIN, offsets, 1'b0);
    offsets = {4};
    latency_rise(161, 0, 99, offsets, 1'b1);

    note($sformatf("%0d REF_PERIOD and REF_LATENCY commits logged between strobes",
                   take_edge.size() - made - 1));
    synthetic = 1'b0;
  endtask

  task automatic run_workload();
    logic [3:0] flags [POINTS];
    real        rate;
    load_case("workload");
    solve_exact = 1'b1;
    bring_up();
    fork
      play_pass();
      case_ring_activity(1'b1);
    join
    hold_until_solved();
    model_valid(flags);
    check_final(1'b1, flags, 1'b1);

    rate = 4.0 * real'(samples.valid_cycles) / real'(samples.window_cycles);
    $display("FIGURE samples_per_cycle %0.3f", rate);
    if (rate < 4.0) begin
      fail($sformatf("%0.3f corrected samples per cycle, expected 4", rate));
    end
    if (solve_cycles_max >= 0) begin
      $display("FIGURE solve_cycles %0d", solve_cycles_max);
    end else begin
      fail("no solve was measured");
    end
    if (block_solve_ns_max >= 0.0) begin
      $display("FIGURE block_solve_ns %0.1f", block_solve_ns_max);
    end else begin
      fail("no block solve time was measured");
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset helpers
  // --------------------------------------------------------------------------

  // A domain register that the ring must refuse while its domain is in reset
  function automatic logic [15:0] probe_of(input int domain);
    return (domain == 0) ? REG_DP_STATUS : REG_BLOCKS_SOLVED;
  endfunction

  // The access started in the ring cycle after release is served or
  // refused, and a later access is served within a bounded number of tries
  task automatic access_after_release(input int domain);
    logic [31:0] data;
    bit          served;
    ring.read_either(probe_of(domain), data, served);
    for (int i = 0; i < 100 && !served; i++) begin
      ring.read_either(probe_of(domain), data, served);
    end
    if (!served) begin
      fail($sformatf("register %04h still refused 100 accesses after its reset", probe_of(domain)));
    end
    if (served && domain == 0 && !data[0]) begin
      fail($sformatf("DP_STATUS %08h served without the in-service bit", data));
    end
  endtask

  // One reset of dp or cal at a chosen distance after a strobe, with the
  // refused access inside it, the access in the ring cycle after release
  // and the return to service
  task automatic reset_at_strobe(input int domain, input int after_strobe, input bit overlap_access);
    logic [31:0] data;
    logic [7:0]  status;
    bit          done;
    real         asserted_at;
    real         held;

    wait_after_strobe(after_strobe);

    if (overlap_access) begin
      fork
        begin
          logic [31:0] value;
          bit          ok;
          ring.read_either(probe_of(domain), value, ok);
        end
        begin
          #(real'(random_range(100, 500)));
          assert_reset(domain);
          asserted_at = $realtime;
        end
      join
    end else begin
      assert_reset(domain);
      asserted_at = $realtime;
      #(60.0);
      ring.access(CMD_READ, probe_of(domain), 32'h0, status, data, done);
      if (done && status != 8'hC1) begin
        fail($sformatf("register %04h gave status %02h while its domain is in reset",
                       probe_of(domain), status));
      end
      ring.read(probe_of(1 - domain), data);
    end
    if ($realtime < asserted_at + 300.0) begin
      #(asserted_at + 300.0 - $realtime);
    end

    release_reset(domain);
    held = $realtime - asserted_at;
    access_after_release(domain);
    note($sformatf("%s reset %0d cycles after a strobe, held %0.0f ns", domain == 0 ? "dp" : "cal",
                   after_strobe, held));
    if (domain == 0) begin
      wait_service(20000);
    end
  endtask

  // Cycles from a strobe to its pair group at the crossing: the snapshot
  // when rank 2 holds s - L + 8, then 16 TAPS cycles of interpolation
  function automatic int group_flight();
    int ready;
    ready = 9 + 16 * TAPS - int'(dp_copy[REG_REF_LATENCY]);
    return (ready < 2) ? 2 : ready;
  endfunction

  // Locked strobes of the pass captured between two edges
  function automatic int locked_strobes_after(input longint edge_from, input longint edge_to);
    int count;
    int previous;
    count    = 0;
    previous = -1;
    for (int r = 0; r < stimulus_rows; r++) begin
      if (!stimulus[r][20]) begin
        continue;
      end
      if (previous >= 0 && r - previous == case_period(r) &&
          pass_edge + r > edge_from && pass_edge + r <= edge_to) begin
        count++;
      end
      previous = r;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // reset_dp
  // --------------------------------------------------------------------------

  task automatic run_reset_dp();
    logic [3:0]  flags [POINTS];
    logic [31:0] data;
    int          locked;
    int          fewest;
    longint      issued;

    load_case("reset_dp");
    bring_up();
    fork
      play_pass();
      begin
        wait_row(longint'(block_first_row[1]) + 1000);
        expect_register(REG_DP_STATUS, 32'h3, 32'h3, "DP_STATUS in service and locked");
        reset_at_strobe(0, 3, 1'b0);
        reset_at_strobe(0, group_flight() - 2, 1'b1);
        reset_at_strobe(0, group_flight() + 1, 1'b0);
        reset_at_strobe(0, group_flight() + 4, 1'b0);
        // The first strobe after service may count as unlocked, and the
        // last group may still be in flight
        wait_row(longint'(block_last_row[1]) - 2000);
        // dp samples a counter somewhere between the request and the
        // response, which are about 500 dp cycles apart
        issued = samples.edge_count;
        read_register(REG_DP_STATUS, data);
        fewest = locked_strobes_after(samples.rise_edge - 9, issued);
        locked = locked_strobes_after(samples.rise_edge - 9, samples.edge_count);
        if (data[1:0] != 2'b11 || int'(data[9:2]) < fewest - 2 || int'(data[9:2]) > locked) begin
          fail($sformatf("DP_STATUS %08h counts %0d groups in the block, %0d to %0d locked strobes since dp entered service",
                         data, data[9:2], fewest, locked));
        end
        issued = samples.edge_count;
        read_register(REG_GROUPS_SENT, data);
        fewest = locked_strobes_after(samples.rise_edge - 9, issued);
        locked = locked_strobes_after(samples.rise_edge - 9, samples.edge_count);
        if (int'(data[15:0]) < fewest - 2 || int'(data[15:0]) > locked) begin
          fail($sformatf("GROUPS_SENT %0d after the last dp reset, %0d to %0d locked strobes since dp entered service",
                         data[15:0], fewest, locked));
        end
      end
    join

    // The aborted block must not be solved
    wait_dp(1000);
    expect_register(REG_BLOCKS_SOLVED, 32'h0, 32'hFFFF, "BLOCKS_SOLVED after the aborted block");

    fork
      play_pass();
      case_ring_activity(1'b0);
    join
    hold_until_solved();
    model_valid(flags);
    check_final(1'b0, flags, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // reset_cal
  // --------------------------------------------------------------------------

  task automatic run_reset_cal();
    logic [3:0]  flags [POINTS];
    logic [3:0]  written;
    int          end_point;

    load_case("reset_cal");
    bring_up();
    fork
      play_pass();
      begin
        wait_row(longint'(block_first_row[1]) + 1000);
        reset_at_strobe(1, 3, 1'b0);
        clear_valid_mirror();
        check_valid_cleared();
        reset_at_strobe(1, group_flight() + 2, 1'b0);
        clear_valid_mirror();
        reset_at_strobe(1, group_flight() + 5, 1'b1);
        clear_valid_mirror();
        check_valid_cleared();
        expect_register(REG_BLOCKS_SOLVED, 32'h0, 32'hFFFF, "BLOCKS_SOLVED after a cal reset");
        expect_register(REG_CAL_STATUS, 32'h0, 32'h1FF, "CAL_STATUS after a cal reset");
      end
    join

    // cal was reset inside the block, so it must not be solved
    wait_dp(1000);
    expect_register(REG_BLOCKS_SOLVED, 32'h0, 32'hFFFF, "BLOCKS_SOLVED after the interrupted block");

    fork
      play_pass();
      case_ring_activity(1'b0);
    join
    hold_until_solved();

    // Only the sets of the last solve are valid after the resets
    end_point = int'(summary[15]);
    written   = summary[8][7:4];
    for (int q = 0; q < POINTS; q++) begin
      flags[q] = 4'h0;
    end
    flags[end_point] = written;
    check_final(1'b0, flags, 1'b0);
  endtask

  task automatic clear_valid_mirror();
    for (int q = 0; q < POINTS; q++) begin
      store_valid[q] = 4'h0;
    end
  endtask

  task automatic check_valid_cleared();
    int point;
    point = int'(dp_copy[REG_POINT]);
    expect_register(REG_TAP_VALID + 16'(point), 32'h0, 32'hF,
                    $sformatf("TAP_VALID[%0d] after a cal reset", point));
  endtask

  // --------------------------------------------------------------------------
  // reset_ring
  // --------------------------------------------------------------------------

  // Every setting and the commit count must read their defaults
  task automatic check_ring_defaults();
    expect_register(REG_ID, 32'h494D4300 + TAPS, 32'hFFFFFFFF, "ID");
    for (int a = 1; a <= SETTINGS_TOP; a++) begin
      if (is_setting(16'(a))) begin
        expect_register(16'(a), setting_default[a], 32'hFFFFFFFF,
                        $sformatf("setting %04h after a ring reset", a));
      end
    end
    expect_register(REG_COMMIT, 32'h0, 32'hFFFFFFFF, "COMMIT count after a ring reset");
  endtask

  // The request started in the ring cycle after release may be lost while
  // the client's own synchronizer still holds it in reset. It must not be
  // answered wrongly, and the next access must be served.
  task automatic ring_access_after_release(input bit every_register);
    logic [63:0] packet;
    int unsigned sent;
    int unsigned seen;
    bit          found;
    ring.send(ring.request(8'd0, CMD_READ, REG_ID, 32'h0), sent);
    ring.receive(200, packet, seen, found);
    if (found) begin
      if (packet[63:56] != 8'hFF || packet[47:32] != REG_ID ||
          !(packet[55:48] == 8'h81 || packet[55:48] == 8'hC1)) begin
        fail($sformatf("answer %016h to the read of ID just after a ring reset", packet));
      end else if (packet[55:48] == 8'h81 && packet[31:0] != 32'h494D4300 + TAPS) begin
        fail($sformatf("ID read %08h just after a ring reset", packet[31:0]));
      end
    end else begin
      note("the read started in the cycle after the ring reset was not answered");
    end
    if (every_register) begin
      check_ring_defaults();
    end else begin
      expect_register(REG_POINT, setting_default[REG_POINT], 32'hFFFFFFFF, "POINT after a ring reset");
      expect_register(REG_COMMIT, 32'h0, 32'hFFFFFFFF, "COMMIT count after a ring reset");
    end
  endtask

  // Stages the initial settings again, so a commit changes nothing in dp
  task automatic restage_initial();
    for (int i = 0; i < settings_lines; i++) begin
      if (settings_file[i][79:48] == 0 && is_setting(settings_file[i][47:32])) begin
        write_tracked(settings_file[i][47:32], case_data(i));
      end
    end
  endtask

  task automatic run_reset_ring();
    logic [3:0]   flags [POINTS];
    logic [127:0] sets  [PHASES];
    logic [31:0]  data;
    logic [7:0]   status;
    bit           done;

    load_case("reset_ring");
    bring_up();
    fork
      play_pass();
      begin
        // Right after a strobe, then with the ring idle
        wait_row(longint'(block_first_row[1]) + 500);
        reset_ring_at_strobe(group_flight());
        ring_access_after_release(1'b1);
        pulse_reset(2, 200.0);
        ring_access_after_release(1'b0);

        // A read in flight
        fork
          ring.access(CMD_READ, REG_BLOCKS_SOLVED, 32'h0, status, data, done);
          begin
            #(real'(random_range(60, 300)));
            pulse_reset(2, 300.0);
          end
        join
        ring.flush();
        ring_access_after_release(1'b0);

        // A commit in flight, of the values dp and cal already hold
        restage_initial();
        fork
          ring.access(CMD_WRITE, REG_COMMIT, 32'h0, status, data, done);
          begin
            #(real'(random_range(120, 200)));
            pulse_reset(2, 200.0);
          end
        join
        ring.flush();
        ring_access_after_release(1'b0);
      end
    join
    hold_until_solved();
    mirror_from_model();
    model_valid(flags);
    check_final(1'b0, flags, 1'b1);

    // dp reset while the ring is held: dp waits for a settings copy
    mirror_from_design(int'(setting_default[REG_POINT]));
    rst_ring_n = 1'b0;
    ring_reset_mirror();
    ring.idle(3);
    pulse_reset(0, 100.0);
    wait_dp(3000);
    if (samples.valid_seen) begin
      fail("out_valid rose while the ring client was held in reset");
    end
    for (int p = 0; p < PHASES; p++) begin
      sets[p] = point_set(int'(committed[REG_POINT]), p);
    end
    samples.jump_generation(sets);
    dp_takes_copy(0, -1);
    #(real'(random_range(1, 997)) / 1000.0);
    rst_ring_n = 1'b1;
    wait_service(20000);
    wait_dp(200);
    expect_register(REG_DP_STATUS, 32'h1, 32'h1, "DP_STATUS in service after the ring is released");

    // cal reset while the ring is held: cal must take the committed defaults
    cal_copy_after_ring_reset();
  endtask

  // cal holds a copy with collection off when the ring is reset, and is
  // reset itself while the ring is held. On release it must take the
  // committed defaults, so the first group of the next block lands at
  // index 0 of block A.
  task automatic cal_copy_after_ring_reset();
    logic [127:0] word;

    write_tracked(REG_CONTROL, 32'h2);
    commit_tracked();
    ring.idle(10);

    rst_ring_n = 1'b0;
    ring_reset_mirror();
    ring.idle(3);
    pulse_reset(1, 100.0);
    clear_valid_mirror();
    ring.idle(3);
    #(real'(random_range(1, 997)) / 1000.0);
    rst_ring_n = 1'b1;
    ring.idle(10);
    access_after_release(1);

    // The first strobe is unlocked, the second forms the first group
    strobes_driven   = 0;
    strobe_countdown = 0;
    strobe_spacing   = STROBE_SPACING;
    synthetic        = 1'b1;
    synthetic_strobe = 1'b1;
    while (strobes_driven < 4) begin
      @(negedge clk_dp);
    end
    for (int p = 0; p < PHASES; p++) begin
      ring.read_word(pair_address(p, 0, 0, 0), word);
      if (word[PAIR_REF_LSB +: REF_W] != strobe_word[1] || !word[PAIR_FIRST_BIT]) begin
        fail($sformatf("pair 0 of phase %0d in block A reads %032h after a cal reset under a held ring, expected the first group, word %05h",
                       p, word, strobe_word[1]));
      end
    end
    synthetic_strobe = 1'b0;
    synthetic        = 1'b0;
  endtask

  task automatic reset_ring_at_strobe(input int after_strobe);
    wait_after_strobe(after_strobe);
    pulse_reset(2, 150.0);
  endtask

  // The next strobe plus a number of cycles, or the end of the pass
  task automatic wait_after_strobe(input int cycles);
    longint strobe;
    strobe = last_strobe_edge;
    while (last_strobe_edge == strobe && streaming) begin
      @(negedge clk_dp);
    end
    if (last_strobe_edge == strobe) begin
      fail("the stimulus ended before the reset was placed");
    end
    while (samples.edge_count < last_strobe_edge + cycles) begin
      @(negedge clk_dp);
    end
  endtask

  // The tap store of one point as the design holds it
  task automatic mirror_from_design(input int point);
    logic [31:0]  data;
    logic [127:0] set;
    read_register(REG_TAP_VALID + 16'(point), data);
    store_valid[point] = data[3:0];
    for (int p = 0; p < PHASES; p++) begin
      if (data[p]) begin
        read_set(point, p, set);
        store_set[point][p] = set;
      end
    end
  endtask

  // The tap store as the model leaves it
  task automatic mirror_from_model();
    logic [143:0] entry;
    for (int i = 0; i < store_lines; i++) begin
      entry = store_file[i];
      store_set[int'(entry[134:128])][int'(entry[137:136])]   = entry[127:0];
      store_valid[int'(entry[134:128])][int'(entry[137:136])] = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // ring
  // --------------------------------------------------------------------------

  // Undecoded addresses and commands other than read and write
  task automatic ring_errors();
    logic [15:0] holes [12];
    logic [7:0]  commands [5];
    holes = '{16'h000E, 16'h000F, 16'h0011, 16'h00FF, 16'h0105, 16'h017F,
              16'h0203, 16'h02FF, 16'h2000, 16'h3FFF, 16'h6000, 16'hC000};
    commands = '{8'h00, 8'h03, 8'h04, 8'h10, 8'h3F};
    foreach (holes[i]) begin
      ring.expect_error(CMD_READ, holes[i], 32'h0, "undecoded read");
      ring.expect_error(CMD_WRITE, holes[i], 32'h1234_5678, "undecoded write");
    end
    foreach (commands[i]) begin
      ring.expect_error(commands[i], REG_POINT, 32'h0000_007F, "bad command");
    end
    expect_register(REG_POINT, committed[REG_POINT], 32'hFFFFFFFF, "POINT after bad commands");
  endtask

  // Commands whose low bits are those of read or write. The error status is
  // 0xC0 plus the low six bits of the command, never 0x80 plus the command,
  // and the write forms must leave POINT alone.
  task automatic ring_error_codes();
    logic [7:0]  commands [6];
    logic [7:0]  status;
    logic [31:0] data;
    bit          done;

    commands = '{8'hC1, 8'hC2, 8'h41, 8'h42, 8'h81, 8'h82};
    if (staged[REG_POINT] == 32'h55) begin
      fail("POINT is staged at 0x55, so a write of it would go unseen");
    end
    foreach (commands[i]) begin
      ring.access(commands[i], REG_POINT, 32'h0000_0055, status, data, done);
      if (done && status != {2'b11, commands[i][5:0]}) begin
        fail($sformatf("command %02h at %04h gave status %02h, expected the error status %02h",
                       commands[i], REG_POINT, status, {2'b11, commands[i][5:0]}));
      end
      expect_register(REG_POINT, staged[REG_POINT], 32'hFFFFFFFF,
                      $sformatf("POINT after command %02h", commands[i]));
    end
  endtask

  // Requests for later clients and passing responses
  task automatic ring_forwarding();
    ring.forward(ring.request(8'd1, CMD_WRITE, REG_POINT, 32'h0000_0055));
    ring.forward(ring.request(8'd2, CMD_READ, REG_ID, 32'h0));
    ring.forward(ring.request(8'd254, CMD_WRITE, REG_COMMIT, 32'h0));
    ring.forward(ring.request(8'd7, 8'h03, 16'hABCD, 32'hDEAD_BEEF));
    ring.forward({8'hFF, 8'h81, 16'h0101, 32'h0000_0003});
    ring.forward({8'hFF, 8'hC2, 16'h8000, 32'h0});
    expect_register(REG_POINT, committed[REG_POINT], 32'hFFFFFFFF, "POINT after forwarding");
    expect_register(REG_COMMIT, commit_count, 32'hFFFF, "COMMIT count after forwarding");
  endtask

  // Register readings while the first block is captured
  task automatic ring_status_reads();
    logic [31:0] data;
    int          fewest;
    int          most;
    longint      start;

    expect_register(REG_ID, 32'h494D4300 + TAPS, 32'hFFFFFFFF, "ID");
    for (int a = 1; a <= SETTINGS_TOP; a++) begin
      if (is_setting(16'(a))) begin
        expect_register(16'(a), committed[a], 32'hFFFFFFFF, $sformatf("setting %04h", a));
      end
    end
    expect_register(REG_COMMIT, commit_count, 32'hFFFFFFFF, "COMMIT count");
    expect_register(REG_CAL_STATUS, 32'h0, 32'hFFFFFFFF, "CAL_STATUS fewest the first solve");
    expect_register(REG_BLOCKS_SOLVED, 32'h0, 32'hFFFFFFFF, "BLOCKS_SOLVED");
    expect_register(REG_BLOCKS_DROPPED, 32'h0, 32'hFFFFFFFF, "BLOCKS_DROPPED");
    expect_register(REG_SOLVE_CYCLES, 32'h0, 32'hFFFFFFFF, "SOLVE_CYCLES");
    expect_register(REG_DP_STATUS, 32'h3, 32'h3, "DP_STATUS in service and locked");

    start  = samples.edge_count;
    read_register(REG_GROUPS_SENT, data);
    fewest = locked_strobes_after(0, start);
    most  = locked_strobes_after(0, samples.edge_count);
    if (int'(data[15:0]) < fewest - 1 || int'(data[15:0]) > most + 1) begin
      fail($sformatf("GROUPS_SENT %0d, expected %0d to %0d", data[15:0], fewest, most));
    end
    start  = samples.edge_count;
    read_register(REG_GROUPS_RECEIVED, data);
    fewest = locked_strobes_after(0, start);
    most  = locked_strobes_after(0, samples.edge_count);
    if (int'(data[15:0]) < fewest - 1 || int'(data[15:0]) > most + 1) begin
      fail($sformatf("GROUPS_RECEIVED %0d, expected %0d to %0d", data[15:0], fewest, most));
    end
  endtask

  // A pair word written through the window, read back, and the hold of
  // words 0 to 2 until word 3 is written
  task automatic ring_pair_store();
    logic [127:0] word;
    logic [127:0] first;
    logic [127:0] second;
    logic [31:0]  data;
    int           index;

    index = BLOCK_PAIRS - 3;
    for (int s = 0; s < 2; s++) begin
      first = {32'h0000_0A5C ^ 32'(s), 32'h1357_9BDF, 32'h2468_ACE0, 32'h0F1E_2D3C ^ 32'(s << 8)};
      ring.write_word(pair_address(1 + s, s, index, 0), first);
      ring.read_word(pair_address(1 + s, s, index, 0), word);
      if (word != first) begin
        fail($sformatf("PAIR_STORE phase %0d SRAM %0d index %0d read %032h, written %032h",
                       1 + s, s, index, word, first));
      end
    end

    first  = {32'h0000_0A5C, 32'h1357_9BDF, 32'h2468_ACE0, 32'h0F1E_2D3C};
    second = {32'h0000_05A3, 32'h1357_9BDF, 32'h2468_ACE0, 32'h7654_3210};
    ring.write(pair_address(1, 0, index, 0), second[31:0]);
    ring.read(pair_address(1, 0, index, 0), data);
    if (data != first[31:0]) begin
      fail($sformatf("PAIR_STORE word 0 read %08h after a write of word 0 alone, expected %08h",
                     data, first[31:0]));
    end
    ring.write(pair_address(1, 0, index, 3), second[127:96]);
    ring.read_word(pair_address(1, 0, index, 0), word);
    if (word != second) begin
      fail($sformatf("PAIR_STORE read %032h after a write of word 3, expected %032h", word, second));
    end
  endtask

  function automatic logic [127:0] test_set(input int variant);
    logic [127:0] set;
    set = samples.identity_set();
    set[COEF_W * CENTER +: COEF_W] = 18'(65536 - 3000 - 1000 * variant);
    set[COEF_W * (CENTER + 1) +: COEF_W] = 18'(1200 + 100 * variant);
    set[COEF_W * (CENTER - 1) +: COEF_W] = 18'(-700);
    set[COEF_W * TAPS +: COEF_W] = 18'(-25 - variant);
    return set;
  endfunction

  task automatic run_ring();
    logic [127:0] sets  [PHASES];
    logic [127:0] set;
    logic [127:0] solver_set;
    logic [31:0]  data;
    int           point;
    int           other;
    logic [31:0]  initial_values [SETTINGS_TOP + 1];
    logic [31:0]  pattern;
    int           cycles;
    bit           full;

    load_case("ring");
    bring_up();
    point = int'(dp_copy[REG_POINT]);
    other = (point + 37) % POINTS;

    fork
      play_pass();
      begin
        // A set for the current point takes over at the end of the block
        wait_row(longint'(block_first_row[1]) + 200);
        write_set(point, 2, test_set(1));
        read_set(point, 2, set);
        if (set != test_set(1)) begin
          fail($sformatf("TAP_STORE point %0d phase 2 read %032h, written %032h", point, set,
                         test_set(1)));
        end
        expect_register(REG_TAP_VALID + 16'(point), {28'h0, store_valid[point]}, 32'hF,
                        "TAP_VALID of the current point");
        for (int p = 0; p < PHASES; p++) begin
          sets[p] = samples.gen_sets[samples.generation][p];
        end
        sets[2] = test_set(1);
        samples.next_generation(sets, pass_edge + block_last_row[1] - 8,
                                pass_edge + block_last_row[1] + 128);

        // Pair words are written where the capture overwrites them later
        ring_pair_store();
        ring_status_reads();
      end
    join

    // Pair reads against the accumulator, then ring writes against the
    // solver's writes of the same point
    for (int p = 0; p < PHASES; p++) begin
      check_pair(1, p, BLOCK_PAIRS - 1);
      check_pair(1, p, 100 + 31 * p);
    end
    for (int i = 0; i < 40; i++) begin
      write_set(point, 3, test_set(3));
      read_register(REG_CAL_STATUS, data);
      if (!data[8]) begin
        break;
      end
    end
    hold_until_solved();
    read_register(REG_CAL_STATUS, data);
    if (data[7:0] != summary[8][7:0]) begin
      fail($sformatf("CAL_STATUS %02h after the solve, expected %02h", data[7:0], summary[8][7:0]));
    end
    read_solve_cycles(cycles, full);

    mirror_from_model();
    for (int p = 0; p < PHASES; p++) begin
      read_set(point, p, set);
      if (p == 3) begin
        solver_set = store_set[point][3];
        if (set != test_set(3) && !(summary[8][7] && set == solver_set)) begin
          fail($sformatf("TAP_STORE point %0d phase 3 holds %032h, neither the ring's %032h nor the solver's %032h",
                         point, set, test_set(3), solver_set));
        end
      end else if (p == 2 && !summary[8][6]) begin
        if (set != test_set(1)) begin
          fail($sformatf("TAP_STORE point %0d phase 2 holds %032h, expected the ring's %032h", point,
                         set, test_set(1)));
        end
      end else if (summary[8][4 + p] && set != store_set[point][p]) begin
        fail($sformatf("TAP_STORE point %0d phase %0d holds %032h, expected %032h", point, p, set,
                       store_set[point][p]));
      end
      store_set[point][p] = set;
    end
    // Later checks follow the flags the design holds
    read_register(REG_TAP_VALID + 16'(point), data);
    if (data[3:0] != (summary[8][7:4] | 4'b1100)) begin
      fail($sformatf("TAP_VALID[%0d] %01h at the end, expected %01h", point, data[3:0],
                     summary[8][7:4] | 4'b1100));
    end
    store_valid[point] = data[3:0];

    ring_errors();
    ring_error_codes();
    ring_forwarding();

    // A set for another point is stored but never used
    write_set(other, 1, test_set(2));
    read_set(other, 1, set);
    if (set != test_set(2)) begin
      fail($sformatf("TAP_STORE point %0d phase 1 read %032h, written %032h", other, set,
                     test_set(2)));
    end
    expect_register(REG_TAP_VALID + 16'(other), 32'h2, 32'hF, "TAP_VALID of the other point");
    wait_dp(2000);

    // Settings: masks, commit and read back, then the initial values again
    for (int a = 0; a <= SETTINGS_TOP; a++) begin
      initial_values[a] = committed[a];
    end
    for (int round = 0; round < 2; round++) begin
      for (int a = 1; a <= SETTINGS_TOP; a++) begin
        if (!is_setting(16'(a))) begin
          continue;
        end
        pattern = (round == 0) ? 32'hFFFF_FFFF : 32'hAAAA_AAAA;
        if (a == REG_REF_LATENCY && round == 0) begin
          pattern = 32'hFFFF_FFDF;
        end
        write_tracked(16'(a), pattern);
      end
      commit_and_follow();
      for (int a = 1; a <= SETTINGS_TOP; a++) begin
        if (is_setting(16'(a))) begin
          expect_register(16'(a), committed[a], 32'hFFFFFFFF, $sformatf("setting %04h", a));
        end
      end
      expect_register(REG_COMMIT, commit_count, 32'hFFFFFFFF, "COMMIT count");
      wait_dp(300);
    end
    for (int a = 1; a <= SETTINGS_TOP; a++) begin
      if (is_setting(16'(a))) begin
        write_tracked(16'(a), initial_values[a]);
      end
    end
    commit_and_follow();
    expect_register(REG_COMMIT, commit_count, 32'hFFFFFFFF, "COMMIT count");
    wait_dp(300);

    expect_register(REG_BLOCKS_SOLVED, summary[6], 32'hFFFF, "BLOCKS_SOLVED at the end");
  endtask

  // A commit that may move dp to another point: the new point's sets are
  // loaded straight into the active registers
  task automatic commit_and_follow();
    logic [127:0] sets [PHASES];
    longint       first;
    int           old_point;
    old_point = int'(dp_copy[REG_POINT]);
    first     = samples.edge_count;
    open_blackout(first);
    write_tracked(REG_COMMIT, 32'h0);
    dp_takes_copy(first, samples.edge_count + 200);
    if (int'(dp_copy[REG_POINT]) != old_point) begin
      for (int p = 0; p < PHASES; p++) begin
        sets[p] = point_set(int'(dp_copy[REG_POINT]), p);
      end
      samples.next_generation(sets, first, samples.edge_count + 400);
    end
  endtask

  // --------------------------------------------------------------------------
  // capture
  // --------------------------------------------------------------------------

  int  changes_on_edge  = 0;
  int  changes_off_edge = 0;
  bit  counting_changes = 1'b0;
  bit  counting_shift   = 1'b0;
  real dp_rise_time     = -1.0;
  real scan_rise_time   = -1.0;

  always @(posedge clk_dp) begin
    dp_rise_time = $realtime;
  end

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
  end

  // Shift moves out_data at scan_clk edges only, capture at clk_dp edges only
  always @(out_data) begin
    if (counting_changes) begin
      if ($realtime == (counting_shift ? scan_rise_time : dp_rise_time)) begin
        changes_on_edge++;
      end else begin
        changes_off_edge++;
      end
    end
  end

  task automatic count_changes(input bit shift);
    changes_on_edge  = 0;
    changes_off_edge = 0;
    counting_shift   = shift;
    counting_changes = 1'b1;
  endtask

  // Both clocks low, so a controller mux switches without a glitch
  task automatic clocks_low();
    @(negedge scan_clk);
    @(negedge clk_dp);
    #(0.05);
  endtask

  // A shift that refills the pipeline from the changing input, then scan_en
  // falls at a fraction of the clk_dp period
  task automatic capture_pulses(input int dp_pulses, input int cal_pulses, input real phase);
    @(negedge scan_clk);
    #(0.1);
    scan_en         = 1'b1;
    test_dp_pulses  = 2'(dp_pulses);
    test_cal_pulses = 2'(cal_pulses);

    count_changes(1'b1);
    repeat (12) @(negedge scan_clk);
    counting_changes = 1'b0;
    if (changes_on_edge < 10 || changes_off_edge != 0) begin
      fail($sformatf("shift: out_data moved at %0d scan_clk edges of 12 and %0d times elsewhere",
                     changes_on_edge, changes_off_edge));
    end

    @(posedge clk_dp);
    #(phase * dp_period);
    count_changes(1'b0);
    scan_en = 1'b0;
    wait_dp(30);
    counting_changes = 1'b0;
    if (changes_on_edge != dp_pulses || changes_off_edge != 0) begin
      fail($sformatf("capture with %0d clk_dp pulses, scan_en falling %0.2f into the period: out_data moved at %0d clk_dp edges and %0d times elsewhere",
                     dp_pulses, phase, changes_on_edge, changes_off_edge));
    end
  endtask

  // A cal register cannot be served with clk_cal stopped, because the
  // crossing needs clk_cal edges
  task automatic cal_stopped_read();
    logic [63:0] packet;
    int unsigned sent;
    int unsigned seen;
    bit          found;
    ring.send(ring.request(8'd0, CMD_READ, REG_BLOCKS_SOLVED, 32'h0), sent);
    ring.receive(150, packet, seen, found);
    if (found && packet[63:56] == 8'hFF && packet[55:48] == 8'h81) begin
      fail("BLOCKS_SOLVED was served in capture mode after the clk_cal pulses");
    end
  endtask

  // Bench strobes at one spacing, then none until the last group has been
  // sent and the lock has timed out
  task automatic drive_strobes(input int spacing, input int count);
    int target;
    strobe_spacing   = spacing;
    strobe_countdown = 0;
    target           = strobes_driven + count;
    synthetic_strobe = 1'b1;
    while (strobes_driven < target) begin
      @(negedge clk_dp);
    end
    synthetic_strobe = 1'b0;
    wait_dp(spacing + 200);
  endtask

  // REF_PERIOD at the top of its range. Strobes 255 cycles apart lock from
  // the second one on, and strobes 300 cycles apart never lock.
  task automatic top_period_lock();
    logic [31:0] sent_start;
    logic [31:0] sent_end;
    logic [31:0] status;

    write_tracked(REG_REF_PERIOD, 32'd255);
    commit_and_follow();
    wait_dp(300);

    read_register(REG_GROUPS_SENT, sent_start);
    drive_strobes(255, 4);
    read_register(REG_GROUPS_SENT, sent_end);
    if (sent_end[15:0] - sent_start[15:0] != 16'd3) begin
      fail($sformatf("GROUPS_SENT moved by %0d over four strobes 255 cycles apart at REF_PERIOD 255, expected 3",
                     sent_end[15:0] - sent_start[15:0]));
    end

    sent_start = sent_end;
    fork
      drive_strobes(300, 5);
      begin
        wait_dp(700);
        read_register(REG_DP_STATUS, status);
      end
    join
    read_register(REG_GROUPS_SENT, sent_end);
    if (status[1]) begin
      fail($sformatf("DP_STATUS %08h shows lock with strobes 300 cycles apart at REF_PERIOD 255", status));
    end
    if (sent_end[15:0] != sent_start[15:0]) begin
      fail($sformatf("GROUPS_SENT moved by %0d over strobes 300 cycles apart at REF_PERIOD 255, expected 0",
                     sent_end[15:0] - sent_start[15:0]));
    end
  endtask

  // One phase of every point, phase = point mod 4, each write setting its
  // own TAP_VALID bit and no other. Words 0 to 2 of the identity set stay
  // held after the first write, so every point gets identity and the
  // rereads that the announcements cause leave the output unchanged.
  task automatic valid_flag_walk();
    int phase;
    for (int q = 0; q < POINTS; q++) begin
      phase = q % PHASES;
      if (q == 0) begin
        write_set(q, phase, samples.identity_set());
      end else begin
        write_tracked(TAP_BASE + 16'(phase << 9) + 16'(q << 2) + 16'd3, 32'h0);
      end
      expect_register(REG_TAP_VALID + 16'(q), 32'(1 << phase), 32'hF,
                      $sformatf("TAP_VALID[%0d] after a write of phase %0d", q, phase));
    end
  endtask

  // In shift every root passes scan_clk alone. With scan_clk held low no
  // output may move, though clk_dp, clk_cal and clk_ring keep running and a
  // packet for the next client enters the ring.
  int  held_moves    = 0;
  bit  counting_held = 1'b0;

  always @(ring_out_frame or ring_out_data or out_data or out_ovr or out_valid) begin
    if (counting_held) begin
      held_moves++;
    end
  end

  task automatic held_shift();
    int unsigned sent;
    held_moves    = 0;
    counting_held = 1'b1;
    ring.send(ring.request(8'd1, CMD_READ, REG_ID, 32'h0), sent);
    ring.idle(16);
    counting_held = 1'b0;
    if (held_moves != 0) begin
      fail($sformatf("shift with scan_clk held low: the ring and sample outputs moved %0d times",
                     held_moves));
    end
  endtask

  // Stitched chains show their flops at scan_out in shift, where the RTL
  // drives it low
  bit chains_stitched = 1'b0;

  always @(posedge scan_clk) begin
    if (scan_en && test_mode && scan_out != 16'h0) begin
      chains_stitched = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM blocking
  // --------------------------------------------------------------------------

  localparam int PAIR_HELD  = 200;
  localparam int PAIR_PROBE = 201;

  function automatic logic [31:0] pair_probe(input int sram);
    return 32'hA5C3_0001 + 32'(sram << 4);
  endfunction

  function automatic logic [31:0] pair_held(input int sram);
    return 32'h3C5A_0002 + 32'(sram << 4);
  endfunction

  // Word 3 writes the whole word, with words 1 and 2 as the client holds them
  task automatic write_pair_low(input int sram, input int index, input logic [31:0] data);
    ring.write(pair_address(sram / 2, sram % 2, index, 0), data);
    ring.write(pair_address(sram / 2, sram % 2, index, 3), 32'h0);
  endtask

  // dp waits for the read lock while cal is held in reset. scan_en rises
  // during that wait, so the tap SRAMs are blocked when the lock comes. The
  // client gives up on an access after 64 ring cycles, so cal is released
  // well before.
  task automatic held_lock_read(input logic [15:0] address, output logic [31:0] data);
    assert_reset(1);
    fork
      ring.read(address, data);
      begin
        #(450.0);
        scan_en = 1'b1;
        #(50.0);
        release_reset(1);
      end
    join
    scan_en = 1'b0;
    ring.idle(4);
  endtask

  // With test_mode low the clocks stay functional while scan_en is high, so
  // ring accesses go on while every SRAM enable is blocked. A write is lost,
  // and a read returns what the SRAM last put out: for the pair store the
  // word last read there, for the tap store the sets of point 0 that dp
  // reread last. In the stitched netlist scan_en also selects the chain
  // input of every flop, so the check is left out there.
  task automatic blocked_srams();
    logic [31:0]  data;
    logic [127:0] set;
    int           phase;

    if (chains_stitched) begin
      note("scan chains are stitched, so the SRAM blocking check with scan_en high in functional mode is left out");
      return;
    end
    if (dp_copy[REG_POINT] != 0) begin
      fail($sformatf("the SRAM blocking check needs dp at point 0, not %0d", dp_copy[REG_POINT]));
      return;
    end

    // Two known words in every pair SRAM, the held one read last
    for (int sram = 0; sram < 2 * PHASES; sram++) begin
      write_pair_low(sram, PAIR_PROBE, pair_probe(sram));
      write_pair_low(sram, PAIR_HELD, pair_held(sram));
      ring.read(pair_address(sram / 2, sram % 2, PAIR_HELD, 0), data);
      if (data != pair_held(sram)) begin
        fail($sformatf("PAIR_STORE SRAM %0d index %0d read %08h, written %08h", sram, PAIR_HELD,
                       data, pair_held(sram)));
      end
    end

    // Identity at point 0 in every phase and a set unlike it at point 12.
    // The last announcement makes dp reread point 0, which leaves identity
    // at the output of every tap SRAM.
    for (int p = 1; p < PHASES; p++) begin
      write_set(0, p, samples.identity_set());
    end
    for (int p = 0; p < PHASES; p++) begin
      write_set(12, p, test_set(6));
    end

    // Words 0 and 2 come from the two SRAMs of a phase
    set = samples.identity_set();
    for (int p = 0; p < PHASES; p++) begin
      for (int word = 0; word < 4; word += 2) begin
        held_lock_read(TAP_BASE + 16'(p << 9) + 16'(12 << 2) + 16'(word), data);
        if (data != set[32 * word +: 32]) begin
          fail($sformatf("TAP_STORE point 12 phase %0d word %0d read %08h under a lock taken with scan_en high, expected %08h held from point 0",
                         p, word, data, set[32 * word +: 32]));
        end
      end
    end
    access_after_release(1);
    clear_valid_mirror();

    scan_en = 1'b1;
    ring.idle(4);

    for (int sram = 0; sram < 2 * PHASES; sram++) begin
      ring.read(pair_address(sram / 2, sram % 2, PAIR_PROBE, 0), data);
      if (data != pair_held(sram)) begin
        fail($sformatf("PAIR_STORE SRAM %0d index %0d read %08h with scan_en high, expected the held output %08h",
                       sram, PAIR_PROBE, data, pair_held(sram)));
      end
      write_pair_low(sram, PAIR_PROBE, ~pair_probe(sram));
    end
    // Lost writes, so the mirror keeps the sets of the walk
    for (int q = 8; q < 8 + PHASES; q++) begin
      ring.write_word(TAP_BASE + 16'((q % PHASES) << 9) + 16'(q << 2), test_set(5));
    end

    ring.idle(4);
    scan_en = 1'b0;
    ring.idle(4);

    for (int sram = 0; sram < 2 * PHASES; sram++) begin
      ring.read(pair_address(sram / 2, sram % 2, PAIR_PROBE, 0), data);
      if (data != pair_probe(sram)) begin
        fail($sformatf("PAIR_STORE SRAM %0d index %0d read %08h after a write with scan_en high, expected %08h",
                       sram, PAIR_PROBE, data, pair_probe(sram)));
      end
    end
    for (int q = 8; q < 8 + PHASES; q++) begin
      phase = q % PHASES;
      read_set(q, phase, set);
      if (set != store_set[q][phase]) begin
        fail($sformatf("TAP_STORE point %0d phase %0d read %032h after a write with scan_en high, expected %032h",
                       q, phase, set, store_set[q][phase]));
      end
    end
  endtask

  task automatic run_capture();
    logic [127:0] sets [PHASES];
    logic [127:0] set;
    int           point;
    real          phases [6];
    int           dp_counts [6];
    int           cal_counts [6];

    synthetic = 1'b1;
    bring_up();
    point = 5;

    // One phase of an unused point
    write_set(point, 2, test_set(4));
    expect_register(REG_TAP_VALID + 16'(point), 32'h4, 32'hF, "TAP_VALID after a write of phase 2");
    read_set(point, 2, set);
    if (set != test_set(4)) begin
      fail($sformatf("TAP_STORE point %0d phase 2 read %032h, written %032h", point, set,
                     test_set(4)));
    end
    expect_register(REG_TAP_VALID + 16'(point + 1), 32'h0, 32'hF, "TAP_VALID of the next point");

    // Move to that point with solved sets kept out of the store
    write_tracked(REG_CONTROL, 32'h1);
    write_tracked(REG_POINT, 32'(point));
    commit_and_follow();

    // A cal reset clears the flags but never the active sets, even across
    // a block boundary
    wait_dp(600);
    pulse_reset(1, 200.0);
    clear_valid_mirror();
    access_after_release(1);
    expect_register(REG_TAP_VALID + 16'(point), 32'h0, 32'hF, "TAP_VALID after a cal reset");
    strobe_countdown = 0;
    synthetic_strobe = 1'b1;
    wait (synthetic_rows > 0);
    while (synthetic_rows < longint'(STROBE_SPACING) * (BLOCK_PAIRS + 2) + 400) begin
      wait_dp(100);
    end
    synthetic_strobe = 1'b0;
    expect_register(REG_DP_STATUS, 32'h1, 32'h1, "DP_STATUS after the block");

    // Shift and capture
    ring.idle(4);
    clocks_low();
    scan_en = 1'b1;
    clocks_low();
    scan_held = 1'b1;
    test_mode = 1'b1;
    held_shift();
    scan_held = 1'b0;
    phases     = '{0.05, 0.30, 0.55, 0.80, 0.15, 0.70};
    dp_counts  = '{0, 1, 2, 2, 1, 0};
    cal_counts = '{2, 0, 1, 2, 1, 0};
    for (int i = 0; i < 6; i++) begin
      capture_pulses(dp_counts[i], cal_counts[i], phases[i]);
    end

    // The shifts left the client undefined. Capture mode keeps clk_ring at
    // its root, so a ring reset here makes the client defined again while
    // clk_cal stays stopped.
    assert_reset(2);
    ring.idle(3);
    release_reset(2);
    ring.idle(4);
    cal_stopped_read();

    // Back to functional mode through a reset of every domain
    assert_reset(2);
    assert_reset(1);
    assert_reset(0);
    clocks_low();
    test_mode      = 1'b0;
    test_dp_pulses  = 2'd0;
    test_cal_pulses = 2'd0;
    wait_dp(20);
    ring.flush();
    clear_valid_mirror();
    for (int a = 0; a <= SETTINGS_TOP; a++) begin
      dp_copy[a] = committed[a];
    end
    for (int p = 0; p < PHASES; p++) begin
      sets[p] = samples.identity_set();
    end
    samples.jump_generation(sets);
    release_reset(2);
    release_reset(1);
    ring.idle(3);
    release_reset(0);
    wait_service(20000);
    expect_register(REG_DP_STATUS, 32'h1, 32'h1, "DP_STATUS after the return to functional mode");
    expect_register(REG_TAP_VALID + 16'(point), 32'h0, 32'hF, "TAP_VALID after the return");
    wait_dp(2000);

    // Strobe lock and valid flags, with every flag clear after the cal reset
    top_period_lock();
    valid_flag_walk();

    // The output is not judged again after scan_en rises
    blocked_srams();
    synthetic = 1'b0;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    real limit_ns;
    #(0.001);
    limit_ns = (test_name == "latency") ? 800000.0 : 300000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    if (!finished) begin
      $display("ERROR watchdog: run %s still going after %0.0f ns", test_name, limit_ns);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int total;
    #(0.001);

    case (test_name)
      "workload":   run_workload();
      "reset_dp":   run_reset_dp();
      "reset_cal":  run_reset_cal();
      "reset_ring": run_reset_ring();
      "ring":       run_ring();
      "floors":     run_floors();
      "tone":       run_tone();
      "latency":    run_latency();
      "point":      run_case_plain("point");
      "outofband":  run_case_plain("outofband");
      "overrange":  run_overrange();
      "capture":    run_capture();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    // Latency of every service period
    if (samples.latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", samples.latency_max);
      if (samples.latency_min != samples.latency_max) begin
        fail($sformatf("latency varied from %0d to %0d cycles", samples.latency_min,
                       samples.latency_max));
      end
    end else if (samples.samples_checked == 0 && samples.services == 0) begin
      fail("no corrected sample was seen");
    end

    total = errors + samples.errors + ring.errors;
    $display("SUMMARY run %s: %0d rows checked against the model, %0d samples checked, %0d ring accesses, %0d errors",
             test_name, samples.rows_checked, samples.samples_checked, ring.accesses, total);
    finished = 1'b1;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
