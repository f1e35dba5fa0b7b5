// ============================================================================
// bloemhof_imc.sv : interleave mismatch corrector, flat block top
// ============================================================================

module bloemhof_imc
  import imc_pkg::*;
(
  // Sample side
  input  logic                    clk_dp,
  input  logic [PHASES*ADC_W-1:0] adc_data,
  input  logic [PHASES-1:0]       adc_ovr,
  input  logic [REF_W-1:0]        ref_data,
  input  logic                    ref_strobe,
  output logic [PHASES*OUT_W-1:0] out_data,
  output logic [PHASES-1:0]       out_ovr,
  output logic                    out_valid,

  // Calibration and ring clocks
  input  logic                    clk_cal,
  input  logic                    clk_ring,

  // Register ring
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_frame,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_frame,

  // Resets
  input  logic                    rst_dp_n,
  input  logic                    rst_cal_n,
  input  logic                    rst_ring_n,

  // Test
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [1:0]              test_dp_pulses,
  input  logic [1:0]              test_cal_pulses,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================

  logic clk_dp_root;
  logic clk_cal_root;
  logic clk_ring_root;
  logic rst_dp;
  logic rst_cal;
  logic rst_ring;

  clock_controller u_dp_clock (
    .clk_func  (clk_dp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .pulses    (test_dp_pulses),
    .rst_n     (rst_dp_n),
    .clk_out   (clk_dp_root)
  );

  clock_controller u_cal_clock (
    .clk_func  (clk_cal),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .pulses    (test_cal_pulses),
    .rst_n     (rst_cal_n),
    .clk_out   (clk_cal_root)
  );

  ring_clock_mux u_ring_clock (
    .clk_ring  (clk_ring),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (clk_ring_root)
  );

  reset_sync u_dp_reset (
    .clk      (clk_dp_root),
    .rst_in_n (rst_dp_n),
    .rst      (rst_dp)
  );

  reset_sync u_cal_reset (
    .clk      (clk_cal_root),
    .rst_in_n (rst_cal_n),
    .rst      (rst_cal)
  );

  reset_sync u_ring_reset (
    .clk      (clk_ring_root),
    .rst_in_n (rst_ring_n),
    .rst      (rst_ring)
  );

  // Chains are stitched after synthesis
  assign scan_out = 16'h0000;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic                      group_req;
  logic [GROUP_W-1:0]        group_data;
  logic                      group_ack;

  logic                      lock_req;
  logic [POINT_W-1:0]        lock_data;
  logic                      lock_ack;
  logic                      lock_aborted;
  logic [PHASES-1:0]         lock_response;

  logic                      announce_req;
  logic                      announce_ack;

  logic                      settings_dp_req;
  logic [DP_SETTINGS_W-1:0]  settings_dp_data;
  logic                      settings_dp_ack;
  logic                      settings_dp_aborted;
  logic                      settings_dp_want;

  logic                      settings_cal_req;
  logic [CAL_SETTINGS_W-1:0] settings_cal_data;
  logic                      settings_cal_ack;
  logic                      settings_cal_aborted;
  logic                      settings_cal_want;

  logic                      access_dp_req;
  logic [ACCESS_DP_W-1:0]    access_dp_data;
  logic                      access_dp_ack;
  logic                      access_dp_aborted;
  logic [RESPONSE_W-1:0]     access_dp_response;

  logic                      access_cal_req;
  logic [ACCESS_W-1:0]       access_cal_data;
  logic                      access_cal_ack;
  logic                      access_cal_aborted;
  logic [RESPONSE_W-1:0]     access_cal_response;

  // ==========================================================================
  // Sample domain
  // ==========================================================================

  localparam int HISTORY     = 18;
  localparam int HISTORY_OVR = 18;

  logic [PHASES-1:0][ADC_W-1:0]              input_offset;
  logic [7:0]                                ref_period;
  logic [6:0]                                ref_latency;

  logic [PHASES+TAPS-2:0][WIN_W-1:0]         window;
  logic [PHASES-1:0]                         window_ovr;
  logic [HISTORY-2:0][PHASES-1:0][WIN_W-1:0] history;
  logic [PHASES-1:PHASES-CENTER][WIN_W-1:0]  history_oldest;
  logic [HISTORY_OVR-1:0][PHASES-1:0]        history_ovr;
  logic                                      strobe;
  logic [REF_W-1:0]                          strobe_word;

  logic                                      resampler_enable;
  logic                                      group_valid;
  logic                                      group_formed;
  logic                                      group_pending;
  logic [PHASES-1:0][PAIR_SAMPLE_W*TAPS-1:0] group_samples;
  logic [REF_W-1:0]                          group_word;
  logic                                      group_ovr;
  logic [29:0]                               group_h2;
  logic [25:0]                               group_x2;
  logic                                      locked;
  logic                                      lock_lost;

  logic                                      run;
  logic [PHASES-1:0][SET_W-1:0]              load_sets;
  logic                                      load_shadow;
  logic                                      load_active;
  logic                                      boundary;
  logic [PHASES-1:0][SET_W-1:0]              active_sets;

  logic                                      tap_re;
  logic [6:0]                                tap_raddr;
  logic [2*PHASES-1:0][63:0]                 tap_rdata;

  input_stage u_input_stage (
    .clk            (clk_dp_root),
    .adc_data       (adc_data),
    .adc_ovr        (adc_ovr),
    .ref_data       (ref_data),
    .ref_strobe     (ref_strobe),
    .input_offset   (input_offset),
    .window         (window),
    .window_ovr     (window_ovr),
    .history        (history),
    .history_oldest (history_oldest),
    .history_ovr    (history_ovr),
    .strobe         (strobe),
    .strobe_word    (strobe_word)
  );

  equalizer u_equalizer (
    .clk         (clk_dp_root),
    .rst         (rst_dp),
    .window      (window),
    .window_ovr  (window_ovr),
    .run         (run),
    .load_sets   (load_sets),
    .load_shadow (load_shadow),
    .load_active (load_active),
    .boundary    (boundary),
    .active_sets (active_sets),
    .out_data    (out_data),
    .out_ovr     (out_ovr),
    .out_valid   (out_valid)
  );

  resampler u_resampler (
    .clk            (clk_dp_root),
    .rst            (rst_dp),
    .history        (history),
    .history_oldest (history_oldest),
    .history_ovr    (history_ovr),
    .strobe         (strobe),
    .strobe_word    (strobe_word),
    .enable         (resampler_enable),
    .ref_period     (ref_period),
    .ref_latency    (ref_latency),
    .group_valid    (group_valid),
    .group_formed   (group_formed),
    .group_pending  (group_pending),
    .group_samples  (group_samples),
    .group_word     (group_word),
    .group_ovr      (group_ovr),
    .group_h2       (group_h2),
    .group_x2       (group_x2),
    .locked         (locked),
    .lock_lost      (lock_lost)
  );

  dp_control u_dp_control (
    .clk                  (clk_dp_root),
    .rst                  (rst_dp),
    .enable               (resampler_enable),
    .group_valid          (group_valid),
    .group_formed         (group_formed),
    .group_pending        (group_pending),
    .group_samples        (group_samples),
    .group_word           (group_word),
    .group_ovr            (group_ovr),
    .group_h2             (group_h2),
    .group_x2             (group_x2),
    .locked               (locked),
    .lock_lost            (lock_lost),
    .run                  (run),
    .load_sets            (load_sets),
    .load_shadow          (load_shadow),
    .load_active          (load_active),
    .boundary             (boundary),
    .active_sets          (active_sets),
    .input_offset         (input_offset),
    .ref_period           (ref_period),
    .ref_latency          (ref_latency),
    .tap_re               (tap_re),
    .tap_raddr            (tap_raddr),
    .tap_rdata            (tap_rdata),
    .group_req            (group_req),
    .group_data           (group_data),
    .group_ack            (group_ack),
    .lock_req             (lock_req),
    .lock_data            (lock_data),
    .lock_ack             (lock_ack),
    .lock_aborted         (lock_aborted),
    .lock_response        (lock_response),
    .announce_req         (announce_req),
    .announce_ack         (announce_ack),
    .settings_dp_req      (settings_dp_req),
    .settings_dp_data     (settings_dp_data),
    .settings_dp_ack      (settings_dp_ack),
    .settings_dp_aborted  (settings_dp_aborted),
    .settings_dp_want     (settings_dp_want),
    .access_dp_req        (access_dp_req),
    .access_dp_data       (access_dp_data),
    .access_dp_ack        (access_dp_ack),
    .access_dp_aborted    (access_dp_aborted),
    .access_dp_response   (access_dp_response)
  );

  // ==========================================================================
  // Calibration domain
  // ==========================================================================

  logic [2*PHASES-1:0]               pair_ce;
  logic [2*PHASES-1:0]               pair_we;
  logic [2*PHASES-1:0][7:0]          pair_addr;
  logic [2*PHASES-1:0][127:0]        pair_wdata;
  logic [2*PHASES-1:0][127:0]        pair_rdata;

  logic [2*PHASES-1:0]               tap_we;
  logic [6:0]                        tap_waddr;
  logic [2*PHASES-1:0][63:0]         tap_wdata;

  logic                              acc_clear;
  logic                              acc_pair_valid;
  logic [PAIR_POINT_LSB-1:0]         acc_pair;
  logic                              acc_over_range;
  logic                              acc_finish;
  logic                              acc_ready;
  logic [NACC-1:0][ACC_W-1:0]        sums;

  logic                              solver_start;
  logic [WORD_W-1:0]                 solver_current_set;
  logic                              solver_reject;
  logic [8:0]                        solver_count_floor;
  logic [15:0]                       solver_var_floor;
  logic [3:0]                        solver_pivot_shift;
  logic [3:0]                        solver_ridge_shift;
  logic                              solver_done;
  logic                              solver_write;
  logic                              solver_floor_hit;
  logic [WORD_W-1:0]                 solver_solved_set;

  // The accumulator reads no tag bit but over_range, so point, first, last
  // and reject are tied low rather than read from the pair SRAMs.
  ls_accumulator u_ls_accumulator (
    .clk        (clk_cal_root),
    .rst        (rst_cal),
    .clear      (acc_clear),
    .pair_valid (acc_pair_valid),
    .pair       ({3'b000, acc_over_range, {POINT_W{1'b0}}, acc_pair}),
    .finish     (acc_finish),
    .ready      (acc_ready),
    .sums       (sums)
  );

  cholesky_solver u_cholesky_solver (
    .clk         (clk_cal_root),
    .rst         (rst_cal),
    .start       (solver_start),
    .sums        (sums),
    .current_set (solver_current_set),
    .reject      (solver_reject),
    .count_floor (solver_count_floor),
    .var_floor   (solver_var_floor),
    .pivot_shift (solver_pivot_shift),
    .ridge_shift (solver_ridge_shift),
    .done        (solver_done),
    .write       (solver_write),
    .floor_hit   (solver_floor_hit),
    .solved_set  (solver_solved_set)
  );

  cal_control u_cal_control (
    .clk                   (clk_cal_root),
    .rst                   (rst_cal),
    .pair_ce               (pair_ce),
    .pair_we               (pair_we),
    .pair_addr             (pair_addr),
    .pair_wdata            (pair_wdata),
    .pair_rdata            (pair_rdata),
    .tap_we                (tap_we),
    .tap_waddr             (tap_waddr),
    .tap_wdata             (tap_wdata),
    .acc_clear             (acc_clear),
    .acc_pair_valid        (acc_pair_valid),
    .acc_pair              (acc_pair),
    .acc_over_range        (acc_over_range),
    .acc_finish            (acc_finish),
    .acc_ready             (acc_ready),
    .solver_start          (solver_start),
    .solver_current_set    (solver_current_set),
    .solver_reject         (solver_reject),
    .solver_count_floor    (solver_count_floor),
    .solver_var_floor      (solver_var_floor),
    .solver_pivot_shift    (solver_pivot_shift),
    .solver_ridge_shift    (solver_ridge_shift),
    .solver_done           (solver_done),
    .solver_write          (solver_write),
    .solver_floor_hit      (solver_floor_hit),
    .solver_solved_set     (solver_solved_set),
    .group_req             (group_req),
    .group_data            (group_data),
    .group_ack             (group_ack),
    .lock_req              (lock_req),
    .lock_data             (lock_data),
    .lock_ack              (lock_ack),
    .lock_aborted          (lock_aborted),
    .lock_response         (lock_response),
    .announce_req          (announce_req),
    .announce_ack          (announce_ack),
    .settings_cal_req      (settings_cal_req),
    .settings_cal_data     (settings_cal_data),
    .settings_cal_ack      (settings_cal_ack),
    .settings_cal_aborted  (settings_cal_aborted),
    .settings_cal_want     (settings_cal_want),
    .access_cal_req        (access_cal_req),
    .access_cal_data       (access_cal_data),
    .access_cal_ack        (access_cal_ack),
    .access_cal_aborted    (access_cal_aborted),
    .access_cal_response   (access_cal_response)
  );

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  ring_client u_ring_client (
    .clk                   (clk_ring_root),
    .rst                   (rst_ring),
    .ring_in_data          (ring_in_data),
    .ring_in_frame         (ring_in_frame),
    .ring_out_data         (ring_out_data),
    .ring_out_frame        (ring_out_frame),
    .settings_dp_req       (settings_dp_req),
    .settings_dp_data      (settings_dp_data),
    .settings_dp_ack       (settings_dp_ack),
    .settings_dp_aborted   (settings_dp_aborted),
    .settings_dp_want      (settings_dp_want),
    .settings_cal_req      (settings_cal_req),
    .settings_cal_data     (settings_cal_data),
    .settings_cal_ack      (settings_cal_ack),
    .settings_cal_aborted  (settings_cal_aborted),
    .settings_cal_want     (settings_cal_want),
    .access_dp_req         (access_dp_req),
    .access_dp_data        (access_dp_data),
    .access_dp_ack         (access_dp_ack),
    .access_dp_aborted     (access_dp_aborted),
    .access_dp_response    (access_dp_response),
    .access_cal_req        (access_cal_req),
    .access_cal_data       (access_cal_data),
    .access_cal_ack        (access_cal_ack),
    .access_cal_aborted    (access_cal_aborted),
    .access_cal_response   (access_cal_response)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Pair blocks A and B of each phase
  sram_pair u_pair_p0_a (
    .clk     (clk_cal_root),
    .scan_en (scan_en),
    .ce      (pair_ce[0]),
    .we      (pair_we[0]),
    .addr    (pair_addr[0]),
    .wdata   (pair_wdata[0]),
    .rdata   (pair_rdata[0])
  );

  sram_pair u_pair_p0_b (
    .clk     (clk_cal_root),
    .scan_en (scan_en),
    .ce      (pair_ce[1]),
    .we      (pair_we[1]),
    .addr    (pair_addr[1]),
    .wdata   (pair_wdata[1]),
    .rdata   (pair_rdata[1])
  );

  sram_pair u_pair_p1_a (
    .clk     (clk_cal_root),
    .scan_en (scan_en),
    .ce      (pair_ce[2]),
    .we      (pair_we[2]),
    .addr    (pair_addr[2]),
    .wdata   (pair_wdata[2]),
    .rdata   (pair_rdata[2])
  );

  sram_pair u_pair_p1_b (
    .clk     (clk_cal_root),
    .scan_en (scan_en),
    .ce      (pair_ce[3]),
    .we      (pair_we[3]),
    .addr    (pair_addr[3]),
    .wdata   (pair_wdata[3]),
    .rdata   (pair_rdata[3])
  );

  sram_pair u_pair_p2_a (
    .clk     (clk_cal_root),
    .scan_en (scan_en),
    .ce      (pair_ce[4]),
    .we      (pair_we[4]),
    .addr    (pair_addr[4]),
    .wdata   (pair_wdata[4]),
    .rdata   (pair_rdata[4])
  );

  sram_pair u_pair_p2_b (
    .clk     (clk_cal_root),
    .scan_en (scan_en),
    .ce      (pair_ce[5]),
    .we      (pair_we[5]),
    .addr    (pair_addr[5]),
    .wdata   (pair_wdata[5]),
    .rdata   (pair_rdata[5])
  );

  sram_pair u_pair_p3_a (
    .clk     (clk_cal_root),
    .scan_en (scan_en),
    .ce      (pair_ce[6]),
    .we      (pair_we[6]),
    .addr    (pair_addr[6]),
    .wdata   (pair_wdata[6]),
    .rdata   (pair_rdata[6])
  );

  sram_pair u_pair_p3_b (
    .clk     (clk_cal_root),
    .scan_en (scan_en),
    .ce      (pair_ce[7]),
    .we      (pair_we[7]),
    .addr    (pair_addr[7]),
    .wdata   (pair_wdata[7]),
    .rdata   (pair_rdata[7])
  );

  // Tap sets, bits 63:0 in lo and 127:64 in hi, written by cal and read by dp
  sram_taps u_taps_p0_lo (
    .wclk    (clk_cal_root),
    .rclk    (clk_dp_root),
    .scan_en (scan_en),
    .we      (tap_we[0]),
    .waddr   (tap_waddr),
    .wdata   (tap_wdata[0]),
    .re      (tap_re),
    .raddr   (tap_raddr),
    .rdata   (tap_rdata[0])
  );

  sram_taps u_taps_p0_hi (
    .wclk    (clk_cal_root),
    .rclk    (clk_dp_root),
    .scan_en (scan_en),
    .we      (tap_we[1]),
    .waddr   (tap_waddr),
    .wdata   (tap_wdata[1]),
    .re      (tap_re),
    .raddr   (tap_raddr),
    .rdata   (tap_rdata[1])
  );

  sram_taps u_taps_p1_lo (
    .wclk    (clk_cal_root),
    .rclk    (clk_dp_root),
    .scan_en (scan_en),
    .we      (tap_we[2]),
    .waddr   (tap_waddr),
    .wdata   (tap_wdata[2]),
    .re      (tap_re),
    .raddr   (tap_raddr),
    .rdata   (tap_rdata[2])
  );

  sram_taps u_taps_p1_hi (
    .wclk    (clk_cal_root),
    .rclk    (clk_dp_root),
    .scan_en (scan_en),
    .we      (tap_we[3]),
    .waddr   (tap_waddr),
    .wdata   (tap_wdata[3]),
    .re      (tap_re),
    .raddr   (tap_raddr),
    .rdata   (tap_rdata[3])
  );

  sram_taps u_taps_p2_lo (
    .wclk    (clk_cal_root),
    .rclk    (clk_dp_root),
    .scan_en (scan_en),
    .we      (tap_we[4]),
    .waddr   (tap_waddr),
    .wdata   (tap_wdata[4]),
    .re      (tap_re),
    .raddr   (tap_raddr),
    .rdata   (tap_rdata[4])
  );

  sram_taps u_taps_p2_hi (
    .wclk    (clk_cal_root),
    .rclk    (clk_dp_root),
    .scan_en (scan_en),
    .we      (tap_we[5]),
    .waddr   (tap_waddr),
    .wdata   (tap_wdata[5]),
    .re      (tap_re),
    .raddr   (tap_raddr),
    .rdata   (tap_rdata[5])
  );

  sram_taps u_taps_p3_lo (
    .wclk    (clk_cal_root),
    .rclk    (clk_dp_root),
    .scan_en (scan_en),
    .we      (tap_we[6]),
    .waddr   (tap_waddr),
    .wdata   (tap_wdata[6]),
    .re      (tap_re),
    .raddr   (tap_raddr),
    .rdata   (tap_rdata[6])
  );

  sram_taps u_taps_p3_hi (
    .wclk    (clk_cal_root),
    .rclk    (clk_dp_root),
    .scan_en (scan_en),
    .we      (tap_we[7]),
    .waddr   (tap_waddr),
    .wdata   (tap_wdata[7]),
    .re      (tap_re),
    .raddr   (tap_raddr),
    .rdata   (tap_rdata[7])
  );

endmodule
