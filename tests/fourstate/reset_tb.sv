// ============================================================================
// reset_tb.sv : four-state reset check of the block outputs
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_COMMIT     = 16'h0010;
  localparam logic [15:0] REG_CAL_STATUS = 16'h0100;
  localparam logic [15:0] REG_DP_STATUS  = 16'h0200;

  localparam logic [7:0]  CMD_READ       = 8'h01;
  localparam logic [7:0]  CMD_WRITE      = 8'h02;
  localparam logic [7:0]  HOP_RESPONSE   = 8'hFF;

  localparam real         SETTLE_NS      = 100.0;
  localparam real         HOLD_NS        = 150.0;
  localparam int          ANSWER_CYCLES  = 150;
  localparam int          STATUS_TRIES   = 40;
  localparam int          REPORT_LIMIT   = 10;

  localparam int          DOMAIN_DP      = 0;
  localparam int          DOMAIN_CAL     = 1;
  localparam int          DOMAIN_RING    = 2;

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
  logic [15:0] scan_in         = 16'h0000;
  logic [47:0] adc_data        = 48'h5A3_1C7_0E9_B42;
  logic [3:0]  adc_ovr         = 4'h0;
  logic [17:0] ref_data        = 18'h0_1234;
  logic        ref_strobe      = 1'b0;
  logic [7:0]  ring_in_data    = 8'h00;
  logic        ring_in_frame   = 1'b0;

  logic [55:0] out_data;
  logic [3:0]  out_ovr;
  logic        out_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [15:0] scan_out;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Odd start phases keep the four clocks from sharing edges
  initial begin
    #0.137;
    forever #0.5 clk_dp = ~clk_dp;
  end

  initial begin
    #0.411;
    forever #0.625 clk_cal = ~clk_cal;
  end

  initial begin
    #3.73;
    forever #10.0 clk_ring = ~clk_ring;
  end

  initial begin
    #1.91;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================

  int misses   = 0;
  int unknowns = 0;
  bit watching = 1'b0;

  task automatic report(input string label, input bit passed, input string detail);
    if (!passed) begin
      misses++;
    end
    $display("CHECK %s %s %s", label, passed ? "PASS" : "FAIL", detail);
  endtask

  // Narrower values are zero-extended, which leaves them as known as they were
  function automatic bit known(input logic [63:0] value);
    return (^value !== 1'bx);
  endfunction

  task automatic note_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("XOUT %0.3f ns %s %s", $realtime, name, value);
    end
  endtask

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  // Sampled mid-cycle, away from the registers that drive the ports
  always @(negedge clk_dp) begin
    if (watching) begin
      if (!known(out_valid)) begin
        note_unknown("out_valid", $sformatf("%b", out_valid));
      end
      if (!known(out_ovr)) begin
        note_unknown("out_ovr", $sformatf("%b", out_ovr));
      end
      if (out_valid === 1'b1 && !known(out_data)) begin
        note_unknown("out_data", $sformatf("%h", out_data));
      end
    end
  end

  always @(negedge clk_ring) begin
    if (watching) begin
      if (!known(ring_out_frame)) begin
        note_unknown("ring_out_frame", $sformatf("%b", ring_out_frame));
      end
      if (!known(ring_out_data)) begin
        note_unknown("ring_out_data", $sformatf("%h", ring_out_data));
      end
    end
  end

  always @(negedge scan_clk) begin
    if (watching && !known(scan_out)) begin
      note_unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  task automatic check_outputs(input string label);
    bit    passed;
    string detail;
    passed = known(out_valid) && known(out_ovr) && known(ring_out_frame)
           && known(ring_out_data) && known(scan_out)
           && ((out_valid !== 1'b1) || known(out_data));
    detail = $sformatf("out_valid=%b out_ovr=%b ring_out_frame=%b ring_out_data=%h scan_out=%h",
                       out_valid, out_ovr, ring_out_frame, ring_out_data, scan_out);
    if (out_valid === 1'b1) begin
      detail = {detail, $sformatf(" out_data=%h", out_data)};
    end
    report({label, ".outputs"}, passed, detail);
  endtask

  // ==========================================================================
  // Ring receiver
  // ==========================================================================

  logic [7:0]  receive_bytes [0:7];
  int          receive_count = 0;
  int          responses     = 0;
  logic [63:0] response      = 64'h0;

  always @(negedge clk_ring) begin
    if (ring_out_frame === 1'b1) begin
      if (receive_count < 8) begin
        receive_bytes[receive_count] = ring_out_data;
      end
      receive_count++;
      if (receive_count == 8) begin
        response = {receive_bytes[0], receive_bytes[1], receive_bytes[2], receive_bytes[3],
                    receive_bytes[4], receive_bytes[5], receive_bytes[6], receive_bytes[7]};
        responses++;
      end
    end else begin
      receive_count = 0;
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Bytes change on the falling edge, half a period ahead of capture
  task automatic send(input logic [63:0] packet);
    @(negedge clk_ring);
    for (int i = 0; i < 8; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data  = packet[63 - 8 * i -: 8];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic transact(input logic [7:0] command, input logic [15:0] address,
                          input logic [31:0] data, output bit answered, output logic [63:0] packet);
    int    seen;
    string kind;
    string result;
    seen     = responses;
    answered = 1'b0;
    packet   = 64'h0;
    send({8'h00, command, address, data});
    for (int cycle = 0; cycle < ANSWER_CYCLES && !answered; cycle++) begin
      // The receiver counts on this same edge, so the count is read just after it
      @(negedge clk_ring);
      #0.001;
      if (responses != seen) begin
        answered = 1'b1;
        packet   = response;
      end
    end
    kind   = (command == CMD_WRITE) ? "write" : "read";
    result = answered ? "answer" : "none";
    $display("RING %s %h %s %h", kind, address, result, packet);
    repeat (2) @(negedge clk_ring);
  endtask

  // A read is retried while the domain refuses it, and every answer must be
  // fully known. The last one must be served.
  task automatic read_status(input string label, input string name, input logic [15:0] address);
    bit          answered;
    bit          served;
    bit          clean;
    logic [63:0] packet;
    int          tries;
    served = 1'b0;
    clean  = 1'b1;
    tries  = 0;
    while (!served && clean && tries < STATUS_TRIES) begin
      transact(CMD_READ, address, 32'h0, answered, packet);
      tries++;
      if (!answered || !known(packet) || packet[63:56] !== HOP_RESPONSE
          || packet[47:32] !== address) begin
        clean = 1'b0;
      end else if (packet[55:48] === 8'h81) begin
        served = 1'b1;
      end else begin
        repeat (10) @(negedge clk_ring);
      end
    end
    report({label, ".", name}, served && clean,
           $sformatf("tries=%0d answered=%b response=%h", tries, answered, packet));
  endtask

  // ==========================================================================
  // Reset steps
  // ==========================================================================

  function automatic string domain_name(input int domain);
    if (domain == DOMAIN_DP) begin
      return "dp";
    end else if (domain == DOMAIN_CAL) begin
      return "cal";
    end
    return "ring";
  endfunction

  task automatic drive_reset(input int domain, input logic level);
    string action;
    if (domain == DOMAIN_DP) begin
      rst_dp_n = level;
    end else if (domain == DOMAIN_CAL) begin
      rst_cal_n = level;
    end else begin
      rst_ring_n = level;
    end
    action = level ? "released" : "asserted";
    $display("RESET %s %s %0.3f ns", domain_name(domain), action, $realtime);
  endtask

  task automatic read_both(input string label);
    read_status(label, "DP_STATUS", REG_DP_STATUS);
    read_status(label, "CAL_STATUS", REG_CAL_STATUS);
  endtask

  // Ring traffic keeps the client busy while the reset lands
  task automatic traffic();
    bit          answered;
    logic [63:0] packet;
    transact(CMD_WRITE, REG_COMMIT, 32'h0, answered, packet);
    transact(CMD_READ, REG_ID, 32'h0, answered, packet);
    transact(CMD_READ, REG_DP_STATUS, 32'h0, answered, packet);
    transact(CMD_READ, REG_CAL_STATUS, 32'h0, answered, packet);
  endtask

  task automatic reset_alone(input int domain, input real delay_ns);
    fork
      traffic();
      begin
        #(delay_ns);
        drive_reset(domain, 1'b0);
        #(HOLD_NS);
        drive_reset(domain, 1'b1);
        #(SETTLE_NS);
        check_outputs(domain_name(domain));
      end
    join
    read_both(domain_name(domain));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #200.29;
    drive_reset(DOMAIN_RING, 1'b1);
    #50.17;
    drive_reset(DOMAIN_CAL, 1'b1);
    #50.41;
    drive_reset(DOMAIN_DP, 1'b1);
    #(SETTLE_NS);
    watching = 1'b1;
    check_outputs("power_up");
    read_both("power_up");

    reset_alone(DOMAIN_DP, 230.33);
    reset_alone(DOMAIN_CAL, 230.71);
    reset_alone(DOMAIN_RING, 130.52);

    report("monitor", unknowns == 0, $sformatf("unknown_samples=%0d", unknowns));
    $display("FOURSTATE %s misses=%0d time=%0.1f ns", (misses == 0) ? "PASS" : "FAIL", misses, $realtime);
    $finish;
  end

  initial begin
    #40000;
    $display("FOURSTATE FAIL watchdog time=%0.1f ns", $realtime);
    $finish;
  end

endmodule
