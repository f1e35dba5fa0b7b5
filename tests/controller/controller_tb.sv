// ============================================================================
// controller_tb.sv : shift and capture stimulus for the controller netlist
// ============================================================================

`timescale 1ps/1fs

// run.py names the netlist's top: the block, or its three clock roots alone
`ifndef CONTROLLER_TOP
`define CONTROLLER_TOP bloemhof_imc
`endif

module controller_tb;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Clock edges, ps. scan_clk edges sit at least 250 ps from every clk_dp and
  // clk_cal edge, so each edge at a controller output can be traced to the
  // input edge that caused it. clk_ring comes from ring_clock.
  localparam int DP_HALF       = 500;
  localparam int DP_START      = 137;
  localparam int CAL_HALF      = 625;
  localparam int CAL_START     = 411;
  localparam int SCAN_HALF     = 5000;
  localparam int SCAN_RISE     = 6387;

  localparam int RESET_RELEASE = 5200;
  localparam int TEST_ENTRY    = 22687;
  localparam int FIRST_SHIFT   = 32000;

  // Each capture is 12 shift cycles and a 40 ns capture window, 16 scan_clk
  // periods in all. scan_en falls between 1.7 and 5.3 ns after a scan_clk
  // falling edge, at offsets of 4 ns x k / 17, which puts the fall at 16
  // distinct phases of clk_dp and of clk_cal in every group of 16. The last
  // group is the ring pattern, with both counts 0.
  localparam int SHIFT_CYCLES  = 12;
  localparam int SLOT_CYCLES   = 16;
  localparam int GROUPS        = 4;
  localparam int PER_GROUP     = 16;
  localparam int FALL_BASE     = 1700;
  localparam int FALL_SPAN     = 4000;
  localparam int RISE_OFFSET   = 2000;

  logic       clk_dp;
  logic       clk_cal;
  wire        clk_ring;
  logic       scan_clk;
  logic       scan_en;
  logic       test_mode;
  logic [1:0] test_dp_pulses;
  logic [1:0] test_cal_pulses;
  logic       rst_n;

  wire        dp_out;
  wire        cal_out;
  wire        ring_out;
  wire        dp_sink;
  wire        cal_sink;

  string      sdf_file;

  // ==========================================================================
  // Design and probes
  // ==========================================================================

  `CONTROLLER_TOP dut (
    .clk_dp          (clk_dp),
    .clk_cal         (clk_cal),
    .clk_ring        (clk_ring),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_dp_pulses  (test_dp_pulses),
    .test_cal_pulses (test_cal_pulses),
    .rst_dp_n        (rst_n),
    .rst_cal_n       (rst_n),
    .rst_ring_n      (rst_n)
  );

  controller_probes probes (
    .dp_out   (dp_out),
    .cal_out  (cal_out),
    .ring_out (ring_out),
    .dp_sink  (dp_sink),
    .cal_sink (cal_sink)
  );

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_dp = 1'b0;
    #(DP_START);
    forever begin
      clk_dp = ~clk_dp;
      #(DP_HALF);
    end
  end

  initial begin
    clk_cal = 1'b0;
    #(CAL_START);
    forever begin
      clk_cal = ~clk_cal;
      #(CAL_HALF);
    end
  end

  initial begin
    scan_clk = 1'b0;
    #(SCAN_RISE);
    forever begin
      scan_clk = ~scan_clk;
      #(SCAN_HALF);
    end
  end

  ring_clock ring (
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_clk        (scan_clk),
    .test_dp_pulses  (test_dp_pulses),
    .test_cal_pulses (test_cal_pulses),
    .clk_ring        (clk_ring)
  );

  // ==========================================================================
  // Edge log
  // ==========================================================================

  always @(clk_dp)   $display("EDGE dp_in %b %0d", clk_dp, $time);
  always @(clk_cal)  $display("EDGE cal_in %b %0d", clk_cal, $time);
  always @(clk_ring) $display("EDGE ring_in %b %0d", clk_ring, $time);
  always @(scan_clk) $display("EDGE scan %b %0d", scan_clk, $time);
  always @(dp_out)   $display("EDGE dp_out %b %0d", dp_out, $time);
  always @(cal_out)  $display("EDGE cal_out %b %0d", cal_out, $time);
  always @(ring_out) $display("EDGE ring_out %b %0d", ring_out, $time);
  always @(dp_sink)  $display("EDGE dp_sink %b %0d", dp_sink, $time);
  always @(cal_sink) $display("EDGE cal_sink %b %0d", cal_sink, $time);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int slot_start;
  int fall_time;
  int dp_counts  [GROUPS] = '{1, 2, 0, 0};
  int cal_counts [GROUPS] = '{2, 0, 1, 0};

  initial begin
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    test_dp_pulses  = 2'd0;
    test_cal_pulses = 2'd0;
    rst_n           = 1'b0;

    // Functional mode after reset
    #(RESET_RELEASE);
    rst_n = 1'b1;
    $display("PHASE func %0d", $time);

    // Test mode entered with every clock low
    #(TEST_ENTRY - RESET_RELEASE);
    test_mode = 1'b1;
    $display("PHASE test %0d", $time);
    #(FIRST_SHIFT - TEST_ENTRY);

    slot_start = FIRST_SHIFT - RISE_OFFSET;
    for (int group = 0; group < GROUPS; group++) begin
      for (int step = 0; step < PER_GROUP; step++) begin

        // Shift
        test_dp_pulses  = dp_counts[group];
        test_cal_pulses = cal_counts[group];
        scan_en = 1'b1;
        $display("SCAN_EN 1 %0d", $time);

        // Capture
        fall_time = slot_start + SHIFT_CYCLES * 2 * SCAN_HALF + FALL_BASE + (FALL_SPAN * step) / 17;
        #(fall_time - $time);
        scan_en = 1'b0;
        $display("CAPTURE %0d %0d %0d %0d", group * PER_GROUP + step, test_dp_pulses, test_cal_pulses, $time);

        slot_start = slot_start + SLOT_CYCLES * 2 * SCAN_HALF;
        #(slot_start + RISE_OFFSET - $time);
      end
    end

    // One last shift edge closes the final window
    scan_en = 1'b1;
    $display("SCAN_EN 1 %0d", $time);
    #(3 * SCAN_HALF);
    $display("DONE %0d", $time);
    $finish;
  end

endmodule
